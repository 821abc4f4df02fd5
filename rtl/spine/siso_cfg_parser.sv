// ===========================================================================
// siso_cfg_parser.sv
// Configuration packet parser and per-lane registers
// ===========================================================================

module siso_cfg_parser #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                beat_valid,
  input  logic                beat_cfg,
  input  logic [10*LANES-1:0] beat_i,
  input  logic [10*LANES-1:0] beat_q,
  output logic [8*LANES-1:0]  scale,
  output logic [5*LANES-1:0]  clip,
  output logic [LANES-1:0]    enable
);

  localparam logic [7:0] SCALE_UNITY = 8'd128;
  localparam logic [4:0] CLIP_FULL   = 5'd31;

  logic             expect_data;
  logic [LANES-1:0] mask;
  logic             header_ok;
  logic [LANES-1:0] reserved_set;
  logic             reserved_clear;
  logic             config_beat;
  logic             symbol_beat;
  logic             packet_done;

  assign config_beat = beat_valid & beat_cfg;
  assign symbol_beat = beat_valid & ~beat_cfg;

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------

  // Mask bits of missing lanes are ignored, every other bit must be zero
  assign header_ok = (beat_i[9:8] == 2'b10) && (beat_i[10*LANES-1:10] == '0) && (beat_q == '0);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_reserved
    assign reserved_set[lane] = (beat_i[10*lane+8 +: 2] != 2'b00) || (beat_q[10*lane+5 +: 4] != 4'b0000);
  end

  assign reserved_clear = ~|reserved_set;

  assign packet_done = config_beat & expect_data & reserved_clear;

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  // A configuration beat that ends a packet, good or not, is never a header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
    end else if (config_beat) begin
      expect_data <= ~expect_data & header_ok;
    end else if (symbol_beat) begin
      expect_data <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_beat & ~expect_data & header_ok) begin
      mask <= beat_i[LANES-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Per-lane registers
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        scale[8*lane +: 8] <= SCALE_UNITY;
        clip[5*lane +: 5]  <= CLIP_FULL;
        enable[lane]       <= 1'b1;
      end else if (packet_done & mask[lane]) begin
        scale[8*lane +: 8] <= beat_i[10*lane +: 8];
        clip[5*lane +: 5]  <= beat_q[10*lane +: 5];
        enable[lane]       <= beat_q[10*lane+9];
      end
    end
  end

endmodule
