// ===========================================================================
// siso_metric_store.sv
// Ping-pong backward metric store
// ===========================================================================

module siso_metric_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_enable,

  input  logic        write_bank,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read_bank,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------

  wire  [1:0][63:0] bank_data;
  logic [1:0]       write_enable;
  logic [1:0]       read_enable;

  assign write_enable = {rst_n & write_bank, rst_n & ~write_bank};
  assign read_enable  = {rst_n & read_bank, rst_n & ~read_bank};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    fakeregfile_64x64 u_bank (
      .wclk      (clk),
      .wen_in    (write_enable[bank]),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (read_enable[bank]),
      .raddr_in  (read_address),
      .rdata_out (bank_data[bank])
    );
  end

  // -------------------------------------------------------------------------
  // Read register
  // -------------------------------------------------------------------------

  logic read_select;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_select <= 1'b0;
    else
      read_select <= read_bank;
  end

  always_ff @(posedge clk) begin
    read_data <= bank_data[read_select];
  end

  // -------------------------------------------------------------------------
  // Read offset bounds
  // -------------------------------------------------------------------------

  // A pass writes addresses 63 down to 0. The bank read by the forward unit
  // must hold a finished pass, and no write of the next pass may have begun.
  logic [1:0] complete;
  logic       checks_armed;

  siso_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_complete
    always_ff @(posedge clk) begin
      if (!rst_n)
        complete[bank] <= 1'b0;
      else if (write_bank == bank && write_address == 6'd0)
        complete[bank] <= 1'b1;
      else if (write_bank == bank && write_address == 6'd63)
        complete[bank] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_enable && checks_armed) begin
      read_after_pass : assert (complete[read_bank]);
      read_before_next_pass : assert (write_bank != read_bank);
    end
  end

endmodule
