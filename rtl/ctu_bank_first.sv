module ctu_bank_first #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0] request,
  output logic found,
  output logic [WIDTH-1:0] first,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int GROUP = 16;
  localparam int GROUPS = WIDTH / GROUP;
  localparam int SPAN = GROUPS > GROUP ? GROUPS : GROUP;

  // lowest set bit of the first size bits, through a Sklansky prefix OR
  function automatic logic [SPAN-1:0] lowest(logic [SPAN-1:0] bits, int size);
    logic [SPAN-1:0] seen;
    seen = bits;
    for (int step = 1; step < size; step = step * 2) begin
      for (int j = 0; j < size; j++) begin
        if ((j & step) != 0) begin
          seen[j] = seen[j] | seen[(j & ~(2 * step - 1)) + step - 1];
        end
      end
    end
    return bits & ~(seen << 1);
  endfunction

  function automatic logic [WIDTH-1:0] weight(int position);
    for (int i = 0; i < WIDTH; i++) begin
      weight[i] = ((i >> position) & 1) == 1;
    end
  endfunction

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;
  logic [WIDTH-1:0] local_first;

  // lowest within each group of 16, and the lowest group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |request[g*GROUP +: GROUP];
      local_first[g*GROUP +: GROUP] = GROUP'(lowest(SPAN'(request[g*GROUP +: GROUP]), GROUP));
    end
    group_first = GROUPS'(lowest(SPAN'(group_any), GROUPS));
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      first[g*GROUP +: GROUP] = local_first[g*GROUP +: GROUP] & {GROUP{group_first[g]}};
    end
  end

  assign found = |group_any;

  for (genvar b = 0; b < $clog2(WIDTH); b++) begin : g_index
    localparam logic [WIDTH-1:0] WEIGHT = weight(b);
    assign index[b] = |(first & WEIGHT);
  end

endmodule
