module ctu_containment (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_up,
  input  logic       port_enable,
  input  logic       uncorrectable,
  input  logic [7:0] ring_counter,
  input  logic [7:0] ring_counter_next,
  input  logic       selected_busy,
  input  logic       mirror_empty,
  input  logic [3:0] uio_busy,
  input  logic       credits_full,
  input  logic       error_grant,
  input  logic       sweep_grant,
  output logic       fenced,
  output logic [7:0] walk_index,
  output logic       error_valid,
  output logic [7:0] error_ring,
  output logic       sweep_valid,
  output logic [1:0] sweep_bank,
  output logic       completion_reset
);

  logic       uncorrectable_pending;
  logic       cause;
  logic       drained;
  logic       leave;
  logic       walk_active;
  logic [7:0] walk_plus;

  // fence entry and exit
  assign cause = !link_up || !port_enable || uncorrectable_pending;
  assign drained = !walk_active && !error_valid && !sweep_valid && mirror_empty && uio_busy == 4'd0 && credits_full;
  assign leave = fenced && link_up && port_enable && drained;
  assign completion_reset = leave && uncorrectable_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fenced <= 1'b0;
      uncorrectable_pending <= 1'b0;
    end else begin
      fenced <= fenced ? !leave : cause;
      uncorrectable_pending <= uncorrectable || (uncorrectable_pending && !leave);
    end
  end

  // ordered walk from the oldest ring slot, one slot a cycle
  assign walk_plus = walk_index + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_index <= 8'd0;
      error_valid <= 1'b0;
      error_ring <= 8'd0;
    end else begin
      if (!fenced && cause) begin
        walk_active <= 1'b1;
        walk_index <= ring_counter_next;
      end else if (walk_active && mirror_empty) begin
        walk_active <= 1'b0;
      end else if (walk_active && !error_valid) begin
        walk_index <= walk_plus;
        walk_active <= walk_plus != ring_counter;
      end
      if (walk_active && !mirror_empty && !error_valid && selected_busy) begin
        error_valid <= 1'b1;
        error_ring <= walk_index;
      end else if (error_grant) begin
        error_valid <= 1'b0;
      end
    end
  end

  // sweep the banks that still hold UIO tags of the port
  logic [1:0] sweep_pointer;
  logic [3:0] sweep_above;
  logic [3:0] sweep_pick;

  assign sweep_above = uio_busy & ~((4'd1 << sweep_pointer) - 4'd1);
  assign sweep_pick = sweep_above != 4'd0 ? sweep_above & -sweep_above : uio_busy & -uio_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
      sweep_bank <= 2'd0;
      sweep_pointer <= 2'd0;
    end else if (sweep_valid) begin
      if (sweep_grant) begin
        sweep_valid <= 1'b0;
        sweep_pointer <= sweep_bank + 2'd1;
      end
    end else if (fenced && uio_busy != 4'd0) begin
      sweep_valid <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (sweep_pick[b]) begin
          sweep_bank <= 2'(b);
        end
      end
    end
  end

endmodule
