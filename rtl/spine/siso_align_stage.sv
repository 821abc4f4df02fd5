// ===========================================================================
// siso_align_stage.sv
// Lane LLR clip, field zeroing and reset drop
// ===========================================================================

module siso_align_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drop,
  input  logic [4:0]  clip,
  input  logic        in_valid,
  input  logic [17:0] in_llr,
  output logic        out_valid,
  output logic [17:0] out_llr
);

  logic              keep;
  logic signed [6:0] limit;
  logic [17:0]       clipped;

  assign keep  = rst_n & in_valid & ~drop;
  assign limit = $signed({2'b00, clip});

  // Clip to the lane's magnitude
  for (genvar field = 0; field < 3; field++) begin : g_field
    logic signed [6:0] value;

    assign value = 7'($signed(in_llr[6*field +: 6]));

    assign clipped[6*field +: 6] = (value >  limit) ? limit[5:0]
                                 : (value < -limit) ? 6'(-limit)
                                 :                    value[5:0];
  end

  always_ff @(posedge clk) begin
    out_valid <= keep;
    out_llr   <= keep ? clipped : '0;
  end

endmodule
