// ============================================================================
// dispatch_stage.sv : dispatch bus register at one lane pair
// ============================================================================

module dispatch_stage #(
  parameter int LANE_COUNT = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [LANE_COUNT-1:0] start_in,
  input  logic [LANE_COUNT-1:0] valid_in,
  input  logic [6:0]            count_in,
  input  logic [40:0]           configuration_in,
  input  logic [63:0]           data_in,

  output logic [LANE_COUNT-1:0] start_out,
  output logic [LANE_COUNT-1:0] valid_out,
  output logic [6:0]            count_out,
  output logic [40:0]           configuration_out,
  output logic [63:0]           data_out
);

  // ---------------------------------------------------------------------------
  // Strobes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_out <= '0;
      valid_out <= '0;
    end else begin
      start_out <= start_in;
      valid_out <= valid_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Payload
  // ---------------------------------------------------------------------------

  gated_register #(.WIDTH(48)) u_setup (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (|start_in),
    .data_in  ({count_in, configuration_in}),
    .data_out ({count_out, configuration_out})
  );

  gated_register #(.WIDTH(64)) u_data (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (|valid_in),
    .data_in  (data_in),
    .data_out (data_out)
  );

endmodule
