// ===========================================================================
// siso_scaler.sv
// Two-stage noise scaling of one lane
// ===========================================================================

module siso_scaler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_step,
  input  logic [9:0] in_i,
  input  logic [9:0] in_q,
  input  logic [7:0] scale,
  input  logic       enable,
  output logic       out_valid,
  output logic       out_erase,
  output logic [9:0] out_i,
  output logic [9:0] out_q,
  output logic [6:0] out_level,
  output logic       out_rst_n
);

  // ---------------------------------------------------------------------------
  // Stage 1: partial products
  // ---------------------------------------------------------------------------

  // The product is registered as two 10 by 4 bit halves of the scale and
  // summed in stage 2, because a full 10 by 8 bit multiply from the scale
  // register misses 1.0 ns at the slow corner.
  logic signed [4:0]  scale_high;
  logic signed [4:0]  scale_low;
  logic signed [13:0] full_high_i;
  logic signed [13:0] full_high_q;
  logic signed [13:0] full_low_i;
  logic signed [13:0] full_low_q;
  logic        [7:0]  half_scale;

  logic               valid_1;
  logic               erase_1;
  logic               rst_n_1;
  logic signed [13:0] high_i_1;
  logic signed [13:0] high_q_1;
  logic signed [13:0] low_i_1;
  logic signed [13:0] low_q_1;
  logic        [6:0]  level_1;

  assign scale_high  = $signed({1'b0, scale[7:4]});
  assign scale_low   = $signed({1'b0, scale[3:0]});
  assign full_high_i = $signed(in_i) * scale_high;
  assign full_high_q = $signed(in_q) * scale_high;
  assign full_low_i  = $signed(in_i) * scale_low;
  assign full_low_q  = $signed(in_q) * scale_low;
  assign half_scale  = 8'((9'(scale) + 9'd1) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_step;
    end
  end

  // Products of 10 by 4 bits fit 14 bits signed
  always_ff @(posedge clk) begin
    rst_n_1  <= rst_n;
    erase_1  <= ~enable;
    high_i_1 <= full_high_i;
    high_q_1 <= full_high_q;
    low_i_1  <= full_low_i;
    low_q_1  <= full_low_q;
    level_1  <= half_scale[7] ? 7'd127 : half_scale[6:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: rounding and saturation
  // ---------------------------------------------------------------------------

  logic signed [17:0] biased_i;
  logic signed [17:0] biased_q;
  logic signed [10:0] rounded_i;
  logic signed [10:0] rounded_q;

  function automatic logic [9:0] saturate(input logic signed [10:0] value);
    if (value > 11'sd511) begin
      saturate = 10'h1ff;
    end else if (value < -11'sd512) begin
      saturate = 10'h200;
    end else begin
      saturate = value[9:0];
    end
  endfunction

  assign biased_i  = $signed({high_i_1, 4'b0000}) + 18'(low_i_1) + 18'sd64;
  assign biased_q  = $signed({high_q_1, 4'b0000}) + 18'(low_q_1) + 18'sd64;
  assign rounded_i = 11'(biased_i >>> 7);
  assign rounded_q = 11'(biased_q >>> 7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    out_rst_n <= rst_n_1;
    out_erase <= erase_1;
    out_i     <= saturate(rounded_i);
    out_q     <= saturate(rounded_q);
    out_level <= level_1;
  end

endmodule
