// ===========================================================================
// siso_llr.sv
// A posteriori LLRs of the three information bits
// ===========================================================================

module siso_llr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [63:0] alpha,
  input  logic [79:0] points,
  input  logic [63:0] beta,
  output logic        llr_valid,
  output logic [23:0] llrs
);

  // -------------------------------------------------------------------------
  // Alignment with the metric store read
  // -------------------------------------------------------------------------

  logic        valid_1;
  logic        valid_2;
  logic [63:0] alpha_1;
  logic [63:0] alpha_2;
  logic [79:0] points_1;
  logic [79:0] points_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= valid;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    alpha_1  <= alpha;
    alpha_2  <= alpha_1;
    points_1 <= points;
    points_2 <= points_1;
  end

  // -------------------------------------------------------------------------
  // Stage 1: rebase to state 0, best point per label bit
  // -------------------------------------------------------------------------

  // Partial subset metrics: the best point of subset c with x2 = v, and with
  // x3 = v, indexed 2*c + v.
  logic             valid_3;
  logic signed [7:0] rebased_alpha [8];
  logic signed [7:0] rebased_beta [8];
  logic [7:0][4:0]   best_x2_3;
  logic [7:0][4:0]   best_x3_3;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
  end

  for (genvar s = 0; s < 8; s++) begin : g_rebase
    always_ff @(posedge clk) begin
      rebased_alpha[s] <= alpha_2[8*s +: 8] - alpha_2[7:0];
      rebased_beta[s]  <= beta[8*s +: 8] - beta[7:0];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_partial
    for (genvar v = 0; v < 2; v++) begin : g_value
      logic [4:0] x2_first;
      logic [4:0] x2_second;
      logic [4:0] x3_first;
      logic [4:0] x3_second;

      // Point 4*c + 2*z3 + z2
      assign x2_first  = points_2[5*(4*c+v) +: 5];
      assign x2_second = points_2[5*(4*c+2+v) +: 5];
      assign x3_first  = points_2[5*(4*c+2*v) +: 5];
      assign x3_second = points_2[5*(4*c+2*v+1) +: 5];

      always_ff @(posedge clk) begin
        best_x2_3[2*c+v] <= x2_first < x2_second ? x2_first : x2_second;
        best_x3_3[2*c+v] <= x3_first < x3_second ? x3_first : x3_second;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage 2: best branch per subset
  // -------------------------------------------------------------------------

  function automatic int successor(input int s, input int x1);
    return 4 * (s & 1) + 2 * (((s >> 2) & 1) ^ x1) + (((s >> 1) & 1) ^ (s & 1));
  endfunction

  logic              valid_4;
  logic signed [9:0] branch_best_4 [4];
  logic [7:0][4:0]   best_x2_4;
  logic [7:0][4:0]   best_x3_4;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;
    best_x2_4 <= best_x2_3;
    best_x3_4 <= best_x3_3;
  end

  // Subset c = 2*x1 + r1 is carried by the branches that leave the four
  // states with r1 = c[0].
  for (genvar c = 0; c < 4; c++) begin : g_branch
    logic signed [9:0] total [4];
    logic signed [9:0] lower [2];

    for (genvar k = 0; k < 4; k++) begin : g_state
      localparam int STATE = 2 * k + (c & 1);
      localparam int NEXT  = successor(STATE, c >> 1);

      assign total[k] = 10'(rebased_alpha[STATE]) + 10'(rebased_beta[NEXT]);
    end

    assign lower[0] = total[0] < total[1] ? total[0] : total[1];
    assign lower[1] = total[2] < total[3] ? total[2] : total[3];

    always_ff @(posedge clk) begin
      branch_best_4[c] <= lower[0] < lower[1] ? lower[0] : lower[1];
    end
  end

  // -------------------------------------------------------------------------
  // Stage 3: best edge per bit value
  // -------------------------------------------------------------------------

  // best_5[3*v + b] holds D(x(b+1) = v)
  logic              valid_5;
  logic signed [9:0] best_5 [6];
  logic signed [9:0] x2_total [8];
  logic signed [9:0] x3_total [8];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_5 <= 1'b0;
    else
      valid_5 <= valid_4;
  end

  for (genvar c = 0; c < 4; c++) begin : g_edge
    for (genvar v = 0; v < 2; v++) begin : g_value
      assign x2_total[2*c+v] = branch_best_4[c] + 10'(best_x2_4[2*c+v]);
      assign x3_total[2*c+v] = branch_best_4[c] + 10'(best_x3_4[2*c+v]);
    end
  end

  function automatic logic signed [9:0] minimum4(input logic signed [9:0] a,
                                                 input logic signed [9:0] b,
                                                 input logic signed [9:0] c,
                                                 input logic signed [9:0] d);
    logic signed [9:0] lower_ab;
    logic signed [9:0] lower_cd;
    lower_ab = a < b ? a : b;
    lower_cd = c < d ? c : d;
    return lower_ab < lower_cd ? lower_ab : lower_cd;
  endfunction

  for (genvar v = 0; v < 2; v++) begin : g_bit_value
    always_ff @(posedge clk) begin
      best_5[3*v]   <= minimum4(x2_total[4*v], x2_total[4*v+1], x2_total[4*v+2], x2_total[4*v+3]);
      best_5[3*v+1] <= minimum4(x2_total[v], x2_total[2+v], x2_total[4+v], x2_total[6+v]);
      best_5[3*v+2] <= minimum4(x3_total[v], x3_total[2+v], x3_total[4+v], x3_total[6+v]);
    end
  end

  // -------------------------------------------------------------------------
  // Stage 4: difference
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      llr_valid <= 1'b0;
    else
      llr_valid <= valid_5;
  end

  // The metric spread bounds every LLR to -124..124, so the low byte of the
  // difference is exact and needs no saturation.
  for (genvar b = 0; b < 3; b++) begin : g_llr
    logic signed [9:0] difference;

    assign difference = best_5[3+b] - best_5[b];

    always_ff @(posedge clk) begin
      llrs[8*b +: 8] <= difference[7:0];
    end
  end

endmodule
