// ============================================================================
// sram_1r1w_128x64.sv : lane SRAM wrapper, one read and one write port
// ============================================================================

module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // ---------------------------------------------------------------------------
  // Port clock gates
  // ---------------------------------------------------------------------------

  // Each port clock toggles only on an access because the macro's Liberty
  // charges about 2.9 mW for every clock pin toggling at full rate.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Port collision check
  // ---------------------------------------------------------------------------

  // The macro gives no defined read data when both ports meet on one word.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && write_enable && read_address == write_address));

endmodule
