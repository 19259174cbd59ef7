// ============================================================================
// sram_sp_256x64.sv : staging SRAM wrapper, one port
// ============================================================================

module sram_sp_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // ---------------------------------------------------------------------------
  // Port clock gate
  // ---------------------------------------------------------------------------

  // The clock pin toggles only on an access because the macro's Liberty
  // charges about 2.9 mW for a clock pin running at full rate.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
