// ============================================================================
// scan_shift_tb.sv : flush of every scan chain at 10 ns
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int  SETTLE    = 256;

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
  // Shift
  // ==========================================================================

  int    length [CHAINS];
  bit    invert [CHAINS];
  int    longest;
  int    cycles;
  bit    driven [CHAINS][$];
  logic  seen [CHAINS][$];
  bit [30:0] sequence_state [CHAINS];
  int    failed_chains;

  // Next input bit of a chain, from a 31-bit LFSR
  function automatic bit next_bit(int chain);
    bit feedback;
    feedback = sequence_state[chain][30] ^ sequence_state[chain][27];
    sequence_state[chain] = {sequence_state[chain][29:0], feedback};
    return feedback;
  endfunction

  // Output of one chain after edge e against the input of another driven
  // before edge e - delay + 1
  function automatic int mismatches(int chain, int source, int delay, bit flip, int first);
    int count = 0;
    for (int edge_index = first; edge_index <= cycles; edge_index++) begin
      logic expected;
      expected = driven[source][edge_index - delay + 1] ^ flip;
      if (seen[chain][edge_index - 1] !== expected)
        count++;
    end
    return count;
  endfunction

  initial begin
    // Chain lengths and inversions
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_invert%0d=%%d", chain), value) || length[chain] < 1) begin
        $error("SCAN FAIL no length or inversion given for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
      sequence_state[chain] = 31'h1234567 + 31'(chain) * 31'h01F3_5A7D;
    end
    cycles = longest + SETTLE;

    // Shift mode: every gate open, functional inputs quiet
    rst_n          = 1'b1;
    scan_en        = 1'b1;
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

    // Index 0 is never driven, so that bit k sits at index k
    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain].push_back(1'b0);
      driven[chain].push_back(next_bit(chain));
      scan_in[chain] = driven[chain][1];
    end

    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      @(posedge clk);
      #(PERIOD_NS / 5.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        driven[chain].push_back(next_bit(chain));
        scan_in[chain] = driven[chain][edge_index + 1];
      end
    end

    // Compare once each chain is full
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = mismatches(chain, chain, length[chain], invert[chain], length[chain]);
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %0d bits compared, output %s", chain, length[chain],
                 cycles - length[chain] + 1, invert[chain] ? "inverted" : "true");
        continue;
      end
      failed_chains++;
      $display("SCAN FAIL chain %0d: %0d of %0d bits wrong after %0d flops", chain, wrong,
               cycles - length[chain] + 1, length[chain]);

      // Chain and length that the output does follow, if any
      for (int source = 0; source < CHAINS; source++)
        for (int delay = 1; delay <= longest + SETTLE / 2; delay++)
          for (int flip = 0; flip < 2; flip++)
            if (mismatches(chain, source, delay, flip[0], delay) == 0)
              $display("SCAN FAIL scan_out[%0d] follows scan_in[%0d] after %0d flops, %s", chain, source, delay,
                       flip ? "inverted" : "true");
    end

    if (failed_chains == 0)
      $display("SCAN PASS %0d chains, longest %0d flops", CHAINS, longest);
    else
      $error("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
