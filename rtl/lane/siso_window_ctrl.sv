// ===========================================================================
// siso_window_ctrl.sv
// Window counters and store access schedule
// ===========================================================================

module siso_window_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // symbol store banks
  output logic [23:0] bank_address,
  output logic [3:0]  bank_enable,
  output logic [3:0]  bank_write,

  // symbol store reads of this step
  output logic [1:0]  forward_bank,
  output logic [1:0]  backward_bank,
  output logic [1:0]  warmup_bank,
  output logic        warmup_bypass,
  output logic        forward_live,
  output logic        backward_live,
  output logic        warmup_live,

  // recursions and metric store
  output logic        pass_start,
  output logic        metric_write_bank,
  output logic [5:0]  metric_write_address,
  output logic        metric_read_bank,
  output logic [5:0]  metric_read_address
);

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  localparam logic [2:0] FILL_FULL = 3'd4;

  logic [5:0] slot;
  logic [1:0] period;
  logic [2:0] fill;
  logic [5:0] write_slot;
  logic [1:0] write_period;
  logic [5:0] pass_slot;
  logic       pass_bank;

  // The write position trails the step by one symbol, and the pass position
  // of the recursions by five, so both start one window back after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot         <= 6'd0;
      period       <= 2'd0;
      fill         <= 3'd0;
      write_slot   <= 6'd63;
      write_period <= 2'd3;
      pass_slot    <= 6'd59;
      pass_bank    <= 1'b1;
      pass_start   <= 1'b0;
    end else begin
      slot         <= slot + 6'd1;
      write_slot   <= slot;
      write_period <= period;
      pass_slot    <= pass_slot + 6'd1;
      pass_start   <= pass_slot == 6'd63;

      if (slot == 6'd63) begin
        period <= period + 2'd1;
        if (fill != FILL_FULL)
          fill <= fill + 3'd1;
      end

      if (pass_slot == 6'd63)
        pass_bank <= ~pass_bank;
    end
  end

  // -------------------------------------------------------------------------
  // Live windows
  // -------------------------------------------------------------------------

  logic write_live;

  assign warmup_live   = fill != 3'd0;
  assign backward_live = fill >= 3'd3;
  assign forward_live  = fill == FILL_FULL;
  assign write_live    = warmup_live | (slot != 6'd0);
  assign warmup_bypass = slot == 6'd0;

  // -------------------------------------------------------------------------
  // Bank and address of each access
  // -------------------------------------------------------------------------

  logic       backward_high;
  logic       warmup_high;
  logic [1:0] write_bank;
  logic [5:0] write_address;
  logic [5:0] forward_address;
  logic [5:0] backward_address;
  logic [5:0] warmup_address;

  // Bit 1 of the window number of W(p-3) and W(p-1)
  assign backward_high = period[1] ^ period[0];
  assign warmup_high   = ~backward_high;

  assign forward_bank     = {period[0], slot[0] ^ period[1]};
  assign forward_address  = {period[1], slot[5:1]};
  assign backward_bank    = {~period[0], ~slot[0] ^ backward_high};
  assign backward_address = {backward_high, ~slot[5:1]};
  assign warmup_bank      = {~period[0], ~slot[0] ^ warmup_high};
  assign warmup_address   = {warmup_high, ~slot[5:1]};
  assign write_bank       = {write_period[0], write_slot[0] ^ write_period[1]};
  assign write_address    = {write_period[1], write_slot[5:1]};

  // -------------------------------------------------------------------------
  // Bank controls
  // -------------------------------------------------------------------------

  logic [3:0] write_hit;
  logic [3:0] forward_hit;
  logic [3:0] backward_hit;
  logic [3:0] warmup_hit;
  logic       checks_armed;

  siso_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign write_hit[bank]    = rst_n & write_live & (write_bank == bank);
    assign forward_hit[bank]  = rst_n & forward_live & (forward_bank == bank);
    assign backward_hit[bank] = rst_n & backward_live & (backward_bank == bank);
    assign warmup_hit[bank]   = rst_n & warmup_live & ~warmup_bypass & (warmup_bank == bank);

    assign bank_enable[bank] = write_hit[bank] | forward_hit[bank] | backward_hit[bank] | warmup_hit[bank];
    assign bank_write[bank]  = write_hit[bank];

    assign bank_address[6*bank +: 6] = ({6{write_hit[bank]}} & write_address)
                                     | ({6{forward_hit[bank]}} & forward_address)
                                     | ({6{backward_hit[bank]}} & backward_address)
                                     | ({6{warmup_hit[bank]}} & warmup_address);

    logic [2:0] access_count;

    assign access_count = 3'(write_hit[bank]) + 3'(forward_hit[bank]) + 3'(backward_hit[bank]) + 3'(warmup_hit[bank]);

    always_ff @(posedge clk) begin
      if (rst_n && checks_armed)
        one_access : assert (access_count <= 3'd1);
    end
  end

  // -------------------------------------------------------------------------
  // Metric store addresses
  // -------------------------------------------------------------------------

  assign metric_write_bank    = pass_bank;
  assign metric_write_address = ~pass_slot;
  assign metric_read_bank     = ~pass_bank;
  assign metric_read_address  = pass_slot;

endmodule
