module ctu_bank #(
  parameter int TAGS = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic xin_valid,
  input  logic [2:0] xin_op,
  input  logic [1:0] xin_port,
  input  logic xin_class,
  input  logic [$clog2(TAGS)-1:0] xin_index,
  input  logic [7:0] xin_seq,
  input  logic [143:0] xin_hdr,
  output logic xout_slot,
  output logic xout_valid,
  output logic [1:0] xout_port,
  output logic [143:0] xout_hdr,
  output logic xout_free_valid,
  output logic [$clog2(TAGS)-1:0] xout_free_index,
  output logic xout_uio_ready,
  output logic [3:0] xout_uio_busy,
  output logic done_valid,
  output logic [1:0] done_port,
  output logic [7:0] done_seq,
  output logic exp_valid,
  output logic exp_class,
  output logic [$clog2(TAGS)-1:0] exp_index,
  output logic [1:0] exp_port,
  input  logic exp_ready,
  input  logic [1:0] cfg_bank,
  input  logic cfg_tick,
  input  logic [1:0] cfg_inject,
  input  logic cfg_epoch,
  output logic evt_unexpected,
  output logic evt_corrected,
  output logic evt_uncorrectable,
  output logic evt_timeout,
  output logic [1:0] evt_port
);

  localparam int INDEX = $clog2(TAGS);
  localparam int COUNT = $clog2(TAGS + 1);
  localparam int CLASS_BIT = INDEX + 2;
  localparam int GENERATION_BIT = CLASS_BIT + 1;
  localparam int EPOCH_BIT = CLASS_BIT + 3;
  localparam int GROUPS = TAGS / 16;

  localparam logic [2:0] OP_PASS = 3'd0;
  localparam logic [2:0] OP_ALLOC_NP = 3'd1;
  localparam logic [2:0] OP_ALLOC_UIO = 3'd2;
  localparam logic [2:0] OP_LOOKUP = 3'd3;
  localparam logic [2:0] OP_ERROR = 3'd4;
  localparam logic [2:0] OP_TIMEOUT = 3'd5;
  localparam logic [2:0] OP_SWEEP = 3'd6;

  localparam logic [2:0] CLASS_ORDERED = 3'd1;
  localparam logic [2:0] CLASS_UIO_READ = 3'd2;
  localparam logic [2:0] CLASS_UIO_WRITE = 3'd3;
  localparam logic [2:0] CLASS_COMPLETION = 3'd4;

  // scan chains are stitched after synthesis
  logic unused_scan;
  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = '0;

  // reset is registered at the pins like every other input
  logic bank_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // stage 3 input register, with the operation decoded and its tag selected on the way in
  logic in_valid;
  logic in_pass;
  logic in_alloc_np;
  logic in_alloc_uio;
  logic in_lookup;
  logic in_error;
  logic in_timeout;
  logic in_sweep;
  logic in_check;
  logic [3:0] in_sweep_select;
  logic [1:0] in_port;
  logic [3:0] in_port_select;
  logic in_class;
  logic [INDEX-1:0] in_index;
  logic in_range;
  logic [7:0] in_seq;
  logic [143:0] in_hdr;
  logic in_tick;
  logic [1:0] in_inject;
  logic [1:0] in_bank;
  logic in_epoch;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      in_valid <= 1'b0;
      in_pass <= 1'b0;
      in_alloc_np <= 1'b0;
      in_alloc_uio <= 1'b0;
      in_lookup <= 1'b0;
      in_error <= 1'b0;
      in_timeout <= 1'b0;
      in_sweep <= 1'b0;
      in_check <= 1'b0;
      in_sweep_select <= 4'd0;
    end else begin
      in_valid <= xin_valid;
      in_pass <= xin_valid && xin_op == OP_PASS;
      in_alloc_np <= xin_valid && xin_op == OP_ALLOC_NP;
      in_alloc_uio <= xin_valid && xin_op == OP_ALLOC_UIO;
      in_lookup <= xin_valid && xin_op == OP_LOOKUP;
      in_error <= xin_valid && xin_op == OP_ERROR;
      in_timeout <= xin_valid && xin_op == OP_TIMEOUT;
      in_sweep <= xin_valid && xin_op == OP_SWEEP;
      in_check <= xin_valid && (xin_op == OP_LOOKUP || xin_op == OP_ERROR || xin_op == OP_TIMEOUT);
      in_sweep_select <= xin_valid && xin_op == OP_SWEEP ? 4'b0001 << xin_port : 4'd0;
    end
  end

  // a completion names its tag in the header, the other operations on the pins
  always_ff @(posedge clk) begin
    in_port <= xin_port;
    in_port_select <= 4'b0001 << xin_port;
    in_class <= xin_op == OP_LOOKUP ? xin_hdr[32 + CLASS_BIT] : xin_class;
    in_index <= xin_op == OP_LOOKUP ? xin_hdr[32 +: INDEX] : xin_index;
    in_range <= xin_op != OP_LOOKUP || xin_hdr[32 + EPOCH_BIT] == in_epoch;
    in_seq <= xin_seq;
    in_hdr <= xin_hdr;
    in_tick <= cfg_tick;
    in_inject <= cfg_inject;
    in_bank <= cfg_bank;
    in_epoch <= cfg_epoch;
  end

  // tag named by the operation
  logic [TAGS-1:0] target_select;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      target_select[i] = in_index == INDEX'(i);
    end
  end

  // tag state
  // while rst_n is asserted, cfg_epoch high marks a reset of both domains, which clears the generations
  logic [TAGS-1:0] np_valid;
  logic [TAGS-1:0] np_expired;
  logic [TAGS-1:0] np_pending;
  logic [TAGS-1:0] np_allocate;
  logic [TAGS-1:0] np_free;
  logic [TAGS-1:0] np_report;
  logic [TAGS-1:0] np_advance;
  logic [TAGS-1:0][1:0] np_generation;
  logic [TAGS-1:0] uio_valid;
  logic [TAGS-1:0] uio_expired;
  logic [TAGS-1:0] uio_pending;
  logic [TAGS-1:0] uio_allocate;
  logic [TAGS-1:0] uio_free;
  logic [TAGS-1:0] uio_report;
  logic [TAGS-1:0] uio_advance;
  logic [TAGS-1:0][1:0] uio_generation;
  logic [TAGS-1:0][1:0] uio_port;
  logic [TAGS-1:0] uio_write;
  logic [TAGS-1:0][9:0] uio_remaining;

  ctu_bank_tags #(
    .TAGS(TAGS)
  ) u_np_tags (
    .clk(clk),
    .rst_n(bank_rst_n),
    .clear(in_epoch),
    .tick(in_tick),
    .allocate(np_allocate),
    .free(np_free),
    .report(np_report),
    .advance(np_advance),
    .valid(np_valid),
    .generation(np_generation),
    .expired(np_expired),
    .pending(np_pending)
  );

  ctu_bank_tags #(
    .TAGS(TAGS)
  ) u_uio_tags (
    .clk(clk),
    .rst_n(bank_rst_n),
    .clear(in_epoch),
    .tick(in_tick),
    .allocate(uio_allocate),
    .free(uio_free),
    .report(uio_report),
    .advance(uio_advance),
    .valid(uio_valid),
    .generation(uio_generation),
    .expired(uio_expired),
    .pending(uio_pending)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (uio_allocate[i]) begin
        uio_port[i] <= in_port;
        uio_write[i] <= in_hdr[130:128] == CLASS_UIO_WRITE;
      end
    end
  end

  // generation, write flag and double words still expected of the named tag
  logic [1:0] np_generation_read;
  logic [1:0] uio_generation_read;
  logic uio_write_read;
  logic [9:0] uio_remaining_read;

  always_comb begin
    np_generation_read = '0;
    uio_generation_read = '0;
    uio_write_read = 1'b0;
    uio_remaining_read = '0;
    for (int i = 0; i < TAGS; i++) begin
      np_generation_read = np_generation_read | (np_generation[i] & {2{target_select[i]}});
      uio_generation_read = uio_generation_read | (uio_generation[i] & {2{target_select[i]}});
      uio_write_read = uio_write_read | (uio_write[i] & target_select[i]);
      uio_remaining_read = uio_remaining_read | (uio_remaining[i] & {10{target_select[i]}});
    end
  end

  // a completion of an earlier generation or epoch is unexpected
  logic current;

  assign current = in_range && (!in_lookup || in_hdr[32 + GENERATION_BIT +: 2] == (in_class ? uio_generation_read : np_generation_read));

  // the count written in stage 4 is bypassed to a completion of the same tag right behind it
  logic ram_count_write;
  logic [INDEX-1:0] ram_index;
  logic [9:0] ram_remaining;
  logic [9:0] remaining;

  assign remaining = ram_count_write && ram_index == in_index ? ram_remaining : uio_remaining_read;

  // last completion of its request, by double words for a UIO read and by byte count otherwise
  logic [12:0] byte_total;
  logic [12:0] byte_limit;
  logic counted;
  logic last;
  logic free_condition;

  assign byte_total = {in_hdr[75:64] == 12'd0, in_hdr[75:64]};
  assign byte_limit = {in_hdr[105:96] == 10'd0, in_hdr[105:96], 2'b00};
  assign counted = in_class && !uio_write_read;
  assign last = in_hdr[79:77] != 3'd0 || (counted ? remaining == in_hdr[105:96] : byte_total <= byte_limit);
  assign free_condition = !in_lookup || last;

  // outstanding UIO tags by port, also by group of 16
  logic [3:0][TAGS-1:0] uio_holds;
  logic [3:0][GROUPS-1:0] uio_group_holds;
  logic [3:0] uio_busy;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < TAGS; i++) begin
        uio_holds[p][i] = uio_valid[i] && uio_port[i] == 2'(p);
      end
      for (int g = 0; g < GROUPS; g++) begin
        uio_group_holds[p][g] = |uio_holds[p][g*16 +: 16];
      end
      uio_busy[p] = |uio_group_holds[p];
    end
  end

  always_ff @(posedge clk) begin
    xout_uio_busy <= uio_busy;
  end

  // outstanding for the operation's port
  logic [TAGS-1:0] np_owned;
  logic [TAGS-1:0] uio_owned;
  logic [TAGS-1:0] np_eligible;
  logic [TAGS-1:0] uio_eligible;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      np_owned[i] = np_valid[i] && in_port_select[i >> (INDEX - 2)];
      uio_owned[i] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        uio_owned[i] = uio_owned[i] | (uio_holds[p][i] & in_port_select[p]);
      end
    end
  end

  assign np_eligible = np_owned & (np_expired | {TAGS{!in_timeout}});
  assign uio_eligible = uio_owned & (uio_expired | {TAGS{!in_timeout}});

  // the hit is reduced to one bit a group here and finished in stage 4
  logic [GROUPS-1:0] np_hits;
  logic [GROUPS-1:0] uio_hits;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      np_hits[g] = |(np_eligible[g*16 +: 16] & target_select[g*16 +: 16]);
      uio_hits[g] = |(uio_eligible[g*16 +: 16] & target_select[g*16 +: 16]);
    end
  end

  // lowest free tag for ALLOC_UIO, lowest outstanding tag of the port for SWEEP
  logic [TAGS-1:0] pick_request;
  logic [GROUPS-1:0] pick_group_request;
  logic pick_found;
  logic [TAGS-1:0] pick_first;
  logic [INDEX-1:0] pick_index;
  logic alloc_uio_act;
  logic sweep_act;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      pick_request[i] = in_alloc_uio && !uio_valid[i];
      for (int p = 0; p < 4; p++) begin
        pick_request[i] = pick_request[i] | (uio_holds[p][i] & in_sweep_select[p]);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      pick_group_request[g] = in_alloc_uio && !(&uio_valid[g*16 +: 16]);
      for (int p = 0; p < 4; p++) begin
        pick_group_request[g] = pick_group_request[g] | (uio_group_holds[p][g] & in_sweep_select[p]);
      end
    end
  end

  ctu_bank_first #(
    .WIDTH(TAGS)
  ) u_pick (
    .request(pick_request),
    .group_request(pick_group_request),
    .found(pick_found),
    .first(pick_first),
    .index(pick_index)
  );

  assign alloc_uio_act = in_alloc_uio && pick_found;
  assign sweep_act = in_sweep && pick_found;

  // tag that the operation acts on
  logic uio_pick;
  logic op_class;
  logic [INDEX-1:0] op_index;

  assign uio_pick = in_alloc_uio || in_sweep;
  assign op_class = uio_pick || (!in_alloc_np && in_class);
  assign op_index = uio_pick ? pick_index : in_index;

  // late free after an uncorrectable error on a completion that was not the last
  logic late_free;
  logic late_np;
  logic late_uio;
  logic [TAGS-1:0] late_select;
  logic late_freed_np;
  logic late_freed_uio;

  // state updates
  logic free_check;

  assign free_check = in_check && current && free_condition;
  assign np_allocate = {TAGS{in_alloc_np}} & target_select;
  assign uio_allocate = {TAGS{in_alloc_uio}} & pick_first;
  assign np_free = ({TAGS{free_check && !in_class}} & target_select & np_eligible) | ({TAGS{late_np}} & late_select);
  assign uio_free = ({TAGS{free_check && in_class}} & target_select & uio_eligible) | ({TAGS{in_sweep}} & pick_first) | ({TAGS{late_uio}} & late_select);

  // state word and error injection
  localparam int INJECTIONS = 4;

  logic [56:0] state;
  logic [63:0] encoded;
  logic [INJECTIONS-1:0][1:0] inject_armed;
  logic [INJECTIONS-1:0] inject_held;
  logic [INJECTIONS-1:0] inject_open;
  logic [INJECTIONS-1:0] inject_open_after;
  logic inject_take;
  logic [63:0] write_word;

  // only a UIO write has class 3, so the write flag needs no decode of the operation
  assign state = {
    in_hdr[130:128] == CLASS_UIO_WRITE,
    in_seq,
    in_hdr[118:116],
    in_hdr[110:108],
    in_hdr[105:96],
    in_port,
    in_hdr[77:64],
    in_hdr[95:80]
  };

  ctu_ecc_encode u_encode (
    .data(state),
    .word(encoded)
  );

  // armed injections in arrival order, entry 0 next, kind 0 for an empty entry
  // An arming that finds every entry held is lost. The entry that an arming takes is decoded from the entries alone,
  // before and after the shift of an allocation, so the allocation only steers the last mux.
  logic [INJECTIONS-1:0][1:0] inject_shifted;

  assign inject_shifted = {2'd0, inject_armed[INJECTIONS-1:1]};

  always_comb begin
    for (int k = 0; k < INJECTIONS; k++) begin
      inject_held[k] = inject_armed[k] != 2'd0;
    end
    inject_open[0] = !inject_held[0];
    for (int k = 1; k < INJECTIONS; k++) begin
      inject_open[k] = !inject_held[k] && inject_held[k-1];
    end
    for (int k = 0; k < INJECTIONS - 1; k++) begin
      inject_open_after[k] = inject_open[k+1];
    end
    inject_open_after[0] = inject_open[1] || inject_open[0];
    inject_open_after[INJECTIONS-1] = inject_held[INJECTIONS-1];
  end

  assign inject_take = in_alloc_np || alloc_uio_act;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      inject_armed <= '0;
    end else begin
      for (int k = 0; k < INJECTIONS; k++) begin
        if (inject_take) begin
          inject_armed[k] <= in_inject != 2'd0 && inject_open_after[k] ? in_inject : inject_shifted[k];
        end else if (in_inject != 2'd0 && inject_open[k]) begin
          inject_armed[k] <= in_inject;
        end
      end
    end
  end

  assign write_word = encoded ^ {62'd0, inject_armed[0][1], inject_held[0]};

  // stage 4 SRAM access
  logic [63:0] np_read;
  logic [63:0] uio_read;

  ctu_tag_ram u_np_ram (
    .clk(clk),
    .enable(in_alloc_np || (in_check && !in_class)),
    .write(in_alloc_np),
    .address(8'(in_index)),
    .write_data(write_word),
    .read_data(np_read)
  );

  ctu_tag_ram u_uio_ram (
    .clk(clk),
    .enable(in_alloc_uio || in_sweep || (in_check && in_class)),
    .write(alloc_uio_act),
    .address(8'(op_index)),
    .write_data(write_word),
    .read_data(uio_read)
  );

  // control carried beside the SRAM
  logic ram_slot;
  logic ram_pass;
  logic ram_allocated;
  logic ram_lookup;
  logic ram_error;
  logic ram_timeout_op;
  logic ram_last;
  logic ram_range;
  logic ram_swept;
  logic [GROUPS-1:0] ram_np_hits;
  logic [GROUPS-1:0] ram_uio_hits;
  logic ram_class;
  logic [1:0] ram_port;
  logic [143:0] ram_hdr;

  // pipeline control has no reset: it drains in the first cycles of the long reset
  always_ff @(posedge clk) begin
    ram_slot <= in_valid;
    ram_pass <= in_pass;
    ram_allocated <= in_alloc_np || alloc_uio_act;
    ram_lookup <= in_lookup;
    ram_error <= in_error;
    ram_timeout_op <= in_timeout;
    ram_last <= last;
    ram_range <= current;
    ram_swept <= sweep_act;
    ram_np_hits <= np_hits;
    ram_uio_hits <= uio_hits;
    ram_class <= op_class;
    ram_index <= op_index;
    ram_port <= in_port;
    ram_hdr <= in_hdr;
    ram_remaining <= remaining - in_hdr[105:96];
  end

  // result of the tag check
  logic ram_hit;
  logic ram_restore;
  logic ram_generate;
  logic ram_freed;
  logic ram_armed;
  logic ram_timeout;
  logic ram_unexpected;

  assign ram_hit = ram_range && (ram_class ? |ram_uio_hits : |ram_np_hits);
  assign ram_restore = ram_lookup && ram_hit;
  assign ram_generate = ((ram_error || ram_timeout_op) && ram_hit) || ram_swept;
  assign ram_freed = ((ram_error || ram_timeout_op || (ram_lookup && ram_last)) && ram_hit) || ram_swept;
  assign ram_armed = ram_lookup && ram_hit && !ram_last;
  assign ram_timeout = ram_timeout_op && ram_hit;
  assign ram_unexpected = ram_lookup && !ram_hit;

  // double words still expected, loaded at allocation and counted down by every completion that hits
  logic [TAGS-1:0] ram_select;

  assign ram_count_write = ram_restore && ram_class;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      ram_select[i] = ram_index == INDEX'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (ram_select[i] && ram_allocated && ram_class) begin
        uio_remaining[i] <= ram_hdr[105:96];
      end else if (ram_select[i] && ram_count_write) begin
        uio_remaining[i] <= ram_remaining;
      end
    end
  end

  // the tag moves to its next generation when the unit ends it, not on a last completion; the advance of
  // a generated completion waits for stage 4, which is still before an allocation can read the generation
  assign np_advance = ({TAGS{ram_generate && !ram_class}} & ram_select) | ({TAGS{late_np}} & late_select);
  assign uio_advance = ({TAGS{ram_generate && ram_class}} & ram_select) | ({TAGS{late_uio}} & late_select);

  // generation stamped into the fabric tag, read after the allocation has taken the tag
  logic [1:0] ram_generation;

  assign ram_generation = ram_class ? uio_generation[ram_index] : np_generation[ram_index];

  // stage 5 register on the SRAM read data
  logic ecc_slot;
  logic ecc_pass;
  logic ecc_allocated;
  logic ecc_restore;
  logic ecc_generate;
  logic ecc_freed;
  logic ecc_armed;
  logic ecc_timeout;
  logic ecc_unexpected;
  logic ecc_class;
  logic [INDEX-1:0] ecc_index;
  logic [1:0] ecc_generation;
  logic [1:0] ecc_port;
  logic [143:0] ecc_hdr;
  logic [63:0] ecc_word;

  // a stage 3 free of a tag that the late free two operations ahead has freed is not counted again
  // (the late free's index is still in xout_free_index)
  logic late_ahead;
  logic freed_twice;

  assign late_ahead = ram_class ? late_freed_uio : late_freed_np;
  assign freed_twice = ram_freed && late_ahead && ram_index == xout_free_index;

  // an armed completion loses its late free once another operation has freed the tag
  always_ff @(posedge clk) begin
    ecc_slot <= ram_slot;
    ecc_pass <= ram_pass;
    ecc_allocated <= ram_allocated;
    ecc_restore <= ram_restore;
    ecc_generate <= ram_generate;
    ecc_freed <= ram_freed && !freed_twice;
    ecc_armed <= ram_armed && !(late_free && ecc_class == ram_class && ecc_index == ram_index) && !(late_ahead && ram_index == xout_free_index);
    ecc_timeout <= ram_timeout;
    ecc_unexpected <= ram_unexpected;
    ecc_class <= ram_class;
    ecc_index <= ram_index;
    ecc_generation <= ram_generation;
    ecc_port <= ram_port;
    ecc_hdr <= ram_hdr;
    ecc_word <= ram_class ? uio_read : np_read;
  end

  // SEC-DED decode and correct
  logic [56:0] stored;
  logic ecc_single;
  logic ecc_double;
  logic read_used;

  ctu_ecc_decode u_decode (
    .word(ecc_word),
    .data(stored),
    .corrected(ecc_single),
    .uncorrectable(ecc_double)
  );

  assign read_used = ecc_restore || ecc_generate;
  assign late_free = ecc_armed && ecc_double && !(ram_freed && ram_class == ecc_class && ram_index == ecc_index);
  assign late_np = late_free && !ecc_class;
  assign late_uio = late_free && ecc_class;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      late_select[i] = ecc_index == INDEX'(i);
    end
  end

  // header build
  logic [2:0] allocated_class;
  logic [13:0] fabric_tag;
  logic [143:0] result_hdr;

  always_comb begin
    if (!ecc_class) begin
      allocated_class = CLASS_ORDERED;
    end else if (ecc_hdr[130:128] == CLASS_UIO_WRITE) begin
      allocated_class = CLASS_UIO_WRITE;
    end else begin
      allocated_class = CLASS_UIO_READ;
    end
  end

  always_comb begin
    fabric_tag = '0;
    fabric_tag[INDEX-1:0] = ecc_index;
    fabric_tag[INDEX +: 2] = in_bank;
    fabric_tag[CLASS_BIT] = ecc_class;
    fabric_tag[GENERATION_BIT +: 2] = ecc_generation;
    fabric_tag[EPOCH_BIT] = in_epoch;
  end

  always_comb begin
    result_hdr = ecc_hdr;
    if (ecc_allocated) begin
      result_hdr[143:128] = {13'd0, allocated_class};
      result_hdr[77:64] = fabric_tag;
    end
    if (ecc_restore) begin
      result_hdr[143:128] = {13'd0, CLASS_COMPLETION};
      result_hdr[45:32] = stored[29:16];
    end
    if (ecc_generate) begin
      result_hdr = '0;
      result_hdr[130:128] = CLASS_COMPLETION;
      result_hdr[124:120] = 5'b01010;
      result_hdr[118:116] = stored[47:45];
      result_hdr[110:108] = stored[44:42];
      result_hdr[79:77] = 3'b100;
      result_hdr[75:64] = {stored[41:32], 2'b00};
      result_hdr[63:48] = stored[15:0];
      result_hdr[45:32] = stored[29:16];
    end
  end

  // stage 6 output register
  always_ff @(posedge clk) begin
    xout_slot <= ecc_slot;
    xout_valid <= ecc_pass || ecc_allocated || (read_used && !ecc_double);
    xout_port <= ecc_port;
    xout_hdr <= result_hdr;
    xout_free_valid <= !ecc_class && (ecc_freed || late_free);
    xout_free_index <= ecc_index;
    done_valid <= ecc_freed && ecc_class && stored[56] && !ecc_double;
    done_port <= stored[31:30];
    done_seq <= stored[55:48];
    evt_unexpected <= ecc_unexpected;
    evt_corrected <= read_used && ecc_single;
    evt_uncorrectable <= read_used && ecc_double;
    evt_timeout <= ecc_timeout;
    evt_port <= ecc_port;
    late_freed_np <= late_np;
    late_freed_uio <= late_uio;
  end

  // free UIO tags, counted from stage 4 so that four allocations can be in flight behind xout_uio_ready
  logic [COUNT-1:0] free_count;
  logic [COUNT-1:0] free_count_next;

  assign free_count_next = free_count + COUNT'(ram_freed && ram_class && !freed_twice) + COUNT'(late_freed_uio) - COUNT'(ram_allocated && ram_class);

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      free_count <= COUNT'(TAGS);
      xout_uio_ready <= 1'b0;
    end else begin
      free_count <= free_count_next;
      xout_uio_ready <= free_count_next >= COUNT'(4);
    end
  end

  // expiry scan, round robin over ordered then UIO tags from the tag after the last one offered
  // The tags of the last group up to the last one offered sit out until the scan leaves that group. A scan that finds
  // nothing else restarts from the lowest tag a cycle later.
  logic [2*TAGS-1:0] expiry_pending;
  logic [2*TAGS-1:0] expiry_request;
  logic [2*GROUPS-1:0] expiry_group_request;
  logic [2*GROUPS-1:0] expiry_group_after;
  logic [2*GROUPS-1:0] expiry_group_last;
  logic [15:0] expiry_member_after;
  logic [2*GROUPS-1:0] expiry_group_later;
  logic [2*GROUPS-1:0] expiry_group_choice;
  logic expiry_found;
  logic [2*TAGS-1:0] expiry_first;
  logic [INDEX:0] expiry_index;
  logic expiry_idle;
  logic expiry_staged;

  assign expiry_pending = {uio_pending, np_pending};

  // the start is decoded from exp_index a cycle later, which is still before the scan offers again
  always_ff @(posedge clk) begin
    for (int g = 0; g < 2 * GROUPS; g++) begin
      expiry_group_after[g] <= (expiry_idle && !expiry_found) || (INDEX + 1 - 4)'(g) > {exp_class, exp_index[INDEX-1:4]};
      expiry_group_last[g] <= !(expiry_idle && !expiry_found) && (INDEX + 1 - 4)'(g) == {exp_class, exp_index[INDEX-1:4]};
    end
    for (int m = 0; m < 16; m++) begin
      expiry_member_after[m] <= 4'(m) > exp_index[3:0];
    end
  end

  always_comb begin
    for (int g = 0; g < 2 * GROUPS; g++) begin
      expiry_request[g*16 +: 16] = expiry_pending[g*16 +: 16] & ~({16{expiry_group_last[g]}} & ~expiry_member_after);
      expiry_group_request[g] = |expiry_request[g*16 +: 16];
    end
    expiry_group_later = expiry_group_request & (expiry_group_after | expiry_group_last);
    expiry_group_choice = expiry_group_later != '0 ? expiry_group_later : expiry_group_request;
  end

  ctu_bank_first #(
    .WIDTH(2 * TAGS)
  ) u_expiry (
    .request(expiry_request),
    .group_request(expiry_group_choice),
    .found(expiry_found),
    .first(expiry_first),
    .index(expiry_index)
  );

  // a tag is marked reported when it is taken into exp_index, so a tag freed and allocated again while offered is reported again
  assign expiry_idle = !exp_valid && !expiry_staged;
  assign np_report = {TAGS{expiry_idle}} & expiry_first[TAGS-1:0];
  assign uio_report = {TAGS{expiry_idle}} & expiry_first[2*TAGS-1:TAGS];

  // the port of a UIO tag is looked up from exp_index a cycle later, before exp_valid rises
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      expiry_staged <= 1'b0;
      exp_valid <= 1'b0;
    end else begin
      expiry_staged <= expiry_idle && expiry_found;
      exp_valid <= expiry_staged || (exp_valid && !exp_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (expiry_idle) begin
      exp_class <= expiry_index[INDEX];
      exp_index <= expiry_index[INDEX-1:0];
    end
    if (expiry_staged) begin
      exp_port <= exp_class ? uio_port[exp_index] : exp_index[INDEX-1 -: 2];
    end
  end

endmodule
