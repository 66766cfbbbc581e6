module ctu_bank_first #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH/16-1:0] group_request,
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

  // binary index of a one-hot group or member
  function automatic logic [$clog2(SPAN)-1:0] encode(logic [SPAN-1:0] onehot, int size);
    encode = '0;
    for (int b = 0; b < $clog2(SPAN); b++) begin
      for (int i = 0; i < size; i++) begin
        if (((i >> b) & 1) == 1) begin
          encode[b] = encode[b] | onehot[i];
        end
      end
    end
  endfunction

  logic [GROUPS-1:0] group_first;
  logic [WIDTH-1:0] local_first;

  // group_request is the OR of each group of 16 requests, which the caller can often form earlier
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      local_first[g*GROUP +: GROUP] = GROUP'(lowest(SPAN'(request[g*GROUP +: GROUP]), GROUP));
    end
    group_first = GROUPS'(lowest(SPAN'(group_request), GROUPS));
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      first[g*GROUP +: GROUP] = local_first[g*GROUP +: GROUP] & {GROUP{group_first[g]}};
    end
  end

  assign found = |group_request;

  // the group number and the member number of the selected group
  logic [$clog2(GROUPS)-1:0] group_index;
  logic [3:0] member_index;

  always_comb begin
    group_index = $clog2(GROUPS)'(encode(SPAN'(group_first), GROUPS));
    member_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      member_index = member_index | (4'(encode(SPAN'(local_first[g*GROUP +: GROUP]), GROUP)) & {4{group_first[g]}});
    end
  end

  assign index = {group_index, member_index};

endmodule
