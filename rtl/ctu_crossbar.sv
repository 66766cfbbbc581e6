module ctu_crossbar (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0][127:0] completion_hdr,
  input  logic [3:0][127:0] ordered_hdr,
  input  logic [3:0][7:0]   ring_counter,
  input  logic [3:0]        error_timeout,
  input  logic [3:0]        error_class,
  input  logic [3:0][7:0]   error_index,
  input  logic [3:0][127:0] uio_hdr,
  input  logic [3:0]        uio_write,
  input  logic [3:0][7:0]   uio_seq,
  input  logic [3:0]        uio_error,
  input  logic [3:0][127:0] release_hdr,

  input  logic [3:0][3:0]   fixed_select,
  input  logic [3:0][2:0]   flex_select,
  input  logic [3:0][3:0]   bank_fixed_grant,
  input  logic [3:0][3:0]   bank_flex_grant,

  output logic [3:0]        xin_valid,
  output logic [3:0][2:0]   xin_op,
  output logic [3:0][1:0]   xin_port,
  output logic [3:0]        xin_class,
  output logic [3:0][7:0]   xin_index,
  output logic [3:0][7:0]   xin_seq,
  output logic [3:0][130:0] xin_hdr
);

  localparam logic [2:0] OP_PASS = 3'd0;
  localparam logic [2:0] OP_ALLOC_NP = 3'd1;
  localparam logic [2:0] OP_ALLOC_UIO = 3'd2;
  localparam logic [2:0] OP_LOOKUP = 3'd3;
  localparam logic [2:0] OP_ERROR = 3'd4;
  localparam logic [2:0] OP_TIMEOUT = 3'd5;
  localparam logic [2:0] OP_SWEEP = 3'd6;

  typedef struct packed {
    logic [2:0]   op;
    logic         tag_class;
    logic [7:0]   index;
    logic [7:0]   seq;
    logic [130:0] hdr;
  } item_t;

  // error completion for a request that never received a tag
  function automatic logic [130:0] error_completion(input logic [2:0] traffic_class, input logic [2:0] attributes, input logic [9:0] length, input logic [15:0] requester, input logic [13:0] tag);
    logic [130:0] result;
    result = '0;
    result[130:128] = 3'd4;
    result[124:120] = 5'b01010;
    result[118:116] = traffic_class;
    result[110:108] = attributes;
    result[79:77] = 3'b100;
    result[75:64] = {length, 2'b00};
    result[63:48] = requester;
    result[45:32] = tag;
    return result;
  endfunction

  // the item that each port offers of each kind
  item_t [3:0] fixed_item;
  item_t [3:0] flex_item;

  for (genvar p = 0; p < 4; p++) begin : g_item
    item_t completion_item;
    item_t ordered_item;
    item_t error_item;
    item_t sweep_item;
    item_t uio_item;
    item_t posted_item;
    item_t refused_item;

    assign completion_item = '{op: OP_LOOKUP, tag_class: 1'b0, index: 8'd0, seq: 8'd0, hdr: {3'd4, completion_hdr[p]}};
    assign ordered_item = '{op: OP_ALLOC_NP, tag_class: 1'b0, index: {2'(p), ring_counter[p][7:2]}, seq: 8'd0, hdr: {3'd1, ordered_hdr[p]}};
    assign error_item = '{op: error_timeout[p] ? OP_TIMEOUT : OP_ERROR, tag_class: error_class[p], index: error_index[p], seq: 8'd0, hdr: '0};
    assign sweep_item = '{op: OP_SWEEP, tag_class: 1'b1, index: 8'd0, seq: 8'd0, hdr: '0};
    assign posted_item = '{op: OP_PASS, tag_class: 1'b0, index: 8'd0, seq: 8'd0, hdr: {3'd0, release_hdr[p]}};
    assign refused_item = '{op: OP_PASS, tag_class: 1'b0, index: 8'd0, seq: 8'd0, hdr: error_completion(ordered_hdr[p][118:116], ordered_hdr[p][110:108], ordered_hdr[p][105:96], ordered_hdr[p][95:80], ordered_hdr[p][77:64])};

    always_comb begin
      if (uio_error[p]) begin
        uio_item = '{op: OP_PASS, tag_class: 1'b1, index: 8'd0, seq: uio_seq[p], hdr: error_completion(uio_hdr[p][118:116], uio_hdr[p][110:108], uio_hdr[p][105:96], uio_hdr[p][95:80], uio_hdr[p][77:64])};
      end else begin
        uio_item = '{op: OP_ALLOC_UIO, tag_class: 1'b1, index: 8'd0, seq: uio_seq[p], hdr: {2'b01, uio_write[p], uio_hdr[p]}};
      end
    end

    assign fixed_item[p] = ({$bits(item_t){fixed_select[p][0]}} & completion_item)
                         | ({$bits(item_t){fixed_select[p][1]}} & ordered_item)
                         | ({$bits(item_t){fixed_select[p][2]}} & error_item)
                         | ({$bits(item_t){fixed_select[p][3]}} & sweep_item);

    assign flex_item[p] = ({$bits(item_t){flex_select[p][0]}} & uio_item)
                        | ({$bits(item_t){flex_select[p][1]}} & posted_item)
                        | ({$bits(item_t){flex_select[p][2]}} & refused_item);
  end

  // stage 2 register at each bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    item_t      granted;
    logic [3:0] port_granted;

    assign port_granted = bank_fixed_grant[b] | bank_flex_grant[b];

    always_comb begin
      granted = '0;
      for (int p = 0; p < 4; p++) begin
        granted |= {$bits(item_t){bank_fixed_grant[b][p]}} & fixed_item[p];
        granted |= {$bits(item_t){bank_flex_grant[b][p]}} & flex_item[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xin_valid[b] <= 1'b0;
      end else begin
        xin_valid[b] <= port_granted != 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      xin_op[b] <= granted.op;
      xin_class[b] <= granted.tag_class;
      xin_index[b] <= granted.index;
      xin_seq[b] <= granted.seq;
      xin_hdr[b] <= granted.hdr;
      xin_port[b] <= {port_granted[3] || port_granted[2], port_granted[3] || port_granted[1]};
    end
  end

endmodule
