module ctu_pair_fifo #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [1:0]       count,
  output logic             write_index,
  output logic             read_index
);

  logic [WIDTH-1:0] entry [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    ctu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_index == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[e] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      count <= pop ? count + 2'(push) - 2'd1 : count + 2'(push);
      if (push) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = entry[read_index];

endmodule
