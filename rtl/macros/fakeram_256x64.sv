// ============================================================================
// fakeram_256x64.sv : behavioural model of the 256x64 staging SRAM
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  // Read data is defined only after a read, so a write cycle leaves it
  // unknown. An unknown control, or a write to an unknown address, spoils
  // every word.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= $isunknown(addr_in) ? 'x : memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in !== 1'b0) begin
      for (int index = 0; index < 256; index++) begin
        memory[index] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
