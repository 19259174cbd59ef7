// ============================================================================
// stream_skid_buffer.sv : two-entry valid/ready buffer with registered ready
// ============================================================================

module stream_skid_buffer #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             accept,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             holding
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             load_out;
  logic             load_skid;
  logic             out_valid_next;
  logic             skid_valid_next;

  // ---------------------------------------------------------------------------
  // Handshake state
  // ---------------------------------------------------------------------------

  assign in_fire   = in_valid & in_ready;
  assign out_free  = ~out_valid | out_ready;
  assign load_out  = out_free & (skid_valid | in_fire);
  assign load_skid = in_fire & ~out_free;

  assign out_valid_next  = out_free ? (skid_valid | in_fire) : 1'b1;
  assign skid_valid_next = skid_valid ? ~out_free : load_skid;

  // Ready is a flop and looks one word ahead. It stays low while the skid
  // entry will be occupied or the owner withholds acceptance.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next & accept;
    end
  end

  assign holding = out_valid | skid_valid;

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // The output register loads only with a new word, so it keeps the last word
  // transferred while valid is low.
  gated_register #(.WIDTH(WIDTH)) u_out_data (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (load_out),
    .data_in  (skid_valid ? skid_data : in_data),
    .data_out (out_data)
  );

  gated_register #(.WIDTH(WIDTH)) u_skid_data (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (load_skid),
    .data_in  (in_data),
    .data_out (skid_data)
  );

endmodule
