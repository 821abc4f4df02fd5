// ===========================================================================
// spine_lane_probe.sv
// Lane stand-in that logs its pins and echoes LLRs
// ===========================================================================

`timescale 1ns/1ps

module siso_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_erase,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic [6:0]  in_level,
  output logic        out_valid,
  output logic [23:0] out_llr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic [7:0] sum;
  logic       last_rst_n;

  assign sum      = in_i[7:0] + in_q[7:0];
  assign scan_out = scan_in;

  // Echo through one register, as the lane's outputs leave one
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_llr   <= in_valid ? {sum, in_q[7:0], in_i[7:0]} : '0;
  end

  // Pins logged at the falling edge
  initial last_rst_n = 1'bx;

  always @(negedge clk) begin
    if (in_valid === 1'b1)
      $display("PROBE %m in %0d i %0d q %0d level %0d erase %b",
               $time, $signed(in_i), $signed(in_q), in_level, in_erase);
    if (out_valid === 1'b1)
      $display("PROBE %m out %0d llr %0d %0d %0d",
               $time, $signed(out_llr[7:0]), $signed(out_llr[15:8]), $signed(out_llr[23:16]));
    if (rst_n !== last_rst_n)
      $display("PROBE %m reset %0d value %b", $time, rst_n);
    last_rst_n = rst_n;
  end

endmodule
