// ============================================================================
// mutant_ports_tb.sv : every block output printed once per core cycle
// ============================================================================

`timescale 1ns/1ps

module mutant_ports_tb;

  griselinia_cs_tb tb ();

  int cycle = 0;

  // Outputs are printed at the falling edge, where the testbench also samples
  // them. The order of the fields is fixed, because the comparison names a
  // port by its position.
  always @(negedge tb.clk) begin
    $display("PORTS %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
             cycle,
             tb.dut.reg_clk_phase,
             tb.dut.s_axis_tready,
             tb.dut.m_axis_tdata,
             tb.dut.m_axis_tvalid,
             tb.dut.m_axis_tlast,
             tb.dut.s_axil_awready,
             tb.dut.s_axil_wready,
             tb.dut.s_axil_bresp,
             tb.dut.s_axil_bvalid,
             tb.dut.s_axil_arready,
             tb.dut.s_axil_rdata,
             tb.dut.s_axil_rresp,
             tb.dut.s_axil_rvalid,
             tb.dut.scan_out);
    cycle++;
  end

endmodule
