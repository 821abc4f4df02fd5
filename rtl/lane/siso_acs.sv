// ===========================================================================
// siso_acs.sv
// Eight-state add-compare-select recursion
// ===========================================================================

module siso_acs #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] start_metrics,
  input  logic [19:0] subset_metrics,
  input  logic [23:0] subset_deltas,
  output logic [63:0] entry_metrics,
  output logic [63:0] metrics
);

  // -------------------------------------------------------------------------
  // Trellis connections
  // -------------------------------------------------------------------------

  // Source b of state s: its successor with x1 = b going backward, or its
  // predecessor with r3 = b going forward.
  function automatic int source_state(input int s, input int b);
    int r1;
    int r2;
    int r3;
    r1 = s & 1;
    r2 = (s >> 1) & 1;
    r3 = (s >> 2) & 1;
    if (BACKWARD)
      return 4 * r1 + 2 * (r3 ^ b) + (r2 ^ r1);
    else
      return 4 * b + 2 * (r1 ^ r3) + r3;
  endfunction

  function automatic int source_subset(input int s, input int b);
    int r1;
    int r2;
    int r3;
    r1 = s & 1;
    r2 = (s >> 1) & 1;
    r3 = (s >> 2) & 1;
    if (BACKWARD)
      return 2 * b + r1;
    else
      return 2 * (r2 ^ b) + r3;
  endfunction

  // -------------------------------------------------------------------------
  // Pass start select
  // -------------------------------------------------------------------------

  assign entry_metrics = start ? start_metrics : metrics;

  // -------------------------------------------------------------------------
  // Add, compare, select
  // -------------------------------------------------------------------------

  logic [63:0] update;

  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam int SOURCE0 = source_state(s, 0);
    localparam int SOURCE1 = source_state(s, 1);
    localparam int SUBSET0 = source_subset(s, 0);
    localparam int SUBSET1 = source_subset(s, 1);

    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] first_sum;
    logic [7:0] second_sum;
    logic [7:0] delta;
    logic [7:0] difference;

    assign first      = entry_metrics[8*SOURCE0 +: 8];
    assign second     = entry_metrics[8*SOURCE1 +: 8];
    assign first_sum  = first + {3'b000, subset_metrics[5*SUBSET0 +: 5]};
    assign second_sum = second + {3'b000, subset_metrics[5*SUBSET1 +: 5]};
    assign delta      = {{2{subset_deltas[6*SUBSET0+5]}}, subset_deltas[6*SUBSET0 +: 6]};

    // The sign of first - second + delta - 1 is set when the first sum is
    // smaller or equal, so the tie goes to the first candidate.
    assign difference = first + ~second + delta;

    assign update[8*s +: 8] = difference[7] ? first_sum : second_sum;
  end

  // -------------------------------------------------------------------------
  // Metric register
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      metrics <= '0;
    else
      metrics <= update;
  end

endmodule
