// ===========================================================================
// siso_lane.sv
// Lane partition of the demapper cluster
// ===========================================================================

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

  // -------------------------------------------------------------------------
  // Pin registers
  // -------------------------------------------------------------------------

  logic       in_valid_q;
  logic       rst_q;
  logic       in_erase_q;
  logic [9:0] in_i_q;
  logic [9:0] in_q_q;
  logic [6:0] in_level_q;

  always_ff @(posedge clk) begin
    in_valid_q <= in_valid & rst_n;
    rst_q      <= rst_n;
    in_erase_q <= in_erase;
    in_i_q     <= in_i;
    in_q_q     <= in_q;
    in_level_q <= in_level;
  end

  // -------------------------------------------------------------------------
  // Core clock gates
  // -------------------------------------------------------------------------

  // Every core gate opens on a step and stays open while the core is in
  // reset, so the synchronous reset is loaded without a step.
  logic core_enable;
  logic test_enable;

  assign core_enable = in_valid_q | ~rst_q;
  assign test_enable = test_mode | scan_en;

  logic control_clk;
  logic symbol_clk;
  logic forward_bmu_clk;
  logic backward_bmu_clk;
  logic warmup_bmu_clk;
  logic forward_acs_clk;
  logic backward_acs_clk;
  logic warmup_acs_clk;
  logic metric_clk;
  logic llr_clk;

  siso_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  siso_clock_gate u_gate_symbol (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (test_enable),
    .gated_clk   (symbol_clk)
  );

  siso_clock_gate u_gate_forward_bmu (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (test_enable),
    .gated_clk   (forward_bmu_clk)
  );

  siso_clock_gate u_gate_backward_bmu (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (test_enable),
    .gated_clk   (backward_bmu_clk)
  );

  siso_clock_gate u_gate_warmup_bmu (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (test_enable),
    .gated_clk   (warmup_bmu_clk)
  );

  siso_clock_gate u_gate_forward_acs (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (test_enable),
    .gated_clk   (forward_acs_clk)
  );

  siso_clock_gate u_gate_backward_acs (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (test_enable),
    .gated_clk   (backward_acs_clk)
  );

  siso_clock_gate u_gate_warmup_acs (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (test_enable),
    .gated_clk   (warmup_acs_clk)
  );

  siso_clock_gate u_gate_metric (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (test_enable),
    .gated_clk   (metric_clk)
  );

  siso_clock_gate u_gate_llr (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (test_enable),
    .gated_clk   (llr_clk)
  );

  // -------------------------------------------------------------------------
  // Window control
  // -------------------------------------------------------------------------

  logic [23:0] bank_address;
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [1:0]  forward_bank;
  logic [1:0]  backward_bank;
  logic [1:0]  warmup_bank;
  logic        warmup_bypass;
  logic        forward_live;
  logic        backward_live;
  logic        warmup_live;
  logic        pass_start;
  logic        metric_write_bank;
  logic [5:0]  metric_write_address;
  logic        metric_read_bank;
  logic [5:0]  metric_read_address;

  siso_window_ctrl u_window_ctrl (
    .clk                  (control_clk),
    .rst_n                (rst_q),
    .bank_address         (bank_address),
    .bank_enable          (bank_enable),
    .bank_write           (bank_write),
    .forward_bank         (forward_bank),
    .backward_bank        (backward_bank),
    .warmup_bank          (warmup_bank),
    .warmup_bypass        (warmup_bypass),
    .forward_live         (forward_live),
    .backward_live        (backward_live),
    .warmup_live          (warmup_live),
    .pass_start           (pass_start),
    .metric_write_bank    (metric_write_bank),
    .metric_write_address (metric_write_address),
    .metric_read_bank     (metric_read_bank),
    .metric_read_address  (metric_read_address)
  );

  // -------------------------------------------------------------------------
  // Symbol store
  // -------------------------------------------------------------------------

  logic [27:0] forward_word;
  logic [27:0] backward_word;
  logic [27:0] warmup_word;

  siso_symbol_store u_symbol_store (
    .clk           (symbol_clk),
    .rst_n         (rst_q),
    .write_word    ({in_level_q, ~in_erase_q, in_q_q, in_i_q}),
    .bank_address  (bank_address),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .forward_bank  (forward_bank),
    .backward_bank (backward_bank),
    .warmup_bank   (warmup_bank),
    .warmup_bypass (warmup_bypass),
    .forward_live  (forward_live),
    .backward_live (backward_live),
    .warmup_live   (warmup_live),
    .forward_word  (forward_word),
    .backward_word (backward_word),
    .warmup_word   (warmup_word)
  );

  // -------------------------------------------------------------------------
  // Branch metrics
  // -------------------------------------------------------------------------

  logic        forward_valid;
  logic [79:0] forward_points;
  logic [19:0] forward_subsets;
  logic [23:0] forward_deltas;
  logic [19:0] backward_subsets;
  logic [23:0] backward_deltas;
  logic [19:0] warmup_subsets;
  logic [23:0] warmup_deltas;

  siso_bmu u_forward_bmu (
    .clk           (forward_bmu_clk),
    .rst_n         (rst_q),
    .word          (forward_word),
    .valid         (forward_valid),
    .points        (forward_points),
    .subsets       (forward_subsets),
    .subset_deltas (forward_deltas)
  );

  siso_bmu u_backward_bmu (
    .clk           (backward_bmu_clk),
    .rst_n         (rst_q),
    .word          (backward_word),
    .valid         (),
    .points        (),
    .subsets       (backward_subsets),
    .subset_deltas (backward_deltas)
  );

  siso_bmu u_warmup_bmu (
    .clk           (warmup_bmu_clk),
    .rst_n         (rst_q),
    .word          (warmup_word),
    .valid         (),
    .points        (),
    .subsets       (warmup_subsets),
    .subset_deltas (warmup_deltas)
  );

  // -------------------------------------------------------------------------
  // Recursions
  // -------------------------------------------------------------------------

  logic [63:0] alpha;
  logic [63:0] beta_entry;
  logic [63:0] warmup_metrics;

  siso_acs #(.BACKWARD(1'b0)) u_forward_acs (
    .clk            (forward_acs_clk),
    .rst_n          (rst_q),
    .start          (1'b0),
    .start_metrics  (64'd0),
    .subset_metrics (forward_subsets),
    .subset_deltas  (forward_deltas),
    .entry_metrics  (),
    .metrics        (alpha)
  );

  siso_acs #(.BACKWARD(1'b1)) u_warmup_acs (
    .clk            (warmup_acs_clk),
    .rst_n          (rst_q),
    .start          (pass_start),
    .start_metrics  (64'd0),
    .subset_metrics (warmup_subsets),
    .subset_deltas  (warmup_deltas),
    .entry_metrics  (),
    .metrics        (warmup_metrics)
  );

  siso_acs #(.BACKWARD(1'b1)) u_backward_acs (
    .clk            (backward_acs_clk),
    .rst_n          (rst_q),
    .start          (pass_start),
    .start_metrics  (warmup_metrics),
    .subset_metrics (backward_subsets),
    .subset_deltas  (backward_deltas),
    .entry_metrics  (beta_entry),
    .metrics        ()
  );

  // -------------------------------------------------------------------------
  // Metric store
  // -------------------------------------------------------------------------

  logic [63:0] beta;

  siso_metric_store u_metric_store (
    .clk           (metric_clk),
    .rst_n         (rst_q),
    .check_enable  (forward_live),
    .write_bank    (metric_write_bank),
    .write_address (metric_write_address),
    .write_data    (beta_entry),
    .read_bank     (metric_read_bank),
    .read_address  (metric_read_address),
    .read_data     (beta)
  );

  // -------------------------------------------------------------------------
  // LLR unit
  // -------------------------------------------------------------------------

  logic        core_valid;
  logic [23:0] core_llr;

  siso_llr u_llr (
    .clk       (llr_clk),
    .rst_n     (rst_q),
    .valid     (forward_valid),
    .alpha     (alpha),
    .points    (forward_points),
    .beta      (beta),
    .llr_valid (core_valid),
    .llrs      (core_llr)
  );

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------

  logic stepped;
  logic output_live;

  assign output_live = rst_n & rst_q & stepped & core_valid;

  always_ff @(posedge clk) begin
    stepped   <= in_valid_q;
    out_valid <= output_live;
    out_llr   <= output_live ? core_llr : 24'd0;
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'b0000;

endmodule
