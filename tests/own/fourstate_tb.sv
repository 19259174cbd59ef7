// ============================================================================
// fourstate_tb.sv : known outputs after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam real PERIOD_NS    = 0.941;
  localparam int  RESET_CYCLES = 16;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  BUS_TIMEOUT  = 64;

  // ==========================================================================
  // Block
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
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
  logic        reg_clk_phase;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  griselinia_cs dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Output watch
  // ==========================================================================

  // Control and data outputs. scan_out follows the chains and is not judged.
  wire [8:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                        s_axil_bvalid, s_axil_arready, s_axil_rvalid, reg_clk_phase};
  wire [99:0] data   = {m_axis_tdata, s_axil_bresp, s_axil_rdata, s_axil_rresp};

  string control_names [9] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready",
                               "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
                               "reg_clk_phase"};

  int  edge_count = 0;
  int  released_edge = 0;
  int  errors = 0;
  int  unknown_control [9];
  int  unknown_data = 0;
  int  phase_breaks = 0;
  bit  unknown_at_start;
  logic previous_phase;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Outputs are judged half a cycle after each edge
  always @(negedge clk) begin
    if (edge_count >= 3 && released_edge == 0) begin
      if ({s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
           s_axil_arready, s_axil_rvalid} !== 7'b0) begin
        if (errors < 10)
          $display("FOURSTATE FAIL edge %0d in reset: ready and valid outputs %b", edge_count,
                   {s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                    s_axil_arready, s_axil_rvalid});
        errors++;
      end
      if (reg_clk_phase !== 1'b1) begin
        if (errors < 10)
          $display("FOURSTATE FAIL edge %0d in reset: reg_clk_phase is %b", edge_count, reg_clk_phase);
        errors++;
      end
    end

    if (edge_count >= RESET_CYCLES) begin
      for (int bit_index = 0; bit_index < 9; bit_index++)
        if ($isunknown(control[8 - bit_index]))
          unknown_control[bit_index]++;
      if ($isunknown(data))
        unknown_data++;
    end

    if (released_edge != 0 && edge_count > released_edge) begin
      if (reg_clk_phase === previous_phase || $isunknown(reg_clk_phase)) begin
        if (phase_breaks < 5)
          $display("FOURSTATE FAIL edge %0d: reg_clk_phase %b after %b", edge_count, reg_clk_phase,
                   previous_phase);
        phase_breaks++;
      end
    end
    previous_phase = reg_clk_phase;
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  // The slave samples at core edges where reg_clk_phase was high just before
  task automatic read_register(input logic [7:0] address);
    int waited;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(negedge clk);
      if (reg_clk_phase === 1'b1 && s_axil_arready === 1'b1)
        break;
      if (++waited > BUS_TIMEOUT) begin
        $display("FOURSTATE FAIL read of 0x%02h: s_axil_arready is %b", address, s_axil_arready);
        errors++;
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    @(posedge clk);
    #(PERIOD_NS / 5.0);
    s_axil_arvalid = 1'b0;

    waited = 0;
    forever begin
      @(negedge clk);
      if (reg_clk_phase === 1'b1 && s_axil_rvalid === 1'b1)
        break;
      if (++waited > BUS_TIMEOUT) begin
        $display("FOURSTATE FAIL read of 0x%02h: s_axil_rvalid is %b", address, s_axil_rvalid);
        errors++;
        return;
      end
    end
    if ($isunknown(s_axil_rdata) || $isunknown(s_axil_rresp)) begin
      $display("FOURSTATE FAIL read of 0x%02h gives %h, response %b", address, s_axil_rdata, s_axil_rresp);
      errors++;
    end else begin
      $display("register 0x%02h reads %08h", address, s_axil_rdata);
    end
    @(posedge clk);
    #(PERIOD_NS / 5.0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n          = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    s_axis_tdata   = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tlast   = 1'b0;
    m_axis_tready  = 1'b1;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;

    // Minimum reset from an unknown start
    #(PERIOD_NS / 10.0);
    unknown_at_start = $isunknown(control);
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 5.0);
    rst_n = 1'b1;
    released_edge = edge_count + 1;

    repeat (IDLE_CYCLES) @(posedge clk);
    #(PERIOD_NS / 5.0);

    // Every register, configuration behind write-strobe gates included
    for (int address = 8'h00; address <= 8'h28; address += 4)
      read_register(8'(address));

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    // Verdict
    if (!unknown_at_start) begin
      $display("FOURSTATE FAIL control outputs were known before the first edge, so the start was not unknown");
      errors++;
    end
    for (int bit_index = 0; bit_index < 9; bit_index++)
      if (unknown_control[bit_index] != 0) begin
        $display("FOURSTATE FAIL %s unknown in %0d cycles after reset", control_names[bit_index],
                 unknown_control[bit_index]);
        errors++;
      end
    if (unknown_data != 0) begin
      $display("FOURSTATE FAIL data outputs unknown in %0d cycles after reset", unknown_data);
      errors++;
    end
    if (phase_breaks != 0) begin
      $display("FOURSTATE FAIL reg_clk_phase failed to alternate %0d times", phase_breaks);
      errors++;
    end

    if (errors == 0)
      $display("FOURSTATE PASS %0d cycles after a %0d-cycle reset, no control output unknown, reg_clk_phase alternates",
               edge_count - released_edge + 1, RESET_CYCLES);
    else
      $error("FOURSTATE FAIL %0d findings", errors);
    $finish;
  end

endmodule
