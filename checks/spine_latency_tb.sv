// ===========================================================================
// spine_latency_tb.sv
// Symbol beats through the spine to lane probes
// ===========================================================================

`timescale 1ns/1ps

module spine_latency_tb;

  localparam int LANES  = 8;
  localparam int PERIOD = 10;

  logic                clk;
  logic                rst_n;
  logic                sym_valid;
  logic                sym_cfg;
  logic [10*LANES-1:0] sym_i;
  logic [10*LANES-1:0] sym_q;
  logic                llr_valid;
  logic [18*LANES-1:0] llr_data;
  logic [3:0]          scan_out;

  // Beats in these cycles, idle in the others
  logic [11:0] beats = 12'b1000_1101_0111;

  siso_cluster dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sym_valid (sym_valid),
    .sym_cfg   (sym_cfg),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Ports logged at the falling edge
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (llr_valid === 1'b1)
      for (int lane = 0; lane < LANES; lane++)
        if (llr_data[18*lane +: 18] !== '0)
          $display("PORT llr %0d lane %0d llr %0d %0d %0d", $time, lane,
                   $signed(llr_data[18*lane +: 6]), $signed(llr_data[18*lane+6 +: 6]),
                   $signed(llr_data[18*lane+12 +: 6]));
  end

  // ---------------------------------------------------------------------------
  // Reset, then beats with a small distinct value on every lane
  // ---------------------------------------------------------------------------

  initial begin
    $display("PERIOD %0d", PERIOD);
    rst_n     = 1'b0;
    sym_valid = 1'b0;
    sym_cfg   = 1'b0;
    sym_i     = '0;
    sym_q     = '0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("PORT reset %0d value 1", $time);

    repeat (12) @(negedge clk);
    for (int cycle = 0; cycle < $bits(beats); cycle++) begin
      sym_valid = beats[cycle];
      for (int lane = 0; lane < LANES; lane++) begin
        sym_i[10*lane +: 10] = 10'(3 * cycle + lane + 1);
        sym_q[10*lane +: 10] = 10'(-(2 * cycle + lane + 2));
        if (beats[cycle])
          $display("PORT beat %0d lane %0d i %0d q %0d", $time, lane,
                   $signed(sym_i[10*lane +: 10]), $signed(sym_q[10*lane +: 10]));
      end
      @(negedge clk);
    end
    sym_valid = 1'b0;

    repeat (30) @(negedge clk);
    $display("DONE");
    $finish;
  end

endmodule
