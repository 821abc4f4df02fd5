// ===========================================================================
// siso_bmu.sv
// Point, subset and branch-difference metrics
// ===========================================================================

module siso_bmu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] word,
  output logic        valid,
  output logic [79:0] points,
  output logic [19:0] subsets,
  output logic [23:0] subset_deltas
);

  // -------------------------------------------------------------------------
  // Stage 1: products and nearest level
  // -------------------------------------------------------------------------

  logic signed [9:0]  value [2];
  logic        [6:0]  level;
  logic signed [10:0] twice_level;

  assign value[0]    = word[9:0];
  assign value[1]    = word[19:10];
  assign level       = word[27:21];
  assign twice_level = {3'b000, level, 1'b0};

  logic               valid_1;
  logic        [13:0] square_1;
  logic signed [16:0] product_1 [2];
  logic        [1:0]  nearest_1 [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= word[20];
  end

  // The nearest level index counts the thresholds -2L, 0 and 2L below y.
  // Ties give the same metrics either way.
  for (genvar d = 0; d < 2; d++) begin : g_product
    logic signed [16:0] product;
    logic signed [10:0] wide_value;
    logic               above_low;
    logic               above_middle;
    logic               above_high;

    assign product      = $signed({1'b0, level}) * value[d];
    assign wide_value   = value[d];
    assign above_low    = wide_value > -twice_level;
    assign above_middle = value[d] > 10'sd0;
    assign above_high   = wide_value > twice_level;

    always_ff @(posedge clk) begin
      product_1[d] <= product;
      nearest_1[d] <= 2'(above_low) + 2'(above_middle) + 2'(above_high);
    end
  end

  always_ff @(posedge clk) begin
    square_1 <= level * level;
  end

  // -------------------------------------------------------------------------
  // Stage 2: level metrics
  // -------------------------------------------------------------------------

  // With s = (e(u) - e(u*)) / 4 = a*2L^2 + b*L*y, the metric is
  // min(31, s >> 8), because the distances differ by multiples of 4.
  logic               valid_2;
  logic        [4:0]  level_metric_2 [2][4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  logic signed [19:0] double_square;

  assign double_square = {5'b00000, square_1, 1'b0};

  // Three times L*y is formed as twice plus once inside the stage 2 sum,
  // so that stage 1 holds only the multiplier.
  for (genvar d = 0; d < 2; d++) begin : g_dimension
    logic signed [19:0] once;
    logic signed [19:0] twice;

    assign once  = 20'(product_1[d]);
    assign twice = 20'(product_1[d]) <<< 1;

    for (genvar u = 0; u < 4; u++) begin : g_level
      logic signed [19:0] square_term;
      logic signed [19:0] product_term;
      logic signed [19:0] extra_term;
      logic signed [19:0] distance;

      // Coefficients of 2L^2 and L*y against each nearest level
      always_comb begin
        case (u * 4 + nearest_1[d])
          1:       square_term = double_square;
          2:       square_term = double_square;
          4:       square_term = -double_square;
          7:       square_term = -double_square;
          8:       square_term = -double_square;
          11:      square_term = -double_square;
          13:      square_term = double_square;
          14:      square_term = double_square;
          default: square_term = 20'sd0;
        endcase

        case (u * 4 + nearest_1[d])
          1:       product_term = once;
          2:       product_term = twice;
          3:       product_term = twice;
          4:       product_term = -once;
          6:       product_term = once;
          7:       product_term = twice;
          8:       product_term = -twice;
          9:       product_term = -once;
          11:      product_term = once;
          12:      product_term = -twice;
          13:      product_term = -twice;
          14:      product_term = -once;
          default: product_term = 20'sd0;
        endcase

        case (u * 4 + nearest_1[d])
          3:       extra_term = once;
          12:      extra_term = -once;
          default: extra_term = 20'sd0;
        endcase
      end

      assign distance = square_term + product_term + extra_term;

      always_ff @(posedge clk) begin
        if (distance[19:13] != 7'd0)
          level_metric_2[d][u] <= 5'd31;
        else
          level_metric_2[d][u] <= distance[12:8];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage 3: point and subset metrics
  // -------------------------------------------------------------------------

  // An invalid or erased symbol, and a stage left over from before a reset,
  // leave every metric 0.
  for (genvar c = 0; c < 4; c++) begin : g_subset
    localparam int Z1 = c >> 1;
    localparam int Z0 = c & 1;

    for (genvar z3 = 0; z3 < 2; z3++) begin : g_z3
      for (genvar z2 = 0; z2 < 2; z2++) begin : g_z2
        localparam int POINT = 4 * c + 2 * z3 + z2;

        logic [5:0] sum;

        assign sum = level_metric_2[0][2*z2+Z1] + level_metric_2[1][2*z3+(Z1^Z0)];

        always_ff @(posedge clk) begin
          if (!rst_n || !valid_2)
            points[5*POINT +: 5] <= 5'd0;
          else if (sum[5])
            points[5*POINT +: 5] <= 5'd31;
          else
            points[5*POINT +: 5] <= sum[4:0];
        end
      end
    end
  end

  logic [4:0] subset_2 [4];

  for (genvar c = 0; c < 4; c++) begin : g_subset_metric
    localparam int Z1 = c >> 1;
    localparam int ZQ = (c >> 1) ^ (c & 1);

    logic [4:0] best_i;
    logic [4:0] best_q;
    logic [5:0] sum;

    assign best_i = level_metric_2[0][Z1] < level_metric_2[0][2+Z1] ? level_metric_2[0][Z1] : level_metric_2[0][2+Z1];
    assign best_q = level_metric_2[1][ZQ] < level_metric_2[1][2+ZQ] ? level_metric_2[1][ZQ] : level_metric_2[1][2+ZQ];
    assign sum    = best_i + best_q;

    assign subset_2[c] = sum[5] ? 5'd31 : sum[4:0];
  end

  for (genvar c = 0; c < 4; c++) begin : g_delta
    always_ff @(posedge clk) begin
      if (!rst_n || !valid_2) begin
        subsets[5*c +: 5]       <= 5'd0;
        subset_deltas[6*c +: 6] <= 6'd0;
      end else begin
        subsets[5*c +: 5]       <= subset_2[c];
        subset_deltas[6*c +: 6] <= {1'b0, subset_2[c]} - {1'b0, subset_2[c^2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= valid_2;
  end

endmodule
