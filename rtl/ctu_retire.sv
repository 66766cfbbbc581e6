module ctu_retire (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      done_valid,
  input  logic [3:0][1:0] done_port,
  input  logic [3:0][7:0] done_seq,
  input  logic [3:0]      refused_valid,
  input  logic [3:0][7:0] refused_seq,
  input  logic [3:0]      completion_reset,
  input  logic [3:0][8:0] completion_reset_value,
  output logic [3:0][8:0] completion_count
);

  localparam int REFUSED_DELAY = 5;

  for (genvar p = 0; p < 4; p++) begin : g_port
    // a UIO write refused under a fence reports itself in its own slot, which no bank report can use
    logic [REFUSED_DELAY-1:0]      refused_line_valid;
    logic [REFUSED_DELAY-1:0][7:0] refused_line_seq;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        refused_line_valid <= '0;
      end else begin
        refused_line_valid <= {refused_line_valid[REFUSED_DELAY-2:0], refused_valid[p]};
      end
    end

    always_ff @(posedge clk) begin
      refused_line_seq <= {refused_line_seq[REFUSED_DELAY-2:0], refused_seq[p]};
    end

    // at most one report a port each cycle, because each port has at most one slot a cycle
    logic       report_valid;
    logic [7:0] report_seq;
    logic       report_valid_next;
    logic [7:0] report_seq_next;

    always_comb begin
      report_valid_next = refused_line_valid[REFUSED_DELAY-1];
      report_seq_next = refused_line_valid[REFUSED_DELAY-1] ? refused_line_seq[REFUSED_DELAY-1] : 8'd0;
      for (int b = 0; b < 4; b++) begin
        if (done_valid[b] && done_port[b] == 2'(p)) begin
          report_valid_next = 1'b1;
          report_seq_next |= done_seq[b];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        report_valid <= 1'b0;
      end else begin
        report_valid <= report_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      report_seq <= report_seq_next;
    end

    // done bitmap and the completion count over its contiguous run, within one group of four
    logic [255:0] done;
    logic [255:0] done_set;
    logic [255:0] done_clear;
    logic [8:0]   count;
    logic [63:0]  group_select;
    logic [3:0]   group;
    logic [3:0]   window;
    logic [3:0]   run;
    logic [3:0]   group_clear;
    logic [1:0]   offset_next;
    logic [6:0]   group_plus;
    logic         crossed;

    // the group that the count points at, kept one-hot beside the count so that no decoder sits in the loop
    always_comb begin
      group = 4'd0;
      for (int g = 0; g < 64; g++) begin
        group |= group_select[g] ? done[4 * g +: 4] : 4'd0;
      end
    end

    assign window = group >> count[1:0];
    assign run = {&window[3:0], &window[2:0], &window[1:0], window[0]};
    assign group_clear = run << count[1:0];

    // the run never leaves the group, so the count either moves to the next group or stays in this one
    assign crossed = group_clear[3];
    assign offset_next = count[1:0] + 2'(run[0]) + 2'(run[1]) + 2'(run[2]);
    assign group_plus = count[8:2] + 7'd1;

    always_comb begin
      for (int i = 0; i < 256; i++) begin
        done_set[i] = report_valid && report_seq == 8'(i);
        done_clear[i] = group_select[i / 4] && group_clear[i % 4];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done <= '0;
        count <= 9'd0;
        group_select <= 64'd1;
      end else if (completion_reset[p]) begin
        done <= '0;
        count <= completion_reset_value[p];
        group_select <= 64'd1 << completion_reset_value[p][7:2];
      end else begin
        done <= (done & ~done_clear) | done_set;
        if (crossed) begin
          count <= {group_plus, 2'b00};
          group_select <= {group_select[62:0], group_select[63]};
        end else begin
          count <= {count[8:2], offset_next};
        end
      end
    end

    assign completion_count[p] = count;
  end

endmodule
