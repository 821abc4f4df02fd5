// ===========================================================================
// scan_flush_tb.sv
// Scan shift through every chain of a netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 4;
  localparam int PERIOD = 10;

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int length     [CHAINS];
  int invert     [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];
  int pulse_seen [CHAINS];
  int cycles;
  real early_enable;

  // Functional inputs float: in shift every flop takes SI, whatever D holds.
  `SCAN_DUT dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift pattern
  // ---------------------------------------------------------------------------

  // 0011 repeated over the chain and 64 more bits, then a single 1 amid
  // zeros. Each chain runs the pattern one bit ahead of the chain before
  // and sends its 1 sixteen bits later, so that crossed chains differ.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < length[chain] + 64)
      return logic'(((cycle + chain) / 2) % 2);
    return logic'(cycle == pulse_cycle(chain));
  endfunction

  function automatic int pulse_cycle(int chain);
    return length[chain] + 80 + 16 * chain;
  endfunction

  function automatic int last_cycle(int chain);
    return pulse_cycle(chain) + length[chain] + 17;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  realtime half_period = PERIOD / 2.0;

  initial begin
    clk = 1'b0;
    forever #(half_period) clk = ~clk;
  end

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;

      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_flush_tb: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan_flush_tb: no inversion for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
      pulse_seen[chain] = -1;
      if (last_cycle(chain) > cycles)
        cycles = last_cycle(chain);
    end

    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;

    // Sampled before each rising edge, so bit c of the stream that entered
    // at edge c reaches the sample of cycle c + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic seen;

        seen = scan_out[chain] ^ logic'(invert[chain]);
        if (cycle >= length[chain] && cycle < last_cycle(chain)) begin
          expected = pattern(chain, cycle - length[chain]);
          if (seen !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end
        if (cycle >= 2 * length[chain] + 64 && seen === 1'b1 && pulse_seen[chain] < 0)
          pulse_seen[chain] = cycle - pulse_cycle(chain);
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // Bad input for the enable check: scan_en falls just after an edge,
    // and the clock then runs at a period of early_enable ns
    if ($value$plusargs("early_enable=%f", early_enable)) begin
      @(posedge clk);
      #1 scan_en = 1'b0;
      half_period = early_enable / 2.0;
      @(posedge clk);
      @(posedge clk);
      half_period = PERIOD / 2.0;
      @(posedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d length %0d invert %0d mismatches %0d first %0d pulse_delay %0d",
               chain, length[chain], invert[chain], mismatches[chain], first_bad[chain], pulse_seen[chain]);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Scan enable timing
  // ---------------------------------------------------------------------------

  // The flow constraints give paths from scan_en and test_mode ten
  // functional cycles (10 ns), so the rising edges on both sides of each
  // change must be 10 ns or more apart, that is the clock runs at the
  // shift period or slower, or is stopped, while they change. The values
  // set before the first edge are the power-up state and are not judged.
  localparam realtime ENABLE_PERIOD = 10.0;

  int      rising_edges       = 0;
  int      control_changes    = 0;
  int      control_violations = 0;
  bit      change_pending     = 1'b0;
  realtime last_rise;
  realtime rise_before_change;
  realtime last_change;
  string   change_name;
  logic    scan_en_before;
  logic    test_mode_before;

  always @(posedge clk) begin
    if (change_pending && $realtime - rise_before_change < ENABLE_PERIOD) begin
      control_violations++;
      $display("SCAN_ENABLE violation: %s at %0.3f ns, between rising edges at %0.3f and %0.3f ns, %0.3f ns apart",
               change_name, last_change, rise_before_change, $realtime, $realtime - rise_before_change);
    end
    change_pending = 1'b0;
    rising_edges++;
    last_rise = $realtime;
  end

  always @(scan_en or test_mode) begin
    if (rising_edges > 0) begin
      change_name = "";
      if (scan_en !== scan_en_before)
        change_name = $sformatf("scan_en %b to %b", scan_en_before, scan_en);
      if (scan_en !== scan_en_before && test_mode !== test_mode_before)
        change_name = {change_name, " and "};
      if (test_mode !== test_mode_before)
        change_name = {change_name, $sformatf("test_mode %b to %b", test_mode_before, test_mode)};
      control_changes++;
      change_pending     = 1'b1;
      rise_before_change = last_rise;
      last_change        = $realtime;
    end
    scan_en_before   = scan_en;
    test_mode_before = test_mode;
  end

  final
    $display("SCAN_ENABLE changes %0d violations %0d", control_changes, control_violations);

endmodule
