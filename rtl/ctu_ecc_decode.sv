module ctu_ecc_decode (
  input  logic [63:0] word,
  output logic [56:0] data,
  output logic corrected,
  output logic uncorrectable
);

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

  logic [5:0] syndrome;
  logic parity_error;

  for (genvar c = 0; c < 6; c++) begin : g_syndrome
    localparam logic [56:0] COVERED = covered(c);
    assign syndrome[c] = word[57 + c] ^ ^(word[56:0] & COVERED);
  end

  assign parity_error = ^word;

  // a parity error with a zero syndrome is an error in the parity bit itself
  assign corrected = parity_error;
  assign uncorrectable = !parity_error && syndrome != 6'd0;

  for (genvar i = 0; i < 57; i++) begin : g_correct
    localparam logic [5:0] POSITION = 6'(position(i));
    assign data[i] = word[i] ^ (parity_error && syndrome == POSITION);
  end

endmodule
