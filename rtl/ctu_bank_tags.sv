module ctu_bank_tags #(
  parameter int TAGS = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic tick,
  input  logic [TAGS-1:0] allocate,
  input  logic [TAGS-1:0] free,
  input  logic [TAGS-1:0] report,
  input  logic [TAGS-1:0] advance,
  output logic [TAGS-1:0] valid,
  output logic [TAGS-1:0][1:0] generation,
  output logic [TAGS-1:0] expired,
  output logic [TAGS-1:0] pending
);

  logic [TAGS-1:0][1:0] age;
  logic [TAGS-1:0] reported;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~free) | allocate;
    end
  end

  // advanced each time the unit itself ends the tag
  // A reset ends every outstanding tag, so its first cycle advances their generations as well, and the generations
  // live through the reset. A reset of both domains (clear from its second cycle on) sets them to 0.
  logic running;
  logic restart;

  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  assign restart = running && !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n && !running && clear) begin
      generation <= '0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        if (advance[i] || (restart && valid[i])) begin
          generation[i] <= generation[i] + 2'd1;
        end
      end
    end
  end

  // ages and reported bits matter only while the tag is valid
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (allocate[i]) begin
        age[i] <= 2'd0;
        reported[i] <= 1'b0;
      end else begin
        if (tick && valid[i] && age[i] != 2'd3) begin
          age[i] <= age[i] + 2'd1;
        end
        if (report[i]) begin
          reported[i] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      expired[i] = valid[i] && age[i] == 2'd3;
    end
  end

  assign pending = expired & ~reported;

endmodule
