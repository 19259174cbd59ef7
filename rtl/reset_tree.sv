// ============================================================================
// reset_tree.sv : pipelined synchronous reset distribution
// ============================================================================

module reset_tree #(
  parameter int PAIRS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             west_reset_n,
  output logic             register_reset_n,
  output logic [PAIRS-1:0] pair_reset_n
);

  logic register_delay_n;

  // ---------------------------------------------------------------------------
  // West stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    west_reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Register clock stage
  // ---------------------------------------------------------------------------

  // Asserted together with the west stage but released two cycles after it.
  // The divider runs the register clock at the core rate until the west stage
  // releases, and the register file must see only divided edges out of reset.
  always_ff @(posedge clk) begin
    register_delay_n <= west_reset_n;
    register_reset_n <= rst_n & west_reset_n & register_delay_n;
  end

  // ---------------------------------------------------------------------------
  // Lane pair stages
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    pair_reset_n[0] <= west_reset_n;
  end

  for (genvar pair = 1; pair < PAIRS; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_reset_n[pair] <= pair_reset_n[pair - 1];
    end
  end

endmodule
