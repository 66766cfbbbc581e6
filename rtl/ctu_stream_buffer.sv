module ctu_stream_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_index;
  logic             read_index;
  logic             push;

  assign push = in_valid && in_ready;
  assign count_next = count + 2'(push) - 2'(out_pop);

  // the free entry follows the input while the buffer is ready, so no gate enable depends on an input port
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    ctu_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_ready && write_index == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[e] = value;
  end

  // the ready is a register, so it looks one transfer ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_index <= !write_index;
      end
      if (out_pop) begin
        read_index <= !read_index;
      end
      in_ready <= enable && count_next != 2'd2;
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = entry[read_index];

endmodule
