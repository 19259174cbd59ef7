// ============================================================================
// clock_divider.sv : register clock gate and phase output
// ============================================================================

module clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic west_reset_n,
  input  logic scan_en,
  output logic reg_clk,
  output logic reg_clk_phase
);

  logic divider_state;

  // ---------------------------------------------------------------------------
  // Divider state
  // ---------------------------------------------------------------------------

  // High in the cycles that end on a register clock edge. The reset value is
  // 1, so the first divided edge is the one after the west stage releases.
  always_ff @(posedge clk) begin
    if (!west_reset_n) begin
      divider_state <= 1'b1;
    end else begin
      divider_state <= ~divider_state;
    end
  end

  // ---------------------------------------------------------------------------
  // Register clock gate
  // ---------------------------------------------------------------------------

  clock_gate u_gate (
    .clk         (clk),
    .enable      (divider_state | ~west_reset_n),
    .test_enable (scan_en),
    .gated_clk   (reg_clk)
  );

  // ---------------------------------------------------------------------------
  // Phase output
  // ---------------------------------------------------------------------------

  // Registered copy of the gate enable. It is computed from the next values
  // of the state and of the west stage, so it is high from the first cycle of
  // reset.
  always_ff @(posedge clk) begin
    reg_clk_phase <= ~rst_n | ~west_reset_n | ~divider_state;
  end

endmodule
