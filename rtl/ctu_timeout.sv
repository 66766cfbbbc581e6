module ctu_timeout (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      egress_ready,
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

  // a port is stalled while its queue is full and its egress is not ready
  logic [3:0] egress_ready_q;
  logic [3:0] queue_full;
  logic [3:0] stalled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_ready_q <= 4'd0;
    end else begin
      egress_ready_q <= egress_ready;
    end
  end

  assign stalled = queue_full & ~egress_ready_q;

  // first request at or after the pointer, cyclically
  function automatic logic [3:0] first_from(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] above;
    above = request & ~((4'd1 << pointer) - 4'd1);
    return above != 4'd0 ? above & -above : request & -request;
  endfunction

  // one holding register a bank for its reports
  logic [3:0]      hold_valid;
  logic [3:0]      hold_class;
  logic [3:0][7:0] hold_index;
  logic [3:0][1:0] hold_port;
  logic [3:0]      hold_taken;
  logic [3:0]      hold_park;
  logic [3:0]      hold_valid_next;

  // a report of a stalled port is kept as a bit of its tag, so only a port that stalled ever has kept reports. a recall
  // register a bank takes them back in round robin over the tags, passing over those of ports still stalled, and
  // apart from the holding register, so that taking them back never delays the bank's reports. while a recalled
  // report of a port waits, fresh reports of that port are kept too, so that they neither pass it nor wait behind it
  logic [3:0][31:0][15:0]       parked;
  logic [3:0][15:0][15:0][1:0] parked_port;
  logic [3:0]                  park;
  logic [3:0]                  park_class;
  logic [3:0][7:0]             park_index;
  logic [3:0][1:0]             park_port;
  logic [3:0][4:0]             scan_group;
  logic [3:0][3:0]             scan_member;
  logic [3:0]                  recall_valid;
  logic [3:0]                  recall_class;
  logic [3:0][7:0]             recall_index;
  logic [3:0][1:0]             recall_port;
  logic [3:0]                  recall_taken;
  logic [3:0]                  recall_park;
  logic [3:0]                  recall_load;
  logic [3:0]                  recalling;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [15:0]      group_parked;
    logic [15:0][1:0] group_port;
    logic [15:0]      group_ready;
    logic [15:0]      group_after;
    logic [15:0]      pick;
    logic [3:0]       member;

    // one report kept a cycle; a recalled one whose port stalled again waits for the holding register
    assign hold_park[b] = hold_valid[b] && (stalled[hold_port[b]] || recalling[hold_port[b]]);
    assign recall_park[b] = recall_valid[b] && stalled[recall_port[b]] && !hold_park[b];
    assign park[b] = hold_park[b] || recall_park[b];
    assign park_class[b] = hold_park[b] ? hold_class[b] : recall_class[b];
    assign park_index[b] = hold_park[b] ? hold_index[b] : recall_index[b];
    assign park_port[b] = hold_park[b] ? hold_port[b] : recall_port[b];
    assign hold_valid_next[b] = hold_valid[b] ? !(hold_taken[b] || hold_park[b]) : exp_valid[b] && exp_ready[b];

    // scan of the kept bits, a group of 16 tags at a time
    assign group_parked = parked[b][scan_group[b]];

    always_comb begin
      for (int m = 0; m < 16; m++) begin
        group_port[m] = scan_group[b][4] ? parked_port[b][scan_group[b][3:0]][m] : scan_group[b][3:2];
        group_ready[m] = group_parked[m] && !stalled[group_port[m]];
      end
    end

    assign group_after = group_ready & ~((16'd1 << scan_member[b]) - 16'd1);
    assign pick = group_after & -group_after;
    assign recall_load[b] = !recall_valid[b] && group_after != 16'd0;

    always_comb begin
      member = 4'd0;
      for (int m = 0; m < 16; m++) begin
        if (pick[m]) begin
          member = 4'(m);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[b] <= 1'b0;
        exp_ready[b] <= 1'b0;
        recall_valid[b] <= 1'b0;
        parked[b] <= '0;
        scan_group[b] <= 5'd0;
        scan_member[b] <= 4'd0;
      end else begin
        hold_valid[b] <= hold_valid_next[b];
        exp_ready[b] <= !hold_valid_next[b];
        recall_valid[b] <= recall_valid[b] ? !(recall_taken[b] || recall_park[b]) : recall_load[b];
        if (recall_load[b]) begin
          parked[b][scan_group[b]][member] <= 1'b0;
        end
        if (park[b]) begin
          parked[b][{park_class[b], park_index[b][7:4]}][park_index[b][3:0]] <= 1'b1;
        end
        if (recall_load[b] && member != 4'd15) begin
          scan_member[b] <= member + 4'd1;
        end else if (recall_load[b] || group_after == 16'd0) begin
          scan_group[b] <= scan_group[b] + 5'd1;
          scan_member[b] <= 4'd0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (park[b] && park_class[b]) begin
        parked_port[b][park_index[b][7:4]][park_index[b][3:0]] <= park_port[b];
      end
    end

    always_ff @(posedge clk) begin
      if (!hold_valid[b]) begin
        hold_class[b] <= exp_class[b];
        hold_index[b] <= exp_index[b];
        hold_port[b] <= exp_port[b];
      end
      if (!recall_valid[b]) begin
        recall_class[b] <= scan_group[b][4];
        recall_index[b] <= {scan_group[b][3:0], member};
        recall_port[b] <= group_port[member];
      end
    end
  end

  // a two-entry queue a port, filled in round robin from the recall registers and, while none holds a report of the
  // port, from the holding registers
  logic [3:0][7:0] port_take;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [7:0]       candidate;
    logic [7:0]       pick;
    logic [2:0]       pick_source;
    logic [3:0]       hold_pick;
    logic [3:0]       recall_pick;
    logic [1:0]       hold_pointer;
    logic [1:0]       recall_pointer;
    logic             push;
    logic [1:0]       count;
    logic [10:0]      entry [2];
    logic [7:0][10:0] source;

    for (genvar b = 0; b < 4; b++) begin : g_candidate
      assign candidate[b] = hold_valid[b] && hold_port[b] == 2'(p) && !recalling[p];
      assign candidate[4 + b] = recall_valid[b] && recall_port[b] == 2'(p);
      assign source[b] = {2'(b), hold_class[b], hold_index[b]};
      assign source[4 + b] = {2'(b), recall_class[b], recall_index[b]};
    end

    assign recalling[p] = candidate[7:4] != 4'd0;
    assign hold_pick = first_from(candidate[3:0], hold_pointer);
    assign recall_pick = first_from(candidate[7:4], recall_pointer);
    assign pick = recalling[p] ? {recall_pick, 4'd0} : {4'd0, hold_pick};
    always_comb begin
      pick_source = 3'd0;
      for (int s = 0; s < 8; s++) begin
        if (pick[s]) begin
          pick_source = 3'(s);
        end
      end
    end
    assign push = candidate != 8'd0 && count != 2'd2;
    assign queue_full[p] = count == 2'd2;
    assign port_take[p] = push ? pick : 8'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 2'd0;
        hold_pointer <= 2'd0;
        recall_pointer <= 2'd0;
      end else begin
        count <= count + 2'(push) - 2'(timeout_grant[p]);
        if (push && pick_source[2]) begin
          recall_pointer <= pick_source[1:0] + 2'd1;
        end else if (push) begin
          hold_pointer <= pick_source[1:0] + 2'd1;
        end
      end
    end

    // entry 0 is the head
    always_ff @(posedge clk) begin
      if (timeout_grant[p]) begin
        entry[0] <= push && count == 2'd1 ? source[pick_source] : entry[1];
      end else if (push && count == 2'd0) begin
        entry[0] <= source[pick_source];
      end
      if (push && count == 2'd1 && !timeout_grant[p]) begin
        entry[1] <= source[pick_source];
      end
    end

    assign timeout_valid[p] = count != 2'd0;
    assign {timeout_bank[p], timeout_class[p], timeout_index[p]} = entry[0];
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      hold_taken[b] = port_take[0][b] || port_take[1][b] || port_take[2][b] || port_take[3][b];
      recall_taken[b] = port_take[0][4 + b] || port_take[1][4 + b] || port_take[2][4 + b] || port_take[3][4 + b];
    end
  end

endmodule
