// ============================================================================
// griselinia_cs_tb.sv : top-level testbench
// ============================================================================

`timescale 1ns/1ps

module griselinia_cs_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int STIM_DEPTH     = 16384;
  localparam int EXPECT_DEPTH   = 131072;
  localparam int BOOT_RESET     = 40;
  localparam int RESET_SETTLE   = 16;
  localparam int READY_BY       = 9;
  localparam int REGISTER_BY    = 5;
  localparam int MAX_EDGES      = 400000;
  localparam int WAIT_LIMIT     = 60000;
  localparam int ERROR_LIMIT    = 20;
  localparam int END_QUIET      = 64;
  localparam int SLICE_BUDGET   = 4100;
  localparam int FULL_COUNT     = 96;
  localparam int SKIP_SLICES    = 4;
  localparam int MIN_INTERVALS  = 8;
  localparam int FLOOD_CHUNK    = 16384;
  localparam int COUNTER_LOW    = 65534;
  localparam int COUNTER_STEPS  = 4;
  localparam int SLICE_WORDS    = 33;
  localparam int EMPTY_CHUNK    = 1024;
  localparam int ACCEPTED_LOW   = 65535;
  localparam int ACCEPTED_STEPS = 3;
  localparam int COUNTER_EDGES  = 2350000;

  // register addresses that the counter runs use
  localparam logic [7:0] CONTROL_ADDRESS    = 8'h00;
  localparam logic [7:0] ITERATIONS_ADDRESS = 8'h04;
  localparam logic [7:0] THRESHOLD_ADDRESS  = 8'h10;
  localparam logic [7:0] STATUS_ADDRESS     = 8'h14;
  localparam logic [7:0] ACCEPTED_ADDRESS   = 8'h18;
  localparam logic [7:0] RETIRED_ADDRESS    = 8'h1C;
  localparam logic [7:0] MALFORMED_ADDRESS  = 8'h20;
  localparam logic [7:0] RESULTS_ADDRESS    = 8'h24;

  // stimulus operations
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_SEND        = 8'h01;
  localparam logic [7:0] OP_WRITE       = 8'h02;
  localparam logic [7:0] OP_WRITE_ASYNC = 8'h03;
  localparam logic [7:0] OP_READ        = 8'h04;
  localparam logic [7:0] OP_READ_ASYNC  = 8'h05;
  localparam logic [7:0] OP_READ_WRITE  = 8'h06;
  localparam logic [7:0] OP_WAIT_AXI    = 8'h07;
  localparam logic [7:0] OP_WAIT_SENT   = 8'h08;
  localparam logic [7:0] OP_WAIT_EXPECT = 8'h09;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h0A;
  localparam logic [7:0] OP_RESET       = 8'h0B;
  localparam logic [7:0] OP_KNOBS       = 8'h0C;
  localparam logic [7:0] OP_CHECK_STALL = 8'h0D;
  localparam logic [7:0] OP_REPORT      = 8'h0E;
  localparam logic [7:0] OP_READ_ID     = 8'h0F;
  localparam logic [7:0] OP_FLOOD       = 8'h10;
  localparam logic [7:0] OP_EMPTY       = 8'h11;
  localparam logic [7:0] OP_HOLD        = 8'h13;

  // report modes
  localparam int REPORT_WORKLOAD     = 1;
  localparam int REPORT_MIXED        = 2;
  localparam int REPORT_WINDOW_START = 3;
  localparam int REPORT_WINDOW_END   = 4;

  // expected entry kinds
  localparam logic [3:0] EXPECT_END     = 4'h0;
  localparam logic [3:0] EXPECT_WORD    = 4'h1;
  localparam logic [3:0] EXPECT_SEGMENT = 4'h2;

  // register channel states
  localparam int CHANNEL_IDLE    = 0;
  localparam int CHANNEL_PENDING = 1;
  localparam int CHANNEL_ADDRESS = 2;
  localparam int CHANNEL_REPLY   = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        reg_clk_phase;

  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;

  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  griselinia_cs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk_phase  (reg_clk_phase),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings and vectors
  // ==========================================================================

  string        test_name;
  int           seed;
  real          period_ns;
  real          drive_delay_ns;
  int           period_ps;

  logic [127:0] stim   [STIM_DEPTH];
  logic [71:0]  expected [EXPECT_DEPTH];

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int           edge_count;
  int           edge_limit;
  int           errors;
  bit           finished;

  // values sampled at the coming edge
  logic         seen_rst_n;
  logic         seen_phase;
  logic         seen_s_tready;
  logic         seen_m_tvalid;
  logic [63:0]  seen_m_tdata;
  logic         seen_m_tlast;
  logic         seen_awready;
  logic         seen_wready;
  logic         seen_bvalid;
  logic [1:0]   seen_bresp;
  logic         seen_arready;
  logic         seen_rvalid;
  logic [31:0]  seen_rdata;
  logic [1:0]   seen_rresp;

  // the same at the previous edge
  logic         prior_rst_n;
  logic         prior_phase;
  bit           prior_checked;
  logic         prior_m_tvalid;
  logic [63:0]  prior_m_tdata;
  logic         prior_m_tlast;
  bit           prior_m_fire;
  logic         prior_awready;
  logic         prior_wready;
  logic         prior_bvalid;
  logic         prior_arready;
  logic         prior_rvalid;
  logic [31:0]  prior_rdata;
  bit           prior_b_fire;
  bit           prior_r_fire;

  // reset tracking
  int           low_run;
  int           reset_end_edge;
  bit           out_of_reset;
  bit           ready_seen;
  logic         rst_next;

  // last words transferred
  logic [63:0]  last_m_tdata;
  logic         last_m_tlast;
  logic [31:0]  last_rdata;

  // random source and knobs
  logic [31:0]  random_state;
  int           gap_percent;
  int           back_pressure_percent;
  int           register_back_pressure_percent;

  // slice input, each entry its wait limit, tlast and data
  logic [72:0]  send_queue [$];
  int           offer_edge;
  int           send_position;
  int           send_count;
  bit           first_after_reset;

  // result checking
  int           expect_index;
  int           results_checked;
  int           hold_index;

  // register channels
  int           write_state;
  logic [7:0]   write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  int           write_edge;
  int           read_state;
  logic [7:0]   read_address;
  logic [31:0]  read_expected;
  logic [31:0]  read_mask;
  int           read_edge;
  bit           read_is_id;
  bit           read_paired;
  logic [31:0]  paired_old;
  logic [31:0]  paired_new;
  int           paired_write_edge;
  int           lanes;

  // sequencer
  int           program_counter;
  bit           op_started;
  int           op_start_edge;
  int           op_count;
  bit           booting;
  int           flood_count;
  int           empty_count;

  // throughput
  int           full_last_edges    [$];
  int           full_trailer_edges [$];
  real          full_trailer_times [$];
  real          window_start_ns;

  // ==========================================================================
  // Clock
  // ==========================================================================

  task automatic run_clock();
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d (%0.3f ns): %s", edge_count, $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      8'h00:   return "CONTROL";
      8'h04:   return "ITERATIONS";
      8'h08:   return "SHIFT";
      8'h0C:   return "LAMBDA";
      8'h10:   return "THRESHOLD";
      8'h14:   return "STATUS";
      8'h18:   return "ACCEPTED";
      8'h1C:   return "RETIRED";
      8'h20:   return "MALFORMED";
      8'h24:   return "RESULTS";
      8'h28:   return "ID";
      default: return $sformatf("0x%02h", address);
    endcase
  endfunction

  // ==========================================================================
  // Sampling, half a cycle before each edge
  // ==========================================================================

  function automatic void sample();
    seen_rst_n    = rst_n;
    seen_phase    = reg_clk_phase;
    seen_s_tready = s_axis_tready;
    seen_m_tvalid = m_axis_tvalid;
    seen_m_tdata  = m_axis_tdata;
    seen_m_tlast  = m_axis_tlast;
    seen_awready  = s_axil_awready;
    seen_wready   = s_axil_wready;
    seen_bvalid   = s_axil_bvalid;
    seen_bresp    = s_axil_bresp;
    seen_arready  = s_axil_arready;
    seen_rvalid   = s_axil_rvalid;
    seen_rdata    = s_axil_rdata;
    seen_rresp    = s_axil_rresp;
  endfunction

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // every output at its reset value once the reset has had time to act
  function automatic void check_in_reset();
    if (seen_s_tready !== 1'b0)
      fail("s_axis_tready is not low in reset");
    if (seen_m_tvalid !== 1'b0 || seen_m_tdata !== 64'd0 || seen_m_tlast !== 1'b0)
      fail($sformatf("result stream not clear in reset (valid %b data %h last %b)",
                     seen_m_tvalid, seen_m_tdata, seen_m_tlast));
    if ({seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid} !== 5'b0)
      fail($sformatf("register ready or valid high in reset (aw %b w %b ar %b b %b r %b)",
                     seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid));
    if (seen_rdata !== 32'd0 || seen_bresp !== 2'd0 || seen_rresp !== 2'd0)
      fail("register read data or response not 0 in reset");
    if (seen_phase !== 1'b1)
      fail("reg_clk_phase is not high in reset");
    last_m_tdata = 64'd0;
    last_m_tlast = 1'b0;
    last_rdata   = 32'd0;
  endfunction

  function automatic void check_running(int since);

    // register clock phase
    if (seen_phase !== 1'(since))
      fail($sformatf("reg_clk_phase is %b at E0+%0d", seen_phase, since));

    // register interface held in reset
    if (since <= 3 && {seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid} !== 5'b0)
      fail($sformatf("register interface active at E0+%0d", since));

    // register outputs move on reg_clk edges only
    if (since >= 3 && prior_checked && prior_phase === 1'b0 &&
        {seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid, seen_rdata} !==
        {prior_awready, prior_wready, prior_arready, prior_bvalid, prior_rvalid, prior_rdata})
      fail($sformatf("register interface output changed on a core edge between reg_clk edges (E0+%0d)",
                     since - 1));

    // slice input opens after reset
    if (seen_s_tready === 1'b1)
      ready_seen = 1'b1;
    if (since == READY_BY && !ready_seen)
      fail("s_axis_tready still low at E0+8");

    // result stream holds
    if (seen_m_tvalid === 1'b0 && (seen_m_tdata !== last_m_tdata || seen_m_tlast !== last_m_tlast))
      fail($sformatf("m_axis_tdata/tlast %h/%b with valid low, last transfer %h/%b",
                     seen_m_tdata, seen_m_tlast, last_m_tdata, last_m_tlast));
    if (prior_checked && prior_m_tvalid === 1'b1 && !prior_m_fire &&
        (seen_m_tvalid !== 1'b1 || seen_m_tdata !== prior_m_tdata || seen_m_tlast !== prior_m_tlast))
      fail("result word withdrawn or changed before its transfer");

    // register responses
    if (seen_bresp !== 2'd0 || seen_rresp !== 2'd0)
      fail($sformatf("response code not OKAY (b %0d r %0d)", seen_bresp, seen_rresp));
    if (seen_rvalid === 1'b0 && seen_rdata !== last_rdata)
      fail($sformatf("s_axil_rdata %h with rvalid low, last read %h", seen_rdata, last_rdata));
    if (prior_checked && prior_bvalid === 1'b1 && !prior_b_fire && seen_bvalid !== 1'b1)
      fail("s_axil_bvalid withdrawn before its transfer");
    if (prior_checked && prior_rvalid === 1'b1 && !prior_r_fire &&
        (seen_rvalid !== 1'b1 || seen_rdata !== prior_rdata))
      fail("read data withdrawn or changed before its transfer");
  endfunction

  // ==========================================================================
  // Result stream
  // ==========================================================================

  function automatic void take_result();
    logic [3:0]  kind;
    logic        tlast;
    logic [63:0] data;

    kind  = expected[expect_index][71:68];
    tlast = expected[expect_index][64];
    data  = expected[expect_index][63:0];

    if (kind != EXPECT_WORD)
      fail($sformatf("unexpected result word %h last %b", seen_m_tdata, seen_m_tlast));
    else begin
      if (seen_m_tdata !== data || seen_m_tlast !== tlast)
        fail($sformatf("result %0d: got %h last %b, expected %h last %b",
                       expect_index, seen_m_tdata, seen_m_tlast, data, tlast));

      // A slice with a result too few or too many is realigned at its
      // trailer, so that the slices after it are still compared.
      if (seen_m_tlast === 1'b1 && !tlast) begin
        while (expected[expect_index][71:68] == EXPECT_WORD && !expected[expect_index][64])
          expect_index++;
        if (seen_m_tdata !== expected[expect_index][63:0])
          fail($sformatf("trailer: got %h, expected %h", seen_m_tdata, expected[expect_index][63:0]));
      end
      if (seen_m_tlast === tlast || seen_m_tlast === 1'b1)
        expect_index++;
      results_checked++;
    end

    if (seen_m_tlast === 1'b1 && seen_m_tdata[15:8] == 8'(FULL_COUNT)) begin
      full_trailer_edges.push_back(edge_count);
      full_trailer_times.push_back($realtime);
    end
    last_m_tdata = seen_m_tdata;
    last_m_tlast = seen_m_tlast;
  endfunction

  function automatic void skip_segment();
    while (expected[expect_index][71:68] == EXPECT_WORD)
      expect_index++;
    if (expected[expect_index][71:68] == EXPECT_SEGMENT)
      expect_index++;
  endfunction

  // ==========================================================================
  // Slice input
  // ==========================================================================

  function automatic void take_input();
    logic [63:0] data;
    int          limit;

    data  = send_queue[0][63:0];
    limit = int'(send_queue[0][72:65]);
    if (limit != 0 && edge_count - offer_edge > limit)
      fail($sformatf("slice word %h taken %0d cycles after it was offered, limit %0d",
                     data, edge_count - offer_edge, limit));
    if (send_position == 0)
      send_count = int'(data[47:40]);
    if (s_axis_tlast) begin
      if (send_count == FULL_COUNT && send_position == 32 + FULL_COUNT)
        full_last_edges.push_back(edge_count);
      send_position = 0;
    end
    else
      send_position++;
    void'(send_queue.pop_front());
  endfunction

  // ==========================================================================
  // Register master
  // ==========================================================================

  function automatic void register_edge(int since);
    logic [31:0] wanted;

    // write address and data
    if (write_state == CHANNEL_ADDRESS && (seen_awready === 1'b1 || seen_wready === 1'b1)) begin
      if (seen_awready !== seen_wready)
        fail("write address and write data accepted in different cycles");
      if (since < REGISTER_BY)
        fail($sformatf("write accepted at E0+%0d", since));
      write_state       = CHANNEL_REPLY;
      write_edge        = edge_count;
      paired_write_edge = edge_count;
    end
    else if (write_state == CHANNEL_REPLY) begin
      if (edge_count == write_edge + 2 && seen_bvalid !== 1'b1)
        fail("no write response in the reg_clk cycle after the write");
      if (seen_bvalid === 1'b1 && s_axil_bready)
        write_state = CHANNEL_IDLE;
    end
    else if (seen_bvalid === 1'b1)
      fail("write response with no write outstanding");

    // read address
    if (read_state == CHANNEL_ADDRESS && seen_arready === 1'b1) begin
      if (since < REGISTER_BY)
        fail($sformatf("read accepted at E0+%0d", since));
      read_state = CHANNEL_REPLY;
      read_edge  = edge_count;
    end
    else if (read_state == CHANNEL_REPLY) begin
      if (edge_count == read_edge + 2 && seen_rvalid !== 1'b1)
        fail("no read data in the reg_clk cycle after the read");
      if (seen_rvalid === 1'b1 && s_axil_rready) begin
        wanted = read_expected;
        if (read_paired)
          wanted = (paired_write_edge < read_edge) ? paired_new : paired_old;
        if ((seen_rdata & read_mask) !== (wanted & read_mask))
          fail($sformatf("read %s: got %h, expected %h under mask %h",
                         register_name(read_address), seen_rdata, wanted, read_mask));
        if (read_is_id) begin
          lanes = int'(seen_rdata[7:0]);
          if (seen_rdata[31:8] !== 24'h4743_01 || !(lanes inside {3, 4}))
            fail($sformatf("ID register reads %h", seen_rdata));
        end
        last_rdata  = seen_rdata;
        read_state  = CHANNEL_IDLE;
        read_paired = 1'b0;
        read_is_id  = 1'b0;
      end
    end
    else if (seen_rvalid === 1'b1)
      fail("read data with no read outstanding");
  endfunction

  function automatic void register_drive();
    if (write_state == CHANNEL_PENDING)
      write_state = CHANNEL_ADDRESS;
    if (read_state == CHANNEL_PENDING)
      read_state = CHANNEL_ADDRESS;

    s_axil_awvalid = (write_state == CHANNEL_ADDRESS);
    s_axil_wvalid  = (write_state == CHANNEL_ADDRESS);
    s_axil_awaddr  = s_axil_awvalid ? write_address : 8'(next_random());
    s_axil_wdata   = s_axil_wvalid ? write_data : next_random();
    s_axil_wstrb   = s_axil_wvalid ? write_strobe : 4'(next_random());
    s_axil_arvalid = (read_state == CHANNEL_ADDRESS);
    s_axil_araddr  = s_axil_arvalid ? read_address : 8'(next_random());
    s_axil_bready  = !chance(register_back_pressure_percent);
    s_axil_rready  = !chance(register_back_pressure_percent);
  endfunction

  function automatic void register_clear();
    write_state    = CHANNEL_IDLE;
    read_state     = CHANNEL_IDLE;
    read_paired    = 1'b0;
    read_is_id     = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_rready  = 1'b0;
  endfunction

  // ==========================================================================
  // Throughput
  // ==========================================================================

  function automatic void report_throughput(int mode);
    int  slice_cycles;
    int  intervals;
    real interval;
    real limit;

    if (lanes == 0) begin
      fail("lane count unknown, ID never read");
      return;
    end
    intervals = ((full_trailer_edges.size() - 1 - SKIP_SLICES) / lanes) * lanes;
    if (full_last_edges.size() == 0 || intervals < MIN_INTERVALS) begin
      fail($sformatf("too few full slices retired (%0d)", full_trailer_edges.size()));
      return;
    end
    slice_cycles = full_trailer_edges[0] - full_last_edges[0];
    interval = real'(full_trailer_edges[SKIP_SLICES + intervals] - full_trailer_edges[SKIP_SLICES])
             / real'(intervals);

    if (mode == REPORT_WORKLOAD) begin
      $display("FIGURE slice_cycles %0d", slice_cycles);
      $display("FIGURE slice_interval_cycles %0d", int'(interval));
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE window_start_ns %0d", int'(full_trailer_times[SKIP_SLICES]));
      $display("FIGURE window_end_ns %0d", int'(full_trailer_times[SKIP_SLICES + intervals]));
      if (slice_cycles > SLICE_BUDGET)
        fail($sformatf("full slice took %0d cycles, budget %0d", slice_cycles, SLICE_BUDGET));
      if (interval * lanes > SLICE_BUDGET)
        fail($sformatf("slice interval %.1f cycles times %0d lanes is over %0d",
                       interval, lanes, SLICE_BUDGET));
    end
    else begin
      limit = 1.05 * SLICE_BUDGET / lanes;
      $display("mixed stream: full-slice interval %.1f cycles, limit %.1f", interval, limit);
      if (interval > limit)
        fail($sformatf("full slices among empty ones retire every %.1f cycles, limit %.1f",
                       interval, limit));
    end
  endfunction

  // ==========================================================================
  // Counter carry run
  // ==========================================================================

  // The counters run is built here rather than by the model, because its
  // 131,078 slices do not fit the vector files. It carries MALFORMED, then
  // ACCEPTED and RETIRED, into their upper halves.
  function automatic void build_counters_run();
    int entry;
    int expect_entry;

    entry = 0;
    expect_entry = 0;
    expected[expect_entry++] = {EXPECT_SEGMENT, 3'b0, 1'b0, 64'h0};
    stim[entry++] = {OP_READ_ID, 8'h00, 16'h0, 32'h0, 64'h0};
    build_malformed_carry(entry, expect_entry);

    // counters and flag back to 0
    stim[entry++] = {OP_WRITE, CONTROL_ADDRESS, 16'h1, 32'h3, 64'h0};
    stim[entry++] = {OP_WRITE, STATUS_ADDRESS, 16'hF, 32'h100, 64'h0};
    build_accepted_carry(entry, expect_entry);

    stim[entry++] = {OP_END, 8'h00, 16'h0, 32'h0, 64'h0};
    expected[expect_entry] = {EXPECT_END, 3'b0, 1'b0, 64'h0};
  endfunction

  // 65,539 slices of one header word with tlast, each malformed and taken in
  // one cycle
  function automatic void build_malformed_carry(ref int entry, ref int expect_entry);
    int          remaining;
    int          total;
    logic [31:0] slice_id;

    // up to just below the carry
    remaining = COUNTER_LOW;
    while (remaining > 0) begin
      stim[entry++] = {OP_FLOOD, 8'h00, 16'h0,
                       32'(remaining < FLOOD_CHUNK ? remaining : FLOOD_CHUNK), 64'h0};
      remaining -= FLOOD_CHUNK;
    end
    stim[entry++] = {OP_WAIT_CYCLES, 8'h00, 16'h0, 32'd8, 64'h0};
    stim[entry++] = {OP_READ, ACCEPTED_ADDRESS, 16'h0, 32'd0, 64'hFFFF_FFFF};
    stim[entry++] = {OP_READ, STATUS_ADDRESS, 16'h0, 32'h100, 64'h1FF};

    // one slice at a time across the carry
    total = COUNTER_LOW;
    stim[entry++] = {OP_READ, MALFORMED_ADDRESS, 16'h0, 32'(total), 64'hFFFF_FFFF};
    for (int step = 0; step < COUNTER_STEPS; step++) begin
      total++;
      stim[entry++] = {OP_FLOOD, 8'h00, 16'h0, 32'd1, 64'h0};
      stim[entry++] = {OP_WAIT_CYCLES, 8'h00, 16'h0, 32'd8, 64'h0};
      stim[entry++] = {OP_READ, MALFORMED_ADDRESS, 16'h0, 32'(total), 64'hFFFF_FFFF};
    end

    // a good empty slice after the flood
    slice_id = 32'h0001_0000 + 32'(total);
    stim[entry++] = {OP_SEND, 8'h00, 16'h0, 32'h0, {16'h0, 8'd0, 8'h2A, slice_id}};
    for (int group = 0; group < 32; group++)
      stim[entry++] = {OP_SEND, 8'h00, 16'(group == 31), 32'h0, 64'(group)};
    expected[expect_entry++] = {EXPECT_WORD, 3'b0, 1'b1, slice_id, 8'h2A, 24'h0};
    stim[entry++] = {OP_WAIT_EXPECT, 8'h00, 16'h0, 32'(expect_entry), 64'h0};
    stim[entry++] = {OP_WAIT_CYCLES, 8'h00, 16'h0, 32'd8, 64'h0};
    stim[entry++] = {OP_READ, ACCEPTED_ADDRESS, 16'h0, 32'd1, 64'hFFFF_FFFF};
    stim[entry++] = {OP_READ, RETIRED_ADDRESS, 16'h0, 32'd1, 64'hFFFF_FFFF};
    stim[entry++] = {OP_READ, MALFORMED_ADDRESS, 16'h0, 32'(total), 64'hFFFF_FFFF};

    // clear, which leaves the sticky status bit alone
    stim[entry++] = {OP_WRITE, CONTROL_ADDRESS, 16'h1, 32'h3, 64'h0};
    stim[entry++] = {OP_WAIT_CYCLES, 8'h00, 16'h0, 32'd8, 64'h0};
    stim[entry++] = {OP_READ, MALFORMED_ADDRESS, 16'h0, 32'd0, 64'hFFFF_FFFF};
    stim[entry++] = {OP_READ, ACCEPTED_ADDRESS, 16'h0, 32'd0, 64'hFFFF_FFFF};
    stim[entry++] = {OP_READ, RETIRED_ADDRESS, 16'h0, 32'd0, 64'hFFFF_FFFF};
    stim[entry++] = {OP_READ, STATUS_ADDRESS, 16'h0, 32'h100, 64'h100};
    stim[entry++] = {OP_FLOOD, 8'h00, 16'h0, 32'd1, 64'h0};
    stim[entry++] = {OP_WAIT_CYCLES, 8'h00, 16'h0, 32'd8, 64'h0};
    stim[entry++] = {OP_READ, MALFORMED_ADDRESS, 16'h0, 32'd1, 64'hFFFF_FFFF};
  endfunction

  function automatic logic [31:0] empty_slice_id(int number);
    return 32'h00E0_0000 + 32'(number);
  endfunction

  function automatic void queue_empty_slice(int number);
    logic [31:0] slice_id;

    slice_id = empty_slice_id(number);
    send_queue.push_back({8'd0, 1'b0, 16'h0, 8'd0, 8'(number), slice_id});
    for (int group = 0; group < 32; group++)
      send_queue.push_back({8'd0, group == 31, slice_id, 32'(group)});
  endfunction

  function automatic void read_counts(ref int entry, input int accepted, input int retired);
    stim[entry++] = {OP_READ, ACCEPTED_ADDRESS, 16'h0, 32'(accepted), 64'hFFFF_FFFF};
    stim[entry++] = {OP_READ, RETIRED_ADDRESS, 16'h0, 32'(retired), 64'hFFFF_FFFF};
    stim[entry++] = {OP_READ, RESULTS_ADDRESS, 16'h0, 32'd0, 64'hFFFF_FFFF};
    stim[entry++] = {OP_READ, MALFORMED_ADDRESS, 16'h0, 32'd0, 64'hFFFF_FFFF};
  endfunction

  // 65,538 empty slices (N = 0), the shortest well-formed slice at 33 words,
  // so no lane is woken and each slice is answered by its trailer alone.
  // Every trailer is compared.
  function automatic void build_accepted_carry(ref int entry, ref int expect_entry);
    int first;
    int remaining;
    int total;

    first = expect_entry;

    // one iteration and the highest threshold, the least work a slice can ask for
    stim[entry++] = {OP_WRITE, ITERATIONS_ADDRESS, 16'h1, 32'd1, 64'h0};
    stim[entry++] = {OP_WRITE, THRESHOLD_ADDRESS, 16'h3, 32'hFFFF, 64'h0};
    stim[entry++] = {OP_READ, ITERATIONS_ADDRESS, 16'h0, 32'd1, 64'hFFFF_FFFF};
    stim[entry++] = {OP_READ, THRESHOLD_ADDRESS, 16'h0, 32'hFFFF, 64'hFFFF_FFFF};

    // up to just below the carry
    remaining = ACCEPTED_LOW;
    while (remaining > 0) begin
      stim[entry++] = {OP_EMPTY, 8'h00, 16'h0,
                       32'(remaining < EMPTY_CHUNK ? remaining : EMPTY_CHUNK), 64'h0};
      remaining -= EMPTY_CHUNK;
    end
    total = ACCEPTED_LOW;
    stim[entry++] = {OP_WAIT_EXPECT, 8'h00, 16'h0, 32'(first + total), 64'h0};
    stim[entry++] = {OP_WAIT_CYCLES, 8'h00, 16'h0, 32'd8, 64'h0};
    read_counts(entry, total, total);
    stim[entry++] = {OP_READ, STATUS_ADDRESS, 16'h0, 32'h0, 64'h13F};

    // one slice at a time across the carry
    for (int step = 0; step < ACCEPTED_STEPS; step++) begin
      total++;
      stim[entry++] = {OP_EMPTY, 8'h00, 16'h0, 32'd1, 64'h0};
      stim[entry++] = {OP_WAIT_EXPECT, 8'h00, 16'h0, 32'(first + total), 64'h0};
      stim[entry++] = {OP_WAIT_CYCLES, 8'h00, 16'h0, 32'd8, 64'h0};
      read_counts(entry, total, total);
    end
    stim[entry++] = {OP_READ, STATUS_ADDRESS, 16'h0, 32'h0, 64'h13F};

    // clear
    stim[entry++] = {OP_WRITE, CONTROL_ADDRESS, 16'h1, 32'h3, 64'h0};
    stim[entry++] = {OP_WAIT_CYCLES, 8'h00, 16'h0, 32'd8, 64'h0};
    read_counts(entry, 0, 0);

    for (int number = 0; number < total; number++)
      expected[expect_entry++] = {EXPECT_WORD, 3'b0, 1'b1, empty_slice_id(number), 8'(number), 24'h0};
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // The reset operation asserts rst_n, releases it after the given number of
  // low edges, and ends at E0 so that the next operations start in the first
  // cycle after reset.
  function automatic bit step_reset(int length);
    if (op_count == 0) begin
      op_count      = 1;
      rst_next      = 1'b0;
      send_position = 0;
      send_queue.delete();
      register_clear();
      skip_segment();
      return 1'b0;
    end
    if (op_count == 1) begin
      if (seen_rst_n === 1'b0 && low_run >= length) begin
        rst_next = 1'b1;
        op_count = 2;
      end
      return 1'b0;
    end
    if (seen_rst_n === 1'b1) begin
      first_after_reset = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit step_operation();
    logic [7:0]  code;
    logic [7:0]  address;
    logic [15:0] aux;
    logic [31:0] x;
    logic [63:0] y;

    if (!op_started) begin
      op_started    = 1'b1;
      op_start_edge = edge_count;
      op_count      = 0;
    end

    if (booting) begin
      if (!step_reset(BOOT_RESET))
        return 1'b0;
      booting = 1'b0;
      return 1'b1;
    end

    {code, address, aux, x, y} = stim[program_counter];

    case (code)
      OP_SEND: begin
        send_queue.push_back({aux[15:8], aux[0], y});
        return 1'b1;
      end

      OP_WRITE, OP_WRITE_ASYNC: begin
        if (op_count == 0) begin
          if (write_state != CHANNEL_IDLE)
            return 1'b0;
          write_address = address;
          write_data    = x;
          write_strobe  = aux[3:0];
          write_state   = CHANNEL_PENDING;
          op_count      = 1;
        end
        return code == OP_WRITE_ASYNC || write_state == CHANNEL_IDLE;
      end

      OP_READ, OP_READ_ASYNC, OP_READ_ID: begin
        if (op_count == 0) begin
          if (read_state != CHANNEL_IDLE)
            return 1'b0;
          read_address  = (code == OP_READ_ID) ? 8'h28 : address;
          read_expected = x;
          read_mask     = (code == OP_READ_ID) ? 32'h0 : y[31:0];
          read_is_id    = (code == OP_READ_ID);
          read_state    = CHANNEL_PENDING;
          op_count      = 1;
        end
        return code == OP_READ_ASYNC || read_state == CHANNEL_IDLE;
      end

      OP_READ_WRITE: begin
        if (op_count == 0) begin
          if (write_state != CHANNEL_IDLE || read_state != CHANNEL_IDLE)
            return 1'b0;
          write_address     = address;
          write_data        = x;
          write_strobe      = aux[3:0];
          write_state       = CHANNEL_PENDING;
          read_address      = address;
          read_mask         = 32'hFFFF_FFFF;
          read_paired       = 1'b1;
          paired_old        = y[63:32];
          paired_new        = y[31:0];
          paired_write_edge = MAX_EDGES;
          read_state        = CHANNEL_PENDING;
          op_count          = 1;
        end
        return write_state == CHANNEL_IDLE && read_state == CHANNEL_IDLE;
      end

      OP_FLOOD: begin
        if (op_count == 0) begin
          for (int index = 0; index < int'(x); index++)
            send_queue.push_back({8'd0, 1'b1, 16'd0, 8'(index), 8'(flood_count + index),
                                  32'(flood_count + index)});
          flood_count += int'(x);
          op_count = 1;
        end
        if (send_queue.size() != 0)
          return 1'b0;
        if (edge_count - op_start_edge > int'(x))
          fail($sformatf("%0d one-word slices took %0d cycles", x, edge_count - op_start_edge));
        return 1'b1;
      end

      OP_EMPTY: begin
        if (op_count == 0) begin
          for (int index = 0; index < int'(x); index++)
            queue_empty_slice(empty_count + index);
          empty_count += int'(x);
          op_count = 1;
        end
        if (send_queue.size() != 0)
          return 1'b0;
        if (edge_count - op_start_edge > SLICE_WORDS * int'(x))
          fail($sformatf("%0d empty slices took %0d cycles", x, edge_count - op_start_edge));
        return 1'b1;
      end

      OP_HOLD: begin
        hold_index = int'(x);
        return 1'b1;
      end

      OP_WAIT_AXI:
        return write_state == CHANNEL_IDLE && read_state == CHANNEL_IDLE;

      OP_WAIT_SENT:
        return send_queue.size() == 0;

      OP_WAIT_EXPECT:
        return expect_index >= int'(x);

      OP_WAIT_CYCLES:
        return edge_count - op_start_edge >= int'(x);

      OP_RESET:
        return step_reset(int'(x));

      OP_KNOBS: begin
        gap_percent                    = int'(aux[7:0]);
        back_pressure_percent          = int'(aux[15:8]);
        register_back_pressure_percent = int'(x[7:0]);
        return 1'b1;
      end

      OP_CHECK_STALL: begin
        if (op_count > 0 && s_axis_tvalid !== 1'b1)
          fail("no slice word offered during a stall check");
        if (op_count > 0 && seen_s_tready !== 1'b0)
          fail("s_axis_tready high at a slice boundary with CONTROL.enable low");
        op_count++;
        return op_count > int'(x);
      end

      OP_REPORT: begin
        case (int'(aux))
          REPORT_WORKLOAD, REPORT_MIXED:
            report_throughput(int'(aux));
          REPORT_WINDOW_START:
            window_start_ns = $realtime;
          REPORT_WINDOW_END: begin
            $display("FIGURE window_start_ns %0d", int'(window_start_ns));
            $display("FIGURE window_end_ns %0d", int'($realtime));
          end
          default:
            fail($sformatf("unknown report mode %0d", aux));
        endcase
        return 1'b1;
      end

      OP_END: begin
        if (expected[expect_index][71:68] != EXPECT_END || send_queue.size() != 0 ||
            write_state != CHANNEL_IDLE || read_state != CHANNEL_IDLE)
          return 1'b0;
        op_count++;
        if (op_count >= END_QUIET)
          finished = 1'b1;
        return 1'b0;
      end

      default: begin
        fail($sformatf("unknown operation %h at entry %0d", code, program_counter));
        finished = 1'b1;
        return 1'b0;
      end
    endcase
  endfunction

  function automatic void sequencer();
    bit boot_step;

    while (!finished) begin
      boot_step = booting;
      if (!step_operation()) begin
        if (edge_count - op_start_edge > WAIT_LIMIT) begin
          fail($sformatf("watchdog: operation %h at entry %0d waited %0d cycles (results checked %0d)",
                         stim[program_counter][127:120], program_counter, WAIT_LIMIT, results_checked));
          finish_run();
        end
        break;
      end
      op_started = 1'b0;
      if (!boot_step)
        program_counter++;
      if (program_counter >= STIM_DEPTH) begin
        fail("stimulus ran past its end");
        finish_run();
      end
    end
  endfunction

  // ==========================================================================
  // Edge
  // ==========================================================================

  function automatic void on_edge();
    bit checked;
    bit s_fire;
    bit m_fire;
    bit register_edge_now;
    int since;

    checked = 1'b0;
    since   = edge_count - reset_end_edge;

    // checks on the values that this edge samples
    if (prior_rst_n === 1'b0) begin
      if (low_run >= RESET_SETTLE) begin
        check_in_reset();
        checked = 1'b1;
      end
    end
    else if (out_of_reset) begin
      check_running(since);
      checked = 1'b1;
    end

    // transfers
    s_fire = s_axis_tvalid && seen_s_tready === 1'b1;
    m_fire = seen_m_tvalid === 1'b1 && m_axis_tready;
    if (s_fire)
      take_input();
    if (m_fire)
      take_result();

    register_edge_now = out_of_reset && prior_rst_n === 1'b1 && seen_rst_n === 1'b1 && seen_phase === 1'b1;
    if (register_edge_now)
      register_edge(since);

    // reset tracking
    if (seen_rst_n === 1'b0)
      low_run++;
    else begin
      if (prior_rst_n === 1'b0 && low_run > 0) begin
        reset_end_edge = edge_count;
        out_of_reset   = 1'b1;
        ready_seen     = 1'b0;
      end
      low_run = 0;
    end

    // remember this edge
    prior_rst_n    = seen_rst_n;
    prior_phase    = seen_phase;
    prior_checked  = checked;
    prior_m_tvalid = seen_m_tvalid;
    prior_m_tdata  = seen_m_tdata;
    prior_m_tlast  = seen_m_tlast;
    prior_m_fire   = m_fire;
    prior_awready  = seen_awready;
    prior_wready   = seen_wready;
    prior_bvalid   = seen_bvalid;
    prior_arready  = seen_arready;
    prior_rvalid   = seen_rvalid;
    prior_rdata    = seen_rdata;
    prior_b_fire   = register_edge_now && seen_bvalid === 1'b1 && s_axil_bready;
    prior_r_fire   = register_edge_now && seen_rvalid === 1'b1 && s_axil_rready;
  endfunction

  // ==========================================================================
  // Drive, a fifth of a cycle after each edge
  // ==========================================================================

  function automatic void drive(bit after_register_edge, bit s_fired);
    rst_n = rst_next;

    if (!rst_next) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata  = {next_random(), next_random()};
      s_axis_tlast  = 1'b0;
      m_axis_tready = 1'b0;
      register_clear();
      return;
    end

    // slice input
    if (s_fired)
      s_axis_tvalid = 1'b0;
    if (!s_axis_tvalid && send_queue.size() > 0 && (first_after_reset || !chance(gap_percent))) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = send_queue[0][63:0];
      s_axis_tlast  = send_queue[0][64];
      offer_edge    = edge_count;
    end
    else if (!s_axis_tvalid) begin
      s_axis_tdata = {next_random(), next_random()};
      s_axis_tlast = next_random() % 2 == 0;
    end

    // result stream
    m_axis_tready = first_after_reset || !chance(back_pressure_percent);
    if (hold_index != 0 && expect_index >= hold_index)
      m_axis_tready = 1'b0;

    // register interface
    if (after_register_edge)
      register_drive();

    first_after_reset = 1'b0;
  endfunction

  // ==========================================================================
  // Main loop
  // ==========================================================================

  initial begin : main
    bit s_fired;
    bit after_register_edge;

    // run settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps      = int'(period_ns * 1000.0);
    drive_delay_ns = period_ps / 5 / 1000.0;

    // vectors
    for (int index = 0; index < STIM_DEPTH; index++)
      stim[index] = '0;
    for (int index = 0; index < EXPECT_DEPTH; index++)
      expected[index] = '0;
    if (test_name == "counters")
      build_counters_run();
    else if (test_name == "random") begin
      $readmemh($sformatf("tests/cases/random_%0d.stim.hex", seed), stim);
      $readmemh($sformatf("tests/cases/random_%0d.expect.hex", seed), expected);
    end
    else begin
      $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
      $readmemh({"tests/cases/", test_name, ".expect.hex"}, expected);
    end

    // bench state
    edge_count        = 0;
    edge_limit        = (test_name == "counters") ? COUNTER_EDGES : MAX_EDGES;
    errors            = 0;
    finished          = 1'b0;
    prior_rst_n       = 1'b0;
    prior_phase       = 1'b0;
    prior_checked     = 1'b0;
    prior_m_tvalid    = 1'b0;
    prior_m_tdata     = '0;
    prior_m_tlast     = 1'b0;
    prior_m_fire      = 1'b0;
    prior_awready     = 1'b0;
    prior_wready      = 1'b0;
    prior_bvalid      = 1'b0;
    prior_arready     = 1'b0;
    prior_rvalid      = 1'b0;
    prior_rdata       = '0;
    prior_b_fire      = 1'b0;
    prior_r_fire      = 1'b0;
    low_run           = 0;
    reset_end_edge    = 0;
    out_of_reset      = 1'b0;
    ready_seen        = 1'b0;
    rst_next          = 1'b0;
    last_m_tdata      = '0;
    last_m_tlast      = 1'b0;
    last_rdata        = '0;
    random_state      = 32'h9E37_79B9 ^ seed;
    gap_percent                    = 0;
    back_pressure_percent          = 0;
    register_back_pressure_percent = 0;
    send_queue.delete();
    offer_edge        = 0;
    send_position     = 0;
    send_count        = 0;
    first_after_reset = 1'b0;
    expect_index      = 0;
    results_checked   = 0;
    hold_index        = 0;
    write_edge        = 0;
    read_edge         = 0;
    paired_write_edge = MAX_EDGES;
    lanes             = 0;
    program_counter   = 0;
    op_started        = 1'b0;
    op_start_edge     = 0;
    op_count          = 0;
    booting           = 1'b1;
    flood_count       = 0;
    empty_count       = 0;
    window_start_ns   = 0.0;
    full_last_edges.delete();
    full_trailer_edges.delete();
    full_trailer_times.delete();

    // inputs quiet, reset asserted
    rst_n          = 1'b0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tlast   = 1'b0;
    m_axis_tready  = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_araddr  = '0;
    register_clear();
    scan_en        = 1'b0;
    scan_in        = '0;

    $display("run %s, seed %0d, period %0d ps", test_name, seed, period_ps);
    if (stim[0][127:120] == OP_END || expected[0][71:68] != EXPECT_SEGMENT) begin
      fail("no vectors loaded for this run");
      finish_run();
    end

    clk = 1'b0;
    fork
      run_clock();
    join_none

    while (!finished) begin
      @(negedge clk);
      sample();

      @(posedge clk);
      edge_count++;
      on_edge();
      after_register_edge = out_of_reset && seen_phase === 1'b1;
      s_fired = s_axis_tvalid && seen_s_tready === 1'b1;
      sequencer();
      if (edge_count >= edge_limit) begin
        fail("watchdog: edge limit reached");
        finish_run();
      end

      #(drive_delay_ns);
      drive(after_register_edge, s_fired);
    end

    $display("run %s: %0d cycles, %0d result words checked", test_name, edge_count, results_checked);
    finish_run();
  end

endmodule
