// ===========================================================================
// siso_cluster.sv
// Finke-SISO demapper cluster top level
// ===========================================================================

module siso_cluster #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sym_valid,
  input  logic                sym_cfg,
  input  logic [10*LANES-1:0] sym_i,
  input  logic [10*LANES-1:0] sym_q,
  output logic                llr_valid,
  output logic [18*LANES-1:0] llr_data,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  localparam int STATION_WIDTH = 29;

  // ---------------------------------------------------------------------------
  // South input register
  // ---------------------------------------------------------------------------

  logic                south_rst_n;
  logic                beat_valid;
  logic                beat_cfg;
  logic [10*LANES-1:0] beat_i;
  logic [10*LANES-1:0] beat_q;
  logic                symbol_beat;

  always_ff @(posedge clk) begin
    south_rst_n <= rst_n;
    beat_valid  <= sym_valid & rst_n;
    beat_cfg    <= sym_cfg;
    beat_i      <= sym_i;
    beat_q      <= sym_q;
  end

  assign symbol_beat = beat_valid & ~beat_cfg;

  // ---------------------------------------------------------------------------
  // Configuration and reset drop window
  // ---------------------------------------------------------------------------

  logic [8*LANES-1:0] scale;
  logic [5*LANES-1:0] clip;
  logic [LANES-1:0]   enable;
  logic               drop;

  siso_cfg_parser #(
    .LANES      (LANES)
  ) u_cfg_parser (
    .clk        (clk),
    .rst_n      (south_rst_n),
    .beat_valid (beat_valid),
    .beat_cfg   (beat_cfg),
    .beat_i     (beat_i),
    .beat_q     (beat_q),
    .scale      (scale),
    .clip       (clip),
    .enable     (enable)
  );

  siso_drop_window u_drop_window (
    .clk        (clk),
    .rst_n      (south_rst_n),
    .drop       (drop)
  );

  // ---------------------------------------------------------------------------
  // Lanes with their inbound and outbound stations
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]    aligned_valid;
  logic [18*LANES-1:0] aligned_llr;
  logic [3:0]          scan_chain [LANES+1];

  assign scan_chain[0] = scan_in;

  for (genvar k = 0; k < LANES; k++) begin : g_lane

    logic                     scaled_valid;
    logic                     scaled_erase;
    logic [9:0]               scaled_i;
    logic [9:0]               scaled_q;
    logic [6:0]               scaled_level;
    logic                     scaled_rst_n;
    logic                     pair_in_valid;
    logic [STATION_WIDTH-1:0] pair_in_data;
    logic                     lane_in_valid;
    logic [STATION_WIDTH-1:0] lane_in_data;
    logic                     lane_out_valid;
    logic [23:0]              lane_out_llr;
    logic                     clipped_valid;
    logic [17:0]              clipped_llr;
    logic                     pair_out_valid;
    logic [17:0]              pair_out_llr;

    // Scaling in the south strip
    siso_scaler u_scaler (
      .clk       (clk),
      .rst_n     (south_rst_n),
      .in_step   (symbol_beat),
      .in_i      (beat_i[10*k +: 10]),
      .in_q      (beat_q[10*k +: 10]),
      .scale     (scale[8*k +: 8]),
      .enable    (enable[k]),
      .out_valid (scaled_valid),
      .out_erase (scaled_erase),
      .out_i     (scaled_i),
      .out_q     (scaled_q),
      .out_level (scaled_level),
      .out_rst_n (scaled_rst_n)
    );

    // Inbound pair and lane stations
    // The lane reset rides in the station data so that it keeps the symbol latency.
    siso_station #(
      .WIDTH     (STATION_WIDTH)
    ) u_pair_in (
      .clk       (clk),
      .rst_n     (south_rst_n),
      .in_valid  (scaled_valid),
      .in_data   ({scaled_rst_n, scaled_erase, scaled_level, scaled_q, scaled_i}),
      .out_valid (pair_in_valid),
      .out_data  (pair_in_data)
    );

    siso_station #(
      .WIDTH     (STATION_WIDTH)
    ) u_lane_in (
      .clk       (clk),
      .rst_n     (south_rst_n),
      .in_valid  (pair_in_valid),
      .in_data   (pair_in_data),
      .out_valid (lane_in_valid),
      .out_data  (lane_in_data)
    );

    // Lane partition
    siso_lane u_lane (
      .clk       (clk),
      .rst_n     (lane_in_data[28]),
      .in_valid  (lane_in_valid),
      .in_erase  (lane_in_data[27]),
      .in_i      (lane_in_data[9:0]),
      .in_q      (lane_in_data[19:10]),
      .in_level  (lane_in_data[26:20]),
      .out_valid (lane_out_valid),
      .out_llr   (lane_out_llr),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_chain[k]),
      .scan_out  (scan_chain[k+1])
    );

    // Outbound clip and pair stations
    siso_clip_station u_clip_station (
      .clk       (clk),
      .rst_n     (south_rst_n),
      .in_valid  (lane_out_valid),
      .in_llr    (lane_out_llr),
      .out_valid (clipped_valid),
      .out_llr   (clipped_llr)
    );

    siso_station #(
      .WIDTH     (18)
    ) u_pair_out (
      .clk       (clk),
      .rst_n     (south_rst_n),
      .in_valid  (clipped_valid),
      .in_data   (clipped_llr),
      .out_valid (pair_out_valid),
      .out_data  (pair_out_llr)
    );

    // Alignment in the south strip
    siso_align_stage u_align (
      .clk       (clk),
      .rst_n     (south_rst_n),
      .drop      (drop),
      .clip      (clip[5*k +: 5]),
      .in_valid  (pair_out_valid),
      .in_llr    (pair_out_llr),
      .out_valid (aligned_valid[k]),
      .out_llr   (aligned_llr[18*k +: 18])
    );

  end

  // ---------------------------------------------------------------------------
  // South output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!south_rst_n) begin
      llr_valid <= 1'b0;
      llr_data  <= '0;
    end else begin
      llr_valid <= |aligned_valid;
      llr_data  <= aligned_llr;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

endmodule
