// ===========================================================================
// siso_check_arm.sv
// Arms the lane's assertions after a reset
// ===========================================================================

module siso_check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // Reset loads a 32-bit code that arms the assertions. Gate-level runs
  // start from random or all-ones states, which this code does not match
  // by chance, so no assertion fires before a reset has acted. Only the
  // assertions read it, so synthesis removes it.
  localparam logic [31:0] ARMED_CODE = 32'hA5C3_5A3C;

  logic [31:0] code;

  always_ff @(posedge clk) begin
    if (!rst_n)
      code <= ARMED_CODE;
  end

  assign armed = code == ARMED_CODE;

endmodule
