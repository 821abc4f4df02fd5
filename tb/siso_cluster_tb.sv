// ===========================================================================
// siso_cluster_tb.sv
// Self-checking cluster testbench on model vectors
// ===========================================================================

`timescale 1ns/1ps

module siso_cluster_tb;

  // -------------------------------------------------------------------------
  // Vector layout
  // -------------------------------------------------------------------------

  localparam int LANES          = 8;
  localparam int DEPTH          = 8192;
  localparam int STIMULUS_BITS  = 164;
  localparam int EXPECTED_BITS  = 155;
  localparam int FIELD_BITS     = 6;
  localparam int REPORT_LIMIT   = 20;
  localparam int WATCHDOG_SLACK = 1000;

  localparam int LAST           = 163;
  localparam int RESET_N        = 162;
  localparam int VALID          = 161;
  localparam int CONFIGURATION  = 160;

  localparam int MEASURE        = 154;
  localparam int JUDGED         = 153;
  localparam int LLR_VALID      = 152;
  localparam int LANE_VALID     = 144;

  logic [STIMULUS_BITS-1:0] stimulus [DEPTH];
  logic [EXPECTED_BITS-1:0] expected [DEPTH];

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         sym_valid;
  logic         sym_cfg;
  logic [79:0]  sym_i;
  logic [79:0]  sym_q;
  logic         llr_valid;
  logic [143:0] llr_data;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  siso_cluster dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sym_valid (sym_valid),
    .sym_cfg   (sym_cfg),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clock
  // -------------------------------------------------------------------------

  real period_ns = 1.0;
  bit  clock_running = 1'b0;

  initial begin
    clk = 1'b0;
    wait (clock_running);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // -------------------------------------------------------------------------
  // Helpers
  // -------------------------------------------------------------------------

  int errors;

  task automatic drive(input int cycle);
    rst_n     = stimulus[cycle][RESET_N];
    sym_valid = stimulus[cycle][VALID];
    sym_cfg   = stimulus[cycle][CONFIGURATION];
    sym_i     = stimulus[cycle][159:80];
    sym_q     = stimulus[cycle][79:0];
  endtask

  task automatic mismatch(input int cycle, input string lane, input string field, input logic [31:0] want,
                          input logic [31:0] got);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH cycle %0d lane %s %s expected %0d got %0d", cycle, lane, field, $signed(want), $signed(got));
  endtask

  function automatic logic [31:0] field_value(input logic [FIELD_BITS-1:0] field);
    return {{(32-FIELD_BITS){field[FIELD_BITS-1]}}, field};
  endfunction

  task automatic judge(input int cycle);
    logic [EXPECTED_BITS-1:0] want;
    logic [FIELD_BITS-1:0]    want_field;
    logic [FIELD_BITS-1:0]    got_field;
    want = expected[cycle];

    if (!want[JUDGED])
      return;

    if (llr_valid !== want[LLR_VALID])
      mismatch(cycle, "-", "llr_valid", 32'(want[LLR_VALID]), 32'(llr_valid));

    for (int lane = 0; lane < LANES; lane++)
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        want_field = want[18*lane + 6*bit_index +: FIELD_BITS];
        got_field  = llr_data[18*lane + 6*bit_index +: FIELD_BITS];
        if (got_field !== want_field)
          mismatch(cycle, $sformatf("%0d", lane), $sformatf("x%0d", bit_index + 1),
                   field_value(want_field), field_value(got_field));
      end
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  string test_name;
  string folder;
  int    cycles;
  int    measured_cycles;
  int    measured_beats;
  int    judged_cycles;
  real   watchdog_ns;

  initial begin
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    rst_n           = 1'b0;
    sym_valid       = 1'b0;
    sym_cfg         = 1'b0;
    sym_i           = '0;
    sym_q           = '0;
    errors          = 0;
    cycles          = 0;
    measured_cycles = 0;
    measured_beats  = 0;
    judged_cycles   = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $fatal(1, "no test selected");
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;

    // vectors
    for (int index = 0; index < DEPTH; index++) begin
      stimulus[index] = '0;
      expected[index] = '0;
    end
    folder = {"tests/cases/", test_name};
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    for (int index = 0; index < DEPTH && cycles == 0; index++)
      if (stimulus[index][LAST])
        cycles = index + 1;
    if (cycles == 0) begin
      $display("BENCH FAIL: no vectors read from %s", folder);
      $fatal(1, "no vectors");
    end
    if (stimulus[0][RESET_N] !== 1'b0 || expected[cycles-1][JUDGED] !== 1'b1) begin
      $display("BENCH FAIL: vectors of %s do not start in reset or end judged", folder);
      $fatal(1, "bad vectors");
    end

    // watchdog
    watchdog_ns = (cycles + WATCHDOG_SLACK) * period_ns;
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog after %0d cycles", cycles + WATCHDOG_SLACK);
        $fatal(1, "watchdog");
      end
    join_none

    // drive at the falling edge and judge the outputs of the rising edge before it
    drive(0);
    clock_running = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      judge(cycle);
      if (expected[cycle][JUDGED])
        judged_cycles++;
      if (expected[cycle][MEASURE]) begin
        measured_cycles++;
        for (int lane = 0; lane < LANES; lane++)
          if (llr_valid === 1'b1 && expected[cycle][LANE_VALID + lane])
            measured_beats++;
      end
      if (cycle + 1 < cycles)
        drive(cycle + 1);
    end

    // verdict
    $display("run %s: %0d cycles, %0d judged, %0d mismatches", test_name, cycles, judged_cycles, errors);
    if (measured_cycles > 0)
      $display("FIGURE lane_symbols_per_cycle %0.4f", real'(measured_beats) / real'(LANES * measured_cycles));
    if (errors > 0) begin
      $display("BENCH FAIL: %0d mismatches in %s", errors, test_name);
      $error("mismatches against the model");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

  // -------------------------------------------------------------------------
  // Test controls
  // -------------------------------------------------------------------------

  // The flow constraints time paths from scan_en and test_mode as
  // multicycle paths, which holds only while both stay static in mission
  // mode. From the first edge that samples rst_n high on, any change
  // counts as a mismatch.
  bit   mission_mode = 1'b0;
  int   rising_edges = 0;
  logic scan_en_before;
  logic test_mode_before;

  always @(posedge clk) begin
    if (mission_mode) begin
      if (scan_en !== scan_en_before)
        mismatch(rising_edges, "-", "scan_en", 32'(scan_en_before), 32'(scan_en));
      if (test_mode !== test_mode_before)
        mismatch(rising_edges, "-", "test_mode", 32'(test_mode_before), 32'(test_mode));
    end
    if (rst_n === 1'b1)
      mission_mode = 1'b1;
    scan_en_before   = scan_en;
    test_mode_before = test_mode;
    rising_edges++;
  end

endmodule
