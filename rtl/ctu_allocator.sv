module ctu_allocator (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0][3:0]      fixed_valid,
  input  logic [3:0][3:0][3:0] fixed_bank,
  input  logic [3:0][2:0]      flex_valid,
  input  logic [3:0]           flex_needs_uio,
  input  logic [3:0]           has_credit,
  input  logic [3:0]           uio_ready,
  output logic [3:0][3:0]      fixed_select,
  output logic [3:0][2:0]      flex_select,
  output logic [3:0][3:0]      fixed_grant,
  output logic [3:0][2:0]      flex_grant,
  output logic [3:0][3:0]      bank_fixed_grant,
  output logic [3:0][3:0]      bank_flex_grant
);

  // first request at or after the pointer, cyclically: a request wins unless one between the pointer and it is also set
  function automatic logic [3:0] first_from(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] pick;
    for (int i = 0; i < 4; i++) begin
      pick[i] = request[i];
      for (int k = 1; k < 4; k++) begin
        if (2'(k) <= 2'(i) - pointer) begin
          pick[i] &= !request[(i - k) & 3];
        end
      end
    end
    return pick;
  endfunction

  function automatic logic [2:0] first_from_three(input logic [2:0] request, input logic [1:0] pointer);
    logic [2:0] pick;
    for (int i = 0; i < 3; i++) begin
      pick[i] = request[i];
      for (int k = 1; k < 3; k++) begin
        if (k <= (i - int'(pointer) + 3) % 3) begin
          pick[i] &= !request[(i - k + 3) % 3];
        end
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (one_hot[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  logic [3:0][1:0] fixed_pointer;
  logic [3:0][1:0] flex_pointer;
  logic [3:0][1:0] bank_pointer;
  logic [1:0]      rotation;
  logic [3:0]      withhold;

  // each port's fixed-target and flexible offers
  logic [3:0]      fixed_offer;
  logic [3:0][3:0] fixed_target;
  logic [3:0][2:0] flex_eligible;
  logic [3:0]      flex_offer;
  logic [3:0]      flex_uio;
  logic            uio_offered;

  // a UIO head that needs a tag sits out the flexible choice while no bank offered UIO tags in the last cycle, and the
  // flexible pointer passes one that lost pass 2 for any reason, so that it does not hold back the posted release or
  // the refused ordered request behind it. the register keeps the bank pins off the choice, and pass 2 still checks
  // the uio_ready of the bank that it gives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uio_offered <= 1'b0;
    end else begin
      uio_offered <= uio_ready != 4'd0;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_offer
    assign fixed_select[p] = first_from(fixed_valid[p], fixed_pointer[p]);
    assign fixed_offer[p] = fixed_valid[p] != 4'd0 && has_credit[p] && !(withhold[p] && flex_offer[p]);

    always_comb begin
      fixed_target[p] = 4'd0;
      for (int s = 0; s < 4; s++) begin
        fixed_target[p] |= fixed_select[p][s] ? fixed_bank[p][s] : 4'd0;
      end
    end

    assign flex_eligible[p] = {flex_valid[p][2:1], flex_valid[p][0] && (!flex_needs_uio[p] || uio_offered)};
    assign flex_select[p] = first_from_three(flex_eligible[p], flex_pointer[p]);
    assign flex_offer[p] = flex_eligible[p] != 3'd0 && has_credit[p];
    assign flex_uio[p] = flex_select[p][0] && flex_needs_uio[p];
  end

  // pass 1: fixed-target items, round robin at each bank
  logic [3:0][3:0] pass1_request;
  logic [3:0]      bank_busy;
  logic [3:0]      fixed_won;
  logic [3:0]      fixed_held;
  logic [3:0][3:0] held_request;
  logic [3:0][3:0] pointer_stop;
  logic [3:0]      pointer_held;

  for (genvar p = 0; p < 4; p++) begin : g_held
    assign fixed_held[p] = fixed_valid[p] != 4'd0 && has_credit[p] && withhold[p] && flex_offer[p];
  end

  // the pointer stops at a port that withholds its item instead of passing it, because a port that offers only in every
  // other cycle could otherwise meet the pointer only in the cycles in which it withholds
  for (genvar b = 0; b < 4; b++) begin : g_pass1
    for (genvar p = 0; p < 4; p++) begin : g_request
      assign pass1_request[b][p] = fixed_offer[p] && fixed_target[p][b];
      assign held_request[b][p] = fixed_held[p] && fixed_target[p][b];
    end

    assign bank_fixed_grant[b] = first_from(pass1_request[b], bank_pointer[b]);
    assign bank_busy[b] = pass1_request[b] != 4'd0;
    assign pointer_stop[b] = first_from(pass1_request[b] | held_request[b], bank_pointer[b]);
    assign pointer_held[b] = (pointer_stop[b] & held_request[b]) != 4'd0;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fixed_won[p] = bank_fixed_grant[0][p] || bank_fixed_grant[1][p] || bank_fixed_grant[2][p] || bank_fixed_grant[3][p];
    end
  end

  // pass 2: the k-th requesting port in rotated order takes the k-th free bank, banks with free UIO tags first.
  // only ports without a pass-1 request take part, so pass 2 does not wait for the pass-1 arbiters, and a port that
  // loses in pass 1 withholds its fixed item in the next cycle and is served here then
  logic [3:0]      flex_request;
  logic [3:0][1:0] port_rank;
  logic [3:0][1:0] bank_rank;
  logic [3:0]      flex_won;

  assign flex_request = flex_offer & ~fixed_offer;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_rank[p] = 2'd0;
      for (int q = 0; q < 4; q++) begin
        if (2'(q - rotation) < 2'(p - rotation) && flex_request[q]) begin
          port_rank[p] += 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_rank[b] = 2'd0;
      for (int c = 0; c < 4; c++) begin
        if (!bank_busy[c] && ((uio_ready[c] && !uio_ready[b]) || (uio_ready[c] == uio_ready[b] && c < b))) begin
          bank_rank[b] += 2'd1;
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_pass2
    for (genvar p = 0; p < 4; p++) begin : g_match
      assign bank_flex_grant[b][p] = flex_request[p] && !bank_busy[b] && port_rank[p] == bank_rank[b] && (!flex_uio[p] || uio_ready[b]);
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      flex_won[p] = bank_flex_grant[0][p] || bank_flex_grant[1][p] || bank_flex_grant[2][p] || bank_flex_grant[3][p];
      fixed_grant[p] = fixed_won[p] ? fixed_select[p] : 4'd0;
      flex_grant[p] = flex_won[p] ? flex_select[p] : 3'd0;
    end
  end

  // pointers; after a fixed grant or a lost flexible item the port withholds its fixed item for one cycle while it has
  // a flexible one, and never twice running, so the kinds alternate and a stuck UIO request cannot hold completions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_pointer <= '0;
      flex_pointer <= '0;
      bank_pointer <= '0;
      rotation <= 2'd0;
      withhold <= 4'd0;
    end else begin
      rotation <= rotation + 2'd1;
      withhold <= ~(withhold & flex_offer) & (fixed_won | (flex_offer & ~flex_won));
      for (int p = 0; p < 4; p++) begin
        if (fixed_won[p]) begin
          fixed_pointer[p] <= encode(fixed_select[p]) + 2'd1;
        end
        if (flex_won[p]) begin
          flex_pointer[p] <= flex_select[p][2] ? 2'd0 : encode({1'b0, flex_select[p]}) + 2'd1;
        end else if (flex_request[p] && flex_uio[p]) begin
          flex_pointer[p] <= 2'd1;
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (pointer_stop[b] != 4'd0) begin
          bank_pointer[b] <= encode(pointer_stop[b]) + 2'(!pointer_held[b]);
        end
      end
    end
  end

endmodule
