// ===========================================================================
// siso_symbol_store.sv
// Four-bank symbol store with read registers
// ===========================================================================

module siso_symbol_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] write_word,

  input  logic [23:0] bank_address,
  input  logic [3:0]  bank_enable,
  input  logic [3:0]  bank_write,

  input  logic [1:0]  forward_bank,
  input  logic [1:0]  backward_bank,
  input  logic [1:0]  warmup_bank,
  input  logic        warmup_bypass,
  input  logic        forward_live,
  input  logic        backward_live,
  input  logic        warmup_live,

  output logic [27:0] forward_word,
  output logic [27:0] backward_word,
  output logic [27:0] warmup_word
);

  localparam int VALID_BIT = 20;

  // -------------------------------------------------------------------------
  // Write delay
  // -------------------------------------------------------------------------

  logic [27:0] write_delay;
  logic [27:0] bypass_word;

  always_ff @(posedge clk) begin
    write_delay <= write_word;
    bypass_word <= write_delay;
  end

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------

  wire [3:0][27:0] read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    fakeram7_64x28 u_bank (
      .clk     (clk),
      .ce_in   (bank_enable[bank]),
      .we_in   (bank_write[bank]),
      .addr_in (bank_address[6*bank +: 6]),
      .wd_in   (write_delay),
      .rd_out  (read_data[bank])
    );
  end

  // -------------------------------------------------------------------------
  // Read selects
  // -------------------------------------------------------------------------

  logic [1:0] forward_select;
  logic [1:0] backward_select;
  logic [1:0] warmup_select;
  logic       bypass_select;
  logic       forward_select_live;
  logic       backward_select_live;
  logic       warmup_select_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_select       <= 2'd0;
      backward_select      <= 2'd0;
      warmup_select        <= 2'd0;
      bypass_select        <= 1'b0;
      forward_select_live  <= 1'b0;
      backward_select_live <= 1'b0;
      warmup_select_live   <= 1'b0;
    end else begin
      forward_select       <= forward_bank;
      backward_select      <= backward_bank;
      warmup_select        <= warmup_bank;
      bypass_select        <= warmup_bypass;
      forward_select_live  <= forward_live;
      backward_select_live <= backward_live;
      warmup_select_live   <= warmup_live;
    end
  end

  // -------------------------------------------------------------------------
  // Read registers
  // -------------------------------------------------------------------------

  // Only the valid flag is cleared for a window not written since reset.
  // The recursions then see an erased symbol whatever the data bits hold.
  logic [27:0] forward_data;
  logic [27:0] backward_data;
  logic [27:0] warmup_data;

  assign forward_data  = read_data[forward_select];
  assign backward_data = read_data[backward_select];
  assign warmup_data   = bypass_select ? bypass_word : read_data[warmup_select];

  always_ff @(posedge clk) begin
    forward_word  <= forward_data;
    backward_word <= backward_data;
    warmup_word   <= warmup_data;

    if (!rst_n) begin
      forward_word[VALID_BIT]  <= 1'b0;
      backward_word[VALID_BIT] <= 1'b0;
      warmup_word[VALID_BIT]   <= 1'b0;
    end else begin
      forward_word[VALID_BIT]  <= forward_select_live & forward_data[VALID_BIT];
      backward_word[VALID_BIT] <= backward_select_live & backward_data[VALID_BIT];
      warmup_word[VALID_BIT]   <= warmup_select_live & warmup_data[VALID_BIT];
    end
  end

endmodule
