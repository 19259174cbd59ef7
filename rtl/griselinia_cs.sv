// ============================================================================
// griselinia_cs.sv : three-plane charge solver block
// ============================================================================

module griselinia_cs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_clk_phase,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int PAIRS = (LANES + 1) / 2;

  // ---------------------------------------------------------------------------
  // Reset and clocks
  // ---------------------------------------------------------------------------

  logic             west_reset_n;
  logic             register_reset_n;
  logic [PAIRS-1:0] pair_reset_n;
  logic             reg_clk;

  reset_tree #(.PAIRS(PAIRS)) u_reset_tree (
    .clk              (clk),
    .rst_n            (rst_n),
    .west_reset_n     (west_reset_n),
    .register_reset_n (register_reset_n),
    .pair_reset_n     (pair_reset_n)
  );

  clock_divider u_clock_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .west_reset_n  (west_reset_n),
    .scan_en       (scan_en),
    .reg_clk       (reg_clk),
    .reg_clk_phase (reg_clk_phase)
  );

  // The register file must never see two register clock edges one core cycle
  // apart, which happens if it leaves reset while the divider is still held.
  assert property (@(posedge clk)
    (reg_clk_phase && register_reset_n) |=> !(reg_clk_phase && register_reset_n));

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [41:0]      west_configuration;
  logic             configuration_update;
  logic [41:0]      configuration;
  logic [LANES-1:0] lane_busy;
  logic             receiving;
  logic             pending;
  logic             accepted_event;
  logic             retired_event;
  logic             malformed_event;
  logic             result_event;

  register_file #(.LANES(LANES)) u_register_file (
    .clk                  (clk),
    .reg_clk              (reg_clk),
    .rst_n                (west_reset_n),
    .register_reset_n     (register_reset_n),
    .scan_en              (scan_en),
    .reg_clk_phase        (reg_clk_phase),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .lane_busy            (lane_busy),
    .receiving            (receiving),
    .pending              (pending),
    .accepted_event       (accepted_event),
    .retired_event        (retired_event),
    .malformed_event      (malformed_event),
    .result_event         (result_event),
    .configuration        (west_configuration),
    .configuration_update (configuration_update)
  );

  // Second configuration stage, on the lanes' side of the strip
  gated_register #(.WIDTH(42), .RESET_VALUE({1'b1, 5'd16, 4'd4, 16'd0, 16'd0})) u_configuration_stage (
    .clk      (clk),
    .rst_n    (pair_reset_n[0]),
    .scan_en  (scan_en),
    .load     (configuration_update),
    .data_in  (west_configuration),
    .data_out (configuration)
  );

  // ---------------------------------------------------------------------------
  // Slice ingest
  // ---------------------------------------------------------------------------

  logic             queue_push;
  logic [46:0]      queue_entry;
  logic             queue_full;
  logic             queue_nearly_full;
  logic             lane_push;
  logic [LANES-1:0] lane_push_select;
  logic [LANES-1:0] lane_release;
  logic [LANES-1:0] dispatch_start;
  logic [LANES-1:0] dispatch_valid;
  logic [6:0]       dispatch_count;
  logic [63:0]      dispatch_data;

  slice_ingest #(.LANES(LANES)) u_slice_ingest (
    .clk               (clk),
    .rst_n             (pair_reset_n[0]),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .enable            (configuration[41]),
    .queue_push        (queue_push),
    .queue_entry       (queue_entry),
    .queue_full        (queue_full),
    .queue_nearly_full (queue_nearly_full),
    .lane_push         (lane_push),
    .lane_push_select  (lane_push_select),
    .lane_release      (lane_release),
    .dispatch_start    (dispatch_start),
    .dispatch_valid    (dispatch_valid),
    .dispatch_count    (dispatch_count),
    .dispatch_data     (dispatch_data),
    .lane_busy         (lane_busy),
    .receiving         (receiving),
    .accepted_event    (accepted_event),
    .malformed_event   (malformed_event)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]       load_start;
  logic [LANES-1:0]       load_valid;
  logic [6:0]             pair_count         [PAIRS];
  logic [40:0]            pair_configuration [PAIRS];
  logic [63:0]            pair_data          [PAIRS];
  logic [LANES-1:0]       lane_result_valid;
  logic [LANES-1:0]       lane_result_ready;
  logic [LANES-1:0][23:0] lane_result_beat;
  logic [LANES-1:0]       stage_valid;
  logic [LANES-1:0]       stage_ready;
  logic [LANES-1:0][23:0] stage_beat;
  logic [LANES-1:0]       lane_busy_flag;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int FIRST = 2 * pair;
    localparam int COUNT = (LANES - FIRST >= 2) ? 2 : 1;

    dispatch_stage #(.LANE_COUNT(COUNT)) u_dispatch_stage (
      .clk               (clk),
      .rst_n             (pair_reset_n[pair]),
      .scan_en           (scan_en),
      .start_in          (dispatch_start[FIRST +: COUNT]),
      .valid_in          (dispatch_valid[FIRST +: COUNT]),
      .count_in          (dispatch_count),
      .configuration_in  (configuration[40:0]),
      .data_in           (dispatch_data),
      .start_out         (load_start[FIRST +: COUNT]),
      .valid_out         (load_valid[FIRST +: COUNT]),
      .count_out         (pair_count[pair]),
      .configuration_out (pair_configuration[pair]),
      .data_out          (pair_data[pair])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int PAIR = lane / 2;

    region_lane u_lane (
      .clk            (clk),
      .rst_n          (pair_reset_n[PAIR]),
      .scan_en        (scan_en),
      .load_start     (load_start[lane]),
      .load_count     (pair_count[PAIR]),
      .cfg_iterations (pair_configuration[PAIR][40:36]),
      .cfg_shift      (pair_configuration[PAIR][35:32]),
      .cfg_lambda     (pair_configuration[PAIR][31:16]),
      .cfg_threshold  (pair_configuration[PAIR][15:0]),
      .load_valid     (load_valid[lane]),
      .load_data      (pair_data[PAIR]),
      .busy           (lane_busy_flag[lane]),
      .result_valid   (lane_result_valid[lane]),
      .result_done    (lane_result_beat[lane][23]),
      .result_index   (lane_result_beat[lane][22:16]),
      .result_charge  (lane_result_beat[lane][15:0]),
      .result_ready   (lane_result_ready[lane])
    );

    // Result register at the lane pair
    stream_skid_buffer #(.WIDTH(24)) u_result_stage (
      .clk       (clk),
      .rst_n     (pair_reset_n[PAIR]),
      .scan_en   (scan_en),
      .accept    (1'b1),
      .in_valid  (lane_result_valid[lane]),
      .in_ready  (lane_result_ready[lane]),
      .in_data   (lane_result_beat[lane]),
      .out_valid (stage_valid[lane]),
      .out_ready (stage_ready[lane]),
      .out_data  (stage_beat[lane]),
      .holding   ()
    );

    assert property (@(posedge clk) disable iff (!rst_n || pair_reset_n[PAIR] !== 1'b1)
      load_start[lane] |-> !lane_busy_flag[lane]);
  end

  // ---------------------------------------------------------------------------
  // Output packer
  // ---------------------------------------------------------------------------

  output_packer #(.LANES(LANES)) u_output_packer (
    .clk               (clk),
    .rst_n             (pair_reset_n[0]),
    .scan_en           (scan_en),
    .queue_push        (queue_push),
    .queue_entry       (queue_entry),
    .queue_full        (queue_full),
    .queue_nearly_full (queue_nearly_full),
    .pending           (pending),
    .lane_push         (lane_push),
    .lane_push_select  (lane_push_select),
    .lane_release      (lane_release),
    .result_valid      (stage_valid),
    .result_beat       (stage_beat),
    .result_ready      (stage_ready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready),
    .retired_event     (retired_event),
    .result_event      (result_event)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in layout, so the ports stay open here.
  assign scan_out = 8'h00;

endmodule
