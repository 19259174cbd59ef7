// ============================================================================
// power_activity_tb.sv : testbench run with the block's activity dumped
// ============================================================================

`timescale 1ns/1ps

module power_activity_tb;

  griselinia_cs_tb bench ();

  // The dump covers exactly the power window that an earlier run of the same
  // test printed, because the activity reader averages over the whole file.
  real   window_start_ns;
  real   window_end_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("window_start_ns=%f", window_start_ns) &&
        $value$plusargs("window_end_ns=%f", window_end_ns) &&
        $value$plusargs("activity_vcd=%s", dump_file)) begin
      if (window_end_ns <= window_start_ns) begin
        $error("POWER FAIL empty window %0.1f to %0.1f ns", window_start_ns, window_end_ns);
        $finish;
      end
      #(window_start_ns);
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut);
      #(window_end_ns - window_start_ns);
      $dumpflush;
      $display("POWER window %0.1f to %0.1f ns dumped to %s", window_start_ns, window_end_ns, dump_file);
      $finish;
    end
  end

endmodule
