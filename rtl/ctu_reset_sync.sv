module ctu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic first_stage;

  // kept, so that synthesis does not merge two synchronizers of the same reset into one
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      sync_rst_n <= first_stage;
    end
  end

endmodule
