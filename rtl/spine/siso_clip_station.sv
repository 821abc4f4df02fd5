// ===========================================================================
// siso_clip_station.sv
// Lane output register with LLRs saturated to 6 bits
// ===========================================================================

module siso_clip_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [23:0] in_llr,
  output logic        out_valid,
  output logic [17:0] out_llr
);

  localparam logic signed [7:0] LIMIT = 8'sd31;

  logic [17:0] saturated;

  // Saturation to -31..31
  for (genvar field = 0; field < 3; field++) begin : g_field
    logic signed [7:0] value;

    assign value = in_llr[8*field +: 8];

    assign saturated[6*field +: 6] = (value >  LIMIT) ? LIMIT[5:0]
                                   : (value < -LIMIT) ? 6'(-LIMIT)
                                   :                    value[5:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_llr <= saturated;
  end

endmodule
