module ctu_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push_valid,
  input  logic [130:0] push_hdr,
  input  logic         empty_return,
  input  logic         grant,
  output logic         egr_valid,
  output logic [143:0] egr_hdr,
  input  logic         egr_ready,
  output logic         has_credit,
  output logic         credits_full
);

  localparam int STORED = 7;

  // output register and seven gated entries behind it
  logic [130:0] storage [STORED];
  logic [130:0] out_hdr;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   stored;
  logic         pop;
  logic         out_take;
  logic         from_storage;
  logic         store;
  logic         write_entry;

  assign pop = egr_valid && egr_ready;
  assign out_take = !egr_valid || pop;
  assign from_storage = out_take && stored != 3'd0;
  assign store = push_valid && !(out_take && stored == 3'd0);

  // the entry is written whenever the output register is occupied, so the gate enable does not wait for egr_ready
  assign write_entry = push_valid && (egr_valid || stored != 3'd0);

  for (genvar e = 0; e < STORED; e++) begin : g_entry
    logic entry_clk;

    ctu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_entry && write_pointer == 3'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [130:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_hdr;
    end

    assign storage[e] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored <= 3'd0;
    end else begin
      if (out_take) begin
        egr_valid <= stored != 3'd0 || push_valid;
      end
      if (store) begin
        write_pointer <= write_pointer == 3'(STORED - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (from_storage) begin
        read_pointer <= read_pointer == 3'(STORED - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      stored <= stored + 3'(store) - 3'(from_storage);
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      out_hdr <= from_storage ? storage[read_pointer] : push_hdr;
    end
  end

  assign egr_hdr = {13'd0, out_hdr};

  // credits: taken at grant, returned by a pop or by a slot that comes back without a header
  logic [3:0] credits;
  logic [3:0] credits_returned;
  logic [3:0] credits_taken;

  // both outcomes are formed before the late grant picks one
  assign credits_returned = credits + 4'(pop) + 4'(empty_return);
  assign credits_taken = credits_returned - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd8;
      has_credit <= 1'b1;
      credits_full <= 1'b1;
    end else if (grant) begin
      credits <= credits_taken;
      has_credit <= credits_taken != 4'd0;
      credits_full <= 1'b0;
    end else begin
      credits <= credits_returned;
      has_credit <= credits_returned != 4'd0;
      credits_full <= credits_returned == 4'd8;
    end
  end

endmodule
