// ===========================================================================
// icg_behavioural.sv
// Kit clock gate model owned by the four-state test
// ===========================================================================

// The kit ships no Verilog model of this cell, so the four-state test keeps
// its own. An unknown enable latched while the clock is low gives an unknown
// gated clock, which is what the test must see.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
