// ============================================================================
// update_datapath.sv : charge update of one crossing per cycle
// ============================================================================

module update_datapath (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] word,
  input  logic [19:0] residual_u,
  input  logic [19:0] residual_v,
  input  logic [19:0] residual_w,
  input  logic [3:0]  shift,
  input  logic [15:0] lambda,
  output logic        write_valid,
  output logic [63:0] write_word
);

  logic signed [20:0] pair_full;
  logic signed [19:0] pair;
  logic signed [19:0] pair_held;
  logic signed [19:0] third_held;
  logic signed [20:0] total_full;
  logic signed [19:0] total;
  logic signed [19:0] total_held;
  logic signed [20:0] bias;
  logic signed [20:0] rounded;
  logic signed [19:0] shifted;
  logic signed [19:0] shifted_held;
  logic signed [21:0] charge_full;
  logic        [15:0] charge;
  logic        [63:0] word_second;
  logic        [63:0] word_third;
  logic        [63:0] word_fourth;
  logic               valid_second;
  logic               valid_third;
  logic               valid_fourth;

  // ---------------------------------------------------------------------------
  // Stage 1: U plus V
  // ---------------------------------------------------------------------------

  assign pair_full = $signed({residual_u[19], residual_u}) + $signed({residual_v[19], residual_v});

  always_comb begin
    if (pair_full > 21'sd524287) begin
      pair = 20'sh7FFFF;
    end else if (pair_full < -21'sd524288) begin
      pair = 20'sh80000;
    end else begin
      pair = pair_full[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      valid_second <= 1'b0;
      pair_held <= '0;
      third_held <= '0;
      word_second <= '0;
    end else begin
      valid_second <= 1'b1;
      pair_held <= pair;
      third_held <= residual_w;
      word_second <= word;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: plus W
  // ---------------------------------------------------------------------------

  assign total_full = $signed({pair_held[19], pair_held}) + $signed({third_held[19], third_held});

  always_comb begin
    if (total_full > 21'sd524287) begin
      total = 20'sh7FFFF;
    end else if (total_full < -21'sd524288) begin
      total = 20'sh80000;
    end else begin
      total = total_full[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !valid_second) begin
      valid_third <= 1'b0;
      total_held <= '0;
      word_third <= '0;
    end else begin
      valid_third <= 1'b1;
      total_held <= total;
      word_third <= word_second;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: rounding shift
  // ---------------------------------------------------------------------------

  // The sum is taken in 21 bits, so no shift can overflow the 20-bit result.
  assign bias = (shift == 4'd0) ? 21'sd0 : $signed(21'd1 << (shift - 4'd1));
  assign rounded = $signed({total_held[19], total_held}) + bias;
  assign shifted = 20'(rounded >>> shift);

  always_ff @(posedge clk) begin
    if (!rst_n || !valid_third) begin
      valid_fourth <= 1'b0;
      shifted_held <= '0;
      word_fourth <= '0;
    end else begin
      valid_fourth <= 1'b1;
      shifted_held <= shifted;
      word_fourth <= word_third;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: regularization and clamp
  // ---------------------------------------------------------------------------

  // Saturating the step before the clamp cannot change the clamped charge,
  // so the charge, step and lambda are summed once in 22 bits.
  assign charge_full = $signed({6'd0, word_fourth[15:0]})
                     + $signed({{2{shifted_held[19]}}, shifted_held})
                     - $signed({6'd0, lambda});

  always_comb begin
    if (charge_full < 22'sd0) begin
      charge = 16'd0;
    end else if (charge_full > 22'sd65535) begin
      charge = 16'hFFFF;
    end else begin
      charge = charge_full[15:0];
    end
  end

  assign write_valid = valid_fourth;
  assign write_word = {word_fourth[63:16], charge};

endmodule
