// ===========================================================================
// fourstate_tb.sv
// Unknown-state check of the cluster from power-up
// ===========================================================================

`timescale 1ns/1ps

module fourstate_tb;

  // -------------------------------------------------------------------------
  // Vector layout
  // -------------------------------------------------------------------------

  localparam int LANES          = 8;
  localparam int DEPTH          = 8192;
  localparam int STIMULUS_BITS  = 164;
  localparam int EXPECTED_BITS  = 155;
  localparam int REPORT_LIMIT   = 10;

  localparam int LAST           = 163;
  localparam int RESET_N        = 162;
  localparam int VALID          = 161;
  localparam int CONFIGURATION  = 160;
  localparam int LLR_VALID      = 152;

  // Edges after the first low rst_n sample from which each group is known
  localparam int PORT_DELAY     = 1;
  localparam int LANE_IN_DELAY  = 1;
  localparam int LANE_RST_DELAY = 4;
  localparam int LANE_OUT_DELAY = 5;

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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out)
  );

  // -------------------------------------------------------------------------
  // Lane pins
  // -------------------------------------------------------------------------

  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] lane_in_valid;
  logic [LANES-1:0] lane_in_known;
  logic [LANES-1:0] lane_out_valid;
  logic [LANES-1:0] lane_out_known;

  for (genvar k = 0; k < LANES; k++) begin : g_probe
    assign lane_rst_n[k]     = dut.g_lane[k].u_lane.rst_n;
    assign lane_in_valid[k]  = dut.g_lane[k].u_lane.in_valid;
    assign lane_in_known[k]  = ^{dut.g_lane[k].u_lane.in_erase, dut.g_lane[k].u_lane.in_i,
                                 dut.g_lane[k].u_lane.in_q, dut.g_lane[k].u_lane.in_level} !== 1'bx;
    assign lane_out_valid[k] = dut.g_lane[k].u_lane.out_valid;
    assign lane_out_known[k] = ^dut.g_lane[k].u_lane.out_llr !== 1'bx;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  int control_errors;
  int data_errors;
  int mismatches;
  bit started_unknown;

  function automatic bit unknown(input logic [LANES-1:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic report(input int edge_index, input string text);
    if (control_errors + data_errors + mismatches <= REPORT_LIMIT)
      $display("edge %0d: %s", edge_index, text);
  endtask

  // Control pins must be known once reset has reached them, data only
  // where its valid is high. Port data is zero outside valid fields, so it
  // must be known in every cycle.
  task automatic check(input int edge_index, input int since_reset);
    if (since_reset >= PORT_DELAY) begin
      if (unknown(llr_valid)) begin
        control_errors++;
        report(edge_index, "llr_valid unknown");
      end
      if (^llr_data === 1'bx) begin
        data_errors++;
        report(edge_index, $sformatf("llr_data unknown, llr_valid %b", llr_valid));
      end
    end

    if (since_reset >= LANE_IN_DELAY && unknown(lane_in_valid)) begin
      control_errors++;
      report(edge_index, $sformatf("lane in_valid %b", lane_in_valid));
    end

    if (since_reset >= LANE_RST_DELAY && unknown(lane_rst_n)) begin
      control_errors++;
      report(edge_index, $sformatf("lane rst_n %b", lane_rst_n));
    end

    if (since_reset >= LANE_OUT_DELAY && unknown(lane_out_valid)) begin
      control_errors++;
      report(edge_index, $sformatf("lane out_valid %b", lane_out_valid));
    end

    if (since_reset >= LANE_IN_DELAY && (lane_in_valid & ~lane_in_known) != '0) begin
      data_errors++;
      report(edge_index, $sformatf("lane input data unknown on a step, lanes %b", lane_in_valid & ~lane_in_known));
    end

    if (since_reset >= LANE_OUT_DELAY && (lane_out_valid & ~lane_out_known) != '0) begin
      data_errors++;
      report(edge_index, $sformatf("lane out_llr unknown while valid, lanes %b", lane_out_valid & ~lane_out_known));
    end
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  string stimulus_path;
  string expected_path;
  int    lead;
  int    pulse;
  int    cycles;
  int    first;
  int    total;
  int    reset_edge;
  int    compared;

  initial begin
    clk             = 1'b0;
    rst_n           = 1'b1;
    sym_valid       = 1'b0;
    sym_cfg         = 1'b0;
    sym_i           = '0;
    sym_q           = '0;
    control_errors  = 0;
    data_errors     = 0;
    mismatches      = 0;
    started_unknown = 1'b0;
    compared        = 0;
    cycles          = 0;
    first           = -1;
    reset_edge      = -1;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)
        || !$value$plusargs("lead=%d", lead) || !$value$plusargs("pulse=%d", pulse)) begin
      $display("FOURSTATE FAIL: +stimulus, +expected, +lead and +pulse are required");
      $finish;
    end

    // vectors
    for (int index = 0; index < DEPTH; index++) begin
      stimulus[index] = '0;
      expected[index] = '0;
    end
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);
    for (int index = 0; index < DEPTH && cycles == 0; index++)
      if (stimulus[index][LAST] === 1'b1)
        cycles = index + 1;
    for (int index = 0; index < cycles && first < 0; index++)
      if (stimulus[index][RESET_N] === 1'b1)
        first = index;
    if (cycles == 0 || first <= 0) begin
      $display("FOURSTATE FAIL: no vectors, or vectors that do not start in reset, in %s", stimulus_path);
      $finish;
    end

    // Start from unknown registers, then apply the own reset and the
    // vectors from their first cycle out of reset. The port outputs must
    // then equal those that the model gives after the vectors' own reset.
    total = lead + pulse + cycles - first;
    for (int edge_index = 0; edge_index < total; edge_index++) begin
      int index;
      index = edge_index - lead - pulse + first;

      if (edge_index < lead) begin
        rst_n     = 1'b1;
        sym_valid = 1'b0;
      end else if (edge_index < lead + pulse) begin
        rst_n     = 1'b0;
        sym_valid = 1'b1;
      end else begin
        rst_n     = stimulus[index][RESET_N];
        sym_valid = stimulus[index][VALID];
        sym_cfg   = stimulus[index][CONFIGURATION];
        sym_i     = stimulus[index][159:80];
        sym_q     = stimulus[index][79:0];
      end
      if (reset_edge < 0 && rst_n == 1'b0)
        reset_edge = edge_index;

      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;

      // A simulator that clears its registers would make this test void
      if (edge_index == 0)
        started_unknown = llr_valid === 1'bx && unknown(lane_out_valid);

      if (reset_edge >= 0)
        check(edge_index, edge_index - reset_edge);

      if (edge_index >= lead + pulse) begin
        compared++;
        if (llr_valid !== expected[index][LLR_VALID] || llr_data !== expected[index][143:0]) begin
          mismatches++;
          report(edge_index, $sformatf("outputs differ from the model at vector %0d", index));
        end
      end
    end

    // verdict
    $display("fourstate lead %0d pulse %0d: %0d edges, %0d compared, %0d control errors, %0d data errors, %0d mismatches",
             lead, pulse, total, compared, control_errors, data_errors, mismatches);
    if (!started_unknown)
      $display("FOURSTATE FAIL: the registers did not start unknown");
    else if (control_errors + data_errors + mismatches > 0 || compared == 0)
      $display("FOURSTATE FAIL");
    else
      $display("FOURSTATE PASS");
    $finish;
  end

endmodule
