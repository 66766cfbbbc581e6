module ctu_timeout (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      exp_valid,
  input  logic [3:0]      exp_class,
  input  logic [3:0][7:0] exp_index,
  input  logic [3:0][1:0] exp_port,
  output logic [3:0]      exp_ready,
  output logic [3:0]      timeout_valid,
  output logic [3:0][1:0] timeout_bank,
  output logic [3:0]      timeout_class,
  output logic [3:0][7:0] timeout_index,
  input  logic [3:0]      timeout_grant
);

  // one holding register a bank
  logic [3:0]      hold_valid;
  logic [3:0]      hold_class;
  logic [3:0][7:0] hold_index;
  logic [3:0][1:0] hold_port;
  logic [3:0]      hold_taken;
  logic [3:0]      hold_valid_next;
  logic [3:0]      queue_full;

  // a report whose port's queue is full moves to a bit of its tag, so that a stalled egress holds no other port's
  // reports; the bits are scanned a group of 16 tags at a time and go back through the holding register while the
  // bank offers nothing
  logic [3:0][31:0][15:0]       parked;
  logic [3:0][15:0][15:0][1:0] parked_port;
  logic [3:0][4:0]             scan_group;
  logic [3:0]                  park;
  logic [3:0]                  reload;
  logic [3:0][1:0]             reload_port;
  logic [3:0][3:0]             reload_member;

  for (genvar b = 0; b < 4; b++) begin : g_hold
    logic [15:0]       group_parked;
    logic [15:0][1:0]  group_port;
    logic [15:0]       group_ready;
    logic [15:0]       pick;

    assign park[b] = hold_valid[b] && queue_full[hold_port[b]];
    assign group_parked = parked[b][scan_group[b]];

    always_comb begin
      for (int m = 0; m < 16; m++) begin
        group_port[m] = scan_group[b][4] ? parked_port[b][scan_group[b][3:0]][m] : scan_group[b][3:2];
        group_ready[m] = group_parked[m] && !queue_full[group_port[m]];
      end
    end

    assign pick = group_ready & -group_ready;
    assign reload[b] = !hold_valid[b] && !(exp_valid[b] && exp_ready[b]) && group_ready != 16'd0;

    always_comb begin
      reload_member[b] = 4'd0;
      reload_port[b] = 2'd0;
      for (int m = 0; m < 16; m++) begin
        if (pick[m]) begin
          reload_member[b] = 4'(m);
          reload_port[b] = group_port[m];
        end
      end
    end

    assign hold_valid_next[b] = hold_valid[b] ? !(hold_taken[b] || park[b]) : exp_valid[b] && exp_ready[b] || reload[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[b] <= 1'b0;
        exp_ready[b] <= 1'b0;
        parked[b] <= '0;
        scan_group[b] <= 5'd0;
      end else begin
        hold_valid[b] <= hold_valid_next[b];
        exp_ready[b] <= !hold_valid_next[b];
        if (park[b]) begin
          parked[b][{hold_class[b], hold_index[b][7:4]}][hold_index[b][3:0]] <= 1'b1;
        end
        if (reload[b]) begin
          parked[b][scan_group[b]][reload_member[b]] <= 1'b0;
        end
        if (group_ready == 16'd0) begin
          scan_group[b] <= scan_group[b] + 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (park[b] && hold_class[b]) begin
        parked_port[b][hold_index[b][7:4]][hold_index[b][3:0]] <= hold_port[b];
      end
    end

    always_ff @(posedge clk) begin
      if (!hold_valid[b]) begin
        if (reload[b]) begin
          hold_class[b] <= scan_group[b][4];
          hold_index[b] <= {scan_group[b][3:0], reload_member[b]};
          hold_port[b] <= reload_port[b];
        end else begin
          hold_class[b] <= exp_class[b];
          hold_index[b] <= exp_index[b];
          hold_port[b] <= exp_port[b];
        end
      end
    end
  end

  // a two-entry queue a port, filled from the holding registers in round robin
  logic [3:0][3:0] port_take;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [3:0]  candidate;
    logic [3:0]  candidate_above;
    logic [3:0]  pick;
    logic [1:0]  pick_bank;
    logic [1:0]  pointer;
    logic        push;
    logic [1:0]  count;
    logic [10:0] entry [2];
    logic [10:0] incoming;

    for (genvar b = 0; b < 4; b++) begin : g_candidate
      assign candidate[b] = hold_valid[b] && hold_port[b] == 2'(p);
    end

    assign candidate_above = candidate & ~((4'd1 << pointer) - 4'd1);
    assign pick = candidate_above != 4'd0 ? candidate_above & -candidate_above : candidate & -candidate;
    always_comb begin
      pick_bank = 2'd0;
      for (int b = 0; b < 4; b++) begin
        if (pick[b]) begin
          pick_bank = 2'(b);
        end
      end
    end
    assign push = candidate != 4'd0 && count != 2'd2;
    assign queue_full[p] = count == 2'd2;
    assign port_take[p] = push ? pick : 4'd0;
    assign incoming = {pick_bank, hold_class[pick_bank], hold_index[pick_bank]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 2'd0;
        pointer <= 2'd0;
      end else begin
        count <= count + 2'(push) - 2'(timeout_grant[p]);
        if (push) begin
          pointer <= pick_bank + 2'd1;
        end
      end
    end

    // entry 0 is the head
    always_ff @(posedge clk) begin
      if (timeout_grant[p]) begin
        entry[0] <= push && count == 2'd1 ? incoming : entry[1];
      end else if (push && count == 2'd0) begin
        entry[0] <= incoming;
      end
      if (push && count == 2'd1 && !timeout_grant[p]) begin
        entry[1] <= incoming;
      end
    end

    assign timeout_valid[p] = count != 2'd0;
    assign {timeout_bank[p], timeout_class[p], timeout_index[p]} = entry[0];
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      hold_taken[b] = port_take[0][b] || port_take[1][b] || port_take[2][b] || port_take[3][b];
    end
  end

endmodule
