module ctu_ordered_ring (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fenced,
  input  logic       grant,
  input  logic       free_valid,
  input  logic [7:0] free_ring,
  input  logic [7:0] walk_index,
  output logic [7:0] ring_counter,
  output logic [7:0] ring_counter_next,
  output logic       ring_free,
  output logic       selected_busy,
  output logic       mirror_empty
);

  logic [7:0]   ring_counter_plus;
  logic [255:0] mirror;
  logic [255:0] mirror_next;
  logic [255:0] free_select;
  logic [255:0] set_select;
  logic         set_valid;
  logic [7:0]   set_ring;
  logic [7:0]   select_index;
  logic         select_freed;

  assign ring_counter_next = grant ? ring_counter_plus : ring_counter;

  // occupancy mirror, set one cycle after the grant and cleared by the banks' free reports
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      free_select[i] = free_valid && free_ring == 8'(i);
      set_select[i] = set_valid && set_ring == 8'(i);
    end
  end

  assign mirror_next = (mirror & ~free_select) | set_select;

  // one read port: the containment walk while fenced, else the ring slot at c, or at c + 1 once c is free
  assign select_index = fenced ? walk_index : (ring_free ? ring_counter_plus : ring_counter);
  assign selected_busy = mirror[select_index];
  assign select_freed = free_valid && free_ring == select_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_counter <= 8'd0;
      ring_counter_plus <= 8'd1;
      mirror <= '0;
      set_valid <= 1'b0;
      set_ring <= 8'd0;
      ring_free <= 1'b0;
      mirror_empty <= 1'b1;
    end else begin
      if (grant) begin
        ring_counter <= ring_counter_plus;
        ring_counter_plus <= ring_counter_plus + 8'd1;
      end
      mirror <= mirror_next;
      set_valid <= grant;
      set_ring <= ring_counter;
      ring_free <= !fenced && ((ring_free && !grant) || !selected_busy || select_freed);
      mirror_empty <= mirror_next == '0 && !grant;
    end
  end

endmodule
