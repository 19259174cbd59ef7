// ============================================================================
// weight_multiplier.sv : weighted residual of one plane
// ============================================================================

module weight_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture,
  input  logic [15:0] measured,
  input  logic [4:0]  weight,
  input  logic [19:0] accumulator,
  output logic [19:0] residual
);

  logic signed [20:0] difference_full;
  logic signed [19:0] difference;
  logic signed [19:0] difference_held;
  logic        [4:0]  weight_held;
  logic signed [20:0] scaled;

  // ---------------------------------------------------------------------------
  // Difference
  // ---------------------------------------------------------------------------

  assign difference_full = $signed({5'd0, measured}) - $signed({accumulator[19], accumulator});

  always_comb begin
    if (difference_full > 21'sd524287) begin
      difference = 20'sh7FFFF;
    end else if (difference_full < -21'sd524288) begin
      difference = 20'sh80000;
    end else begin
      difference = difference_full[19:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Operand isolation
  // ---------------------------------------------------------------------------

  // Both multiplier operands stay at zero outside the residual pass to avoid
  // switching the multiplier while the accumulator read port is in other use.
  always_ff @(posedge clk) begin
    if (!rst_n || !capture) begin
      difference_held <= '0;
      weight_held <= '0;
    end else begin
      difference_held <= difference;
      weight_held <= weight;
    end
  end

  // ---------------------------------------------------------------------------
  // Product, rounding and scale
  // ---------------------------------------------------------------------------

  // The rounding constant joins the partial products, and the 25-bit product
  // is registered already shifted, which leaves only the limit for the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled <= '0;
    end else begin
      scaled <= 21'(($signed({1'b0, weight_held}) * difference_held + 25'sd8) >>> 4);
    end
  end

  // ---------------------------------------------------------------------------
  // Limit
  // ---------------------------------------------------------------------------

  always_comb begin
    if (scaled > 21'sd524287) begin
      residual = 20'h7FFFF;
    end else if (scaled < -21'sd524288) begin
      residual = 20'h80000;
    end else begin
      residual = scaled[19:0];
    end
  end

endmodule
