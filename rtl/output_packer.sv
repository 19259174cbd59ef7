// ============================================================================
// output_packer.sv : in-order result collection and result stream
// ============================================================================

module output_packer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   queue_push,
  input  logic [46:0]            queue_entry,
  output logic                   queue_full,
  output logic                   queue_nearly_full,
  output logic                   pending,
  input  logic                   lane_push,
  input  logic [LANES-1:0]       lane_push_select,
  output logic [LANES-1:0]       lane_release,

  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0][23:0] result_beat,
  output logic [LANES-1:0]       result_ready,

  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready,

  output logic                   retired_event,
  output logic                   result_event
);

  // ---------------------------------------------------------------------------
  // Order queue
  // ---------------------------------------------------------------------------

  // One entry for every well-formed slice in acceptance order. Slices with
  // crossings are dispatched in the same order, so the lane order queue gives
  // the lane of every entry whose count is not 0.
  logic             head_valid;
  logic [31:0]      head_slice_id;
  logic [7:0]       head_region_id;
  logic [6:0]       head_count;
  logic             queue_pop;
  logic             queue_holding;
  logic [5:0]       queue_count;
  logic             lane_valid;
  logic [LANES-1:0] lane;
  logic             lane_pop;
  logic [2:0]       lane_order_count;
  logic             lane_order_holding;

  order_queue #(.WIDTH(47), .DEPTH(32), .COUNT_BITS(6)) u_order_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (queue_push),
    .push_data   (queue_entry),
    .pop         (queue_pop),
    .head_valid  (head_valid),
    .head_data   ({head_slice_id, head_region_id, head_count}),
    .holding     (queue_holding),
    .count       (queue_count)
  );

  assign queue_full        = queue_count == 6'd32;
  assign queue_nearly_full = queue_count >= 6'd31;

  // Lanes are held one-hot, so a beat is selected by an AND-OR.
  order_queue #(.WIDTH(LANES), .DEPTH(LANES), .COUNT_BITS(3)) u_lane_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (lane_push),
    .push_data   (lane_push_select),
    .pop         (lane_pop),
    .head_valid  (lane_valid),
    .head_data   (lane),
    .holding     (lane_order_holding),
    .count       (lane_order_count)
  );

  // A lane is claimed until its slice retires, so the lane order never
  // overflows, and every lane in it belongs to a slice in the order queue.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(lane_push && lane_order_count == 3'(LANES)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(lane_order_holding && !queue_holding));

  // ---------------------------------------------------------------------------
  // Word selection
  // ---------------------------------------------------------------------------

  logic        empty_slice;
  logic        beat_valid;
  logic        beat_done;
  logic [6:0]  beat_index;
  logic [15:0] beat_charge;
  logic [6:0]  result_count;
  logic        word_valid;
  logic        word_ready;
  logic        word_last;
  logic [63:0] word_data;
  logic        word_fire;

  assign empty_slice = head_count == 7'd0;
  always_comb begin
    beat_valid  = 1'b0;
    beat_done   = 1'b0;
    beat_index  = '0;
    beat_charge = '0;
    for (int index = 0; index < LANES; index++) begin
      if (lane[index]) begin
        beat_valid  = beat_valid | result_valid[index];
        beat_done   = beat_done | result_beat[index][23];
        beat_index  = beat_index | result_beat[index][22:16];
        beat_charge = beat_charge | result_beat[index][15:0];
      end
    end
    beat_valid = beat_valid & lane_valid;
  end

  assign word_valid = head_valid & (empty_slice | beat_valid);
  assign word_last  = empty_slice | beat_done;
  assign word_fire  = word_valid & word_ready;

  always_comb begin
    if (word_last) begin
      word_data = {head_slice_id, head_region_id, 8'd0, 1'b0, head_count, 1'b0, result_count};
    end else begin
      word_data = {head_slice_id, head_region_id, 1'b0, beat_index, beat_charge};
    end
  end

  assign queue_pop = word_fire & word_last;
  assign lane_pop  = word_fire & ~empty_slice & beat_done;

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    assign result_ready[index] = word_fire & ~empty_slice & lane[index];
    assign lane_release[index] = lane_pop & lane[index];
  end

  gated_register #(.WIDTH(7)) u_result_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (word_fire),
    .data_in  (word_last ? 7'd0 : result_count + 7'd1),
    .data_out (result_count)
  );

  // ---------------------------------------------------------------------------
  // Result stream
  // ---------------------------------------------------------------------------

  logic output_holding;

  stream_skid_buffer #(.WIDTH(65)) u_output_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .in_valid  (word_valid),
    .in_ready  (word_ready),
    .in_data   ({word_last, word_data}),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  ({m_axis_tlast, m_axis_tdata}),
    .holding   (output_holding)
  );

  // A trailer leaves the order queue as it enters the output buffer, so a
  // slice is pending until the buffer has sent it too.
  assign pending = queue_holding | output_holding;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  // Counted at the port, so the counters show words actually sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_event <= 1'b0;
      result_event  <= 1'b0;
    end else begin
      retired_event <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      result_event  <= m_axis_tvalid & m_axis_tready & ~m_axis_tlast;
    end
  end

endmodule
