// ===========================================================================
// siso_drop_window.sv
// Output drop window after a reset
// ===========================================================================

module siso_drop_window (
  input  logic clk,
  input  logic rst_n,
  output logic drop
);

  logic [2:0] remaining;

  // The reset itself clears the alignment stage at the first edge after
  // rst_n is sampled low, so the count covers the six edges after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 3'd6;
    end else if (remaining != 3'd0) begin
      remaining <= remaining - 3'd1;
    end
  end

  assign drop = remaining != 3'd0;

endmodule
