// ============================================================================
// event_counter.sv : 32-bit event counter with synchronous clear
// ============================================================================

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count,
  input  logic        clear,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  // The carry into the upper half is registered as a flag that the lower
  // half is all ones, so each half increments on its own within the cycle.
  // A clear in the same cycle as a count leaves the counter at 0.
  gated_register #(.WIDTH(33)) u_value (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (count | clear),
    .data_in  (clear ? 33'd0 : {low == 16'hFFFE, high + {15'd0, low_full}, low + 16'd1}),
    .data_out ({low_full, high, low})
  );

  assign value = {high, low};

endmodule
