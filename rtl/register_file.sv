// ============================================================================
// register_file.sv : AXI4-Lite registers, counters and status
// ============================================================================

module register_file #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reg_clk,
  input  logic             rst_n,
  input  logic             register_reset_n,
  input  logic             scan_en,
  input  logic             reg_clk_phase,

  input  logic [7:0]       s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [7:0]       s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  input  logic [LANES-1:0] lane_busy,
  input  logic             receiving,
  input  logic             pending,
  input  logic             accepted_event,
  input  logic             retired_event,
  input  logic             malformed_event,
  input  logic             result_event,

  output logic [41:0]      configuration,
  output logic             configuration_update
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] CONTROL    = 8'h00;
  localparam logic [7:0] ITERATIONS = 8'h04;
  localparam logic [7:0] SHIFT      = 8'h08;
  localparam logic [7:0] LAMBDA     = 8'h0C;
  localparam logic [7:0] THRESHOLD  = 8'h10;
  localparam logic [7:0] STATUS     = 8'h14;
  localparam logic [7:0] ACCEPTED   = 8'h18;
  localparam logic [7:0] RETIRED    = 8'h1C;
  localparam logic [7:0] MALFORMED  = 8'h20;
  localparam logic [7:0] RESULTS    = 8'h24;
  localparam logic [7:0] ID         = 8'h28;

  // enable, iterations, shift, lambda, threshold
  localparam logic [41:0] CONFIGURATION_RESET = {1'b1, 5'd16, 4'd4, 16'd0, 16'd0};

  localparam logic [31:0] IDENTITY = {16'h4743, 8'h01, 8'(LANES)};

  logic        write_ready;
  logic        write_raise;
  logic        write_fire;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        read_ready;
  logic        read_raise;
  logic        read_fire;
  logic [7:0]  read_address;
  logic [31:0] read_value;

  logic        stored_enable;
  logic [4:0]  stored_iterations;
  logic [3:0]  stored_shift;
  logic [15:0] stored_lambda;
  logic [15:0] stored_threshold;
  logic [4:0]  written_iterations;
  logic [15:0] lambda_merged;
  logic [15:0] threshold_merged;

  logic        control_write;
  logic        iterations_write;
  logic        shift_write;
  logic        lambda_write;
  logic        threshold_write;
  logic        configuration_write;
  logic        clear_write;
  logic        status_clear_write;
  logic        configuration_request;
  logic        clear_request;
  logic        status_clear_request;

  logic        configuration_pulse;
  logic        clear_pulse;
  logic        status_clear_pulse;
  logic        accepted_seen;
  logic        retired_seen;
  logic        malformed_seen;
  logic        result_seen;
  logic [31:0] accepted_count;
  logic [31:0] retired_count;
  logic [31:0] malformed_count;
  logic [31:0] result_count;
  logic        malformed_status;
  logic [31:0] status_value;

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  // Both ready outputs rise together for one cycle once address and data are
  // both offered and no response is waiting, so the write is taken whole.
  assign write_raise = ~write_ready & s_axil_awvalid & s_axil_wvalid
                     & ~(s_axil_bvalid & ~s_axil_bready);
  assign write_fire  = write_ready & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_ready   <= write_raise;
      s_axil_bvalid <= write_fire | (s_axil_bvalid & ~s_axil_bready);
    end
  end

  // No register holds a bit above 15, so only the low half is kept.
  gated_register #(.WIDTH(26)) u_write_capture (
    .clk      (reg_clk),
    .rst_n    (register_reset_n),
    .scan_en  (scan_en),
    .load     (write_raise),
    .data_in  ({s_axil_awaddr, s_axil_wdata[15:0], s_axil_wstrb[1:0]}),
    .data_out ({write_address, write_data, write_strobe})
  );

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_bresp   = 2'b00;

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  assign read_raise = ~read_ready & s_axil_arvalid & ~(s_axil_rvalid & ~s_axil_rready);
  assign read_fire  = read_ready & s_axil_arvalid;

  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      read_ready    <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_ready    <= read_raise;
      s_axil_rvalid <= read_fire | (s_axil_rvalid & ~s_axil_rready);
    end
  end

  gated_register #(.WIDTH(8)) u_read_capture (
    .clk      (reg_clk),
    .rst_n    (register_reset_n),
    .scan_en  (scan_en),
    .load     (read_raise),
    .data_in  (s_axil_araddr),
    .data_out (read_address)
  );

  // A read taken with a write to the same register samples the old value,
  // because both act at the same edge.
  gated_register #(.WIDTH(32)) u_read_data (
    .clk      (reg_clk),
    .rst_n    (register_reset_n),
    .scan_en  (scan_en),
    .load     (read_fire),
    .data_in  (read_value),
    .data_out (s_axil_rdata)
  );

  assign s_axil_arready = read_ready;
  assign s_axil_rresp   = 2'b00;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  assign control_write      = write_fire & write_address == CONTROL & write_strobe[0];
  assign iterations_write   = write_fire & write_address == ITERATIONS & write_strobe[0];
  assign shift_write        = write_fire & write_address == SHIFT & write_strobe[0];
  assign lambda_write       = write_fire & write_address == LAMBDA & |write_strobe[1:0];
  assign threshold_write    = write_fire & write_address == THRESHOLD & |write_strobe[1:0];
  assign clear_write        = control_write & write_data[1];
  assign status_clear_write = write_fire & write_address == STATUS & write_strobe[1] & write_data[8];

  assign configuration_write = control_write | iterations_write | shift_write
                             | lambda_write | threshold_write;

  // Iteration count clamped to 1 to 16
  always_comb begin
    if (write_data[4:0] == 5'd0) begin
      written_iterations = 5'd1;
    end else if (write_data[4:0] > 5'd16) begin
      written_iterations = 5'd16;
    end else begin
      written_iterations = write_data[4:0];
    end
  end

  assign lambda_merged[7:0]     = write_strobe[0] ? write_data[7:0]  : stored_lambda[7:0];
  assign lambda_merged[15:8]    = write_strobe[1] ? write_data[15:8] : stored_lambda[15:8];
  assign threshold_merged[7:0]  = write_strobe[0] ? write_data[7:0]  : stored_threshold[7:0];
  assign threshold_merged[15:8] = write_strobe[1] ? write_data[15:8] : stored_threshold[15:8];

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  gated_register #(.WIDTH(42), .RESET_VALUE(CONFIGURATION_RESET)) u_configuration (
    .clk      (reg_clk),
    .rst_n    (register_reset_n),
    .scan_en  (scan_en),
    .load     (configuration_write),
    .data_in  ({control_write    ? write_data[0]      : stored_enable,
                iterations_write ? written_iterations : stored_iterations,
                shift_write      ? write_data[3:0]    : stored_shift,
                lambda_write     ? lambda_merged      : stored_lambda,
                threshold_write  ? threshold_merged   : stored_threshold}),
    .data_out ({stored_enable, stored_iterations, stored_shift, stored_lambda, stored_threshold})
  );

  // ---------------------------------------------------------------------------
  // Requests to the core clock
  // ---------------------------------------------------------------------------

  // Each request is held for one register clock period, which is two core
  // cycles. Sampling it only where the phase is high gives one core pulse.
  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      configuration_request <= 1'b0;
      clear_request         <= 1'b0;
      status_clear_request  <= 1'b0;
    end else begin
      configuration_request <= configuration_write;
      clear_request         <= clear_write;
      status_clear_request  <= status_clear_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configuration_pulse  <= 1'b0;
      clear_pulse          <= 1'b0;
      status_clear_pulse   <= 1'b0;
      configuration_update <= 1'b0;
    end else begin
      configuration_pulse  <= configuration_request & reg_clk_phase;
      clear_pulse          <= clear_request & reg_clk_phase;
      status_clear_pulse   <= status_clear_request & reg_clk_phase;
      configuration_update <= configuration_pulse;
    end
  end

  // ---------------------------------------------------------------------------
  // West configuration stage
  // ---------------------------------------------------------------------------

  gated_register #(.WIDTH(42), .RESET_VALUE(CONFIGURATION_RESET)) u_west_stage (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (configuration_pulse),
    .data_in  ({stored_enable, stored_iterations, stored_shift, stored_lambda, stored_threshold}),
    .data_out (configuration)
  );

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_seen  <= 1'b0;
      retired_seen   <= 1'b0;
      malformed_seen <= 1'b0;
      result_seen    <= 1'b0;
    end else begin
      accepted_seen  <= accepted_event;
      retired_seen   <= retired_event;
      malformed_seen <= malformed_event;
      result_seen    <= result_event;
    end
  end

  event_counter u_accepted (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (accepted_seen),
    .clear   (clear_pulse),
    .value   (accepted_count)
  );

  event_counter u_retired (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (retired_seen),
    .clear   (clear_pulse),
    .value   (retired_count)
  );

  event_counter u_malformed (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (malformed_seen),
    .clear   (clear_pulse),
    .value   (malformed_count)
  );

  event_counter u_results (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (result_seen),
    .clear   (clear_pulse),
    .value   (result_count)
  );

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // A malformed slice in the same cycle as a clear leaves the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_status <= 1'b0;
    end else begin
      malformed_status <= malformed_seen | (malformed_status & ~status_clear_pulse);
    end
  end

  always_comb begin
    status_value            = '0;
    status_value[LANES-1:0] = lane_busy;
    status_value[4]         = receiving;
    status_value[5]         = pending;
    status_value[8]         = malformed_status;
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  always_comb begin
    case (read_address)
      CONTROL:    read_value = {31'd0, stored_enable};
      ITERATIONS: read_value = {27'd0, stored_iterations};
      SHIFT:      read_value = {28'd0, stored_shift};
      LAMBDA:     read_value = {16'd0, stored_lambda};
      THRESHOLD:  read_value = {16'd0, stored_threshold};
      STATUS:     read_value = status_value;
      ACCEPTED:   read_value = accepted_count;
      RETIRED:    read_value = retired_count;
      MALFORMED:  read_value = malformed_count;
      RESULTS:    read_value = result_count;
      ID:         read_value = IDENTITY;
      default:    read_value = 32'd0;
    endcase
  end

endmodule
