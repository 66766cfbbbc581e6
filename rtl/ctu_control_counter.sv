module ctu_control_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  events,
  output logic [15:0] count
);

  logic [3:0]  events_registered;
  logic [2:0]  increment;
  logic [16:0] sum;

  assign increment = 3'(events_registered[0]) + 3'(events_registered[1]) + 3'(events_registered[2]) + 3'(events_registered[3]);
  assign sum = {1'b0, count} + 17'(increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_registered <= '0;
      count <= '0;
    end else begin
      events_registered <= events;
      count <= sum[16] ? 16'hffff : sum[15:0];
    end
  end

endmodule
