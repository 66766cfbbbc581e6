module ctu_ecc_encode (
  input  logic [56:0] data,
  output logic [63:0] word
);

  // data bits fill the Hamming positions 1 to 63 that are not powers of two, in order
  function automatic int position(int index);
    int count;
    count = 0;
    for (int candidate = 3; candidate < 64; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          return candidate;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic [56:0] covered(int check);
    for (int index = 0; index < 57; index++) begin
      covered[index] = ((position(index) >> check) & 1) == 1;
    end
  endfunction

  logic [5:0] check;

  for (genvar c = 0; c < 6; c++) begin : g_check
    localparam logic [56:0] COVERED = covered(c);
    assign check[c] = ^(data & COVERED);
  end

  assign word = {^{check, data}, check, data};

endmodule
