// ============================================================================
// sram_bank.sv  hit bank macro with its read register
// ============================================================================

module sram_bank
  import associator_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic                      write_enable,
  input  logic [BANK_ADDR_BITS-1:0] write_address,
  input  logic [31:0]               write_data,

  input  logic                      read_enable,
  input  logic [BANK_ADDR_BITS-1:0] read_address,
  output logic [31:0]               read_data
);

  if (SLOTS * LISTS * 2**HIT_INDEX_BITS != BANK_WORDS) begin : g_size_check
    $error("slot, list and hit fields must fill the bank address");
  end

  logic [31:0] macro_data;
  logic        read_pending;

  // ==========================================================================
  // Macro
  // ==========================================================================

  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (core_clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (core_clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (macro_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Read register
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) read_pending <= 1'b0;
    else             read_pending <= read_enable;
  end

  // The macro drives dout1 after the falling edge and the word is taken at the
  // next rising edge. Nothing but wire lies between this register and the engine.
  always_ff @(posedge core_clk) begin
    if (read_pending) read_data <= macro_data;
  end

  // ==========================================================================
  // Port conflict check
  // ==========================================================================

  // Both enables come from reset flops and need no reset qualifier
  port_conflict : assert property (
    @(posedge core_clk) !(write_enable && read_enable && write_address == read_address)
  );

endmodule
