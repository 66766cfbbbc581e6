module ctu_containment (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_up,
  input  logic       port_enable,
  input  logic       uncorrectable,
  input  logic [7:0] ring_counter_next,
  input  logic       mirror_empty,
  input  logic       walk_found,
  input  logic [7:0] walk_slot,
  input  logic [7:0] walk_next,
  input  logic       walk_last,
  input  logic [3:0] uio_busy,
  input  logic       credits_full,
  input  logic       error_grant,
  input  logic       sweep_grant,
  output logic       fenced,
  output logic       closing,
  output logic       link_wait,
  output logic       walk_busy,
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
  logic       ending;
  logic       leave;
  logic       walk_active;

  // fence entry and exit
  // after an uncorrectable error the link must go down once, because the device on a link that stays up has not seen
  // the posted writes that the fence drops
  assign cause = !link_up || !port_enable || uncorrectable_pending;
  assign walk_busy = walk_active || error_valid;
  assign drained = !walk_busy && !sweep_valid && mirror_empty && uio_busy == 4'd0;
  assign ending = fenced && link_up && !link_wait && port_enable && drained;
  assign leave = ending && credits_full;
  assign completion_reset = leave && uncorrectable_pending;

  // both input streams are held while the fence closes, because every header taken while fenced takes an egress
  // credit, and a header in every cycle would keep the credits from ever all returning
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fenced <= 1'b0;
      closing <= 1'b0;
      uncorrectable_pending <= 1'b0;
      link_wait <= 1'b0;
    end else begin
      fenced <= fenced ? !leave : cause;
      closing <= ending && !credits_full;
      uncorrectable_pending <= uncorrectable || (uncorrectable_pending && !leave);
      link_wait <= uncorrectable || (link_wait && link_up);
    end
  end

  // ordered walk in ring order from c, one outstanding slot or one group of free slots a cycle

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
        walk_index <= walk_next;
        walk_active <= !walk_last;
      end
      if (walk_active && !mirror_empty && !error_valid && walk_found) begin
        error_valid <= 1'b1;
        error_ring <= walk_slot;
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
