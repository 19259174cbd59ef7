--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -61,7 +61,7 @@
   // enable, iterations, shift, lambda, threshold
   localparam logic [41:0] CONFIGURATION_RESET = {1'b1, 5'd16, 4'd4, 16'd0, 16'd0};
 
-  localparam logic [31:0] IDENTITY = {16'h4743, 8'h01, 8'(LANES)};
+  localparam logic [31:0] IDENTITY = {16'h4743, 8'h02, 8'(LANES)};
 
   logic        write_ready;
   logic        write_raise;
@@ -199,10 +199,10 @@
   assign configuration_write = control_write | iterations_write | shift_write
                              | lambda_write | threshold_write;
 
-  // Iteration count clamped to 1 to 16
+  // Iteration count of 1 to 16, where 0 stands for 16
   always_comb begin
     if (write_data[4:0] == 5'd0) begin
-      written_iterations = 5'd1;
+      written_iterations = 5'd16;
     end else if (write_data[4:0] > 5'd16) begin
       written_iterations = 5'd16;
     end else begin
@@ -335,12 +335,13 @@
   // Status
   // ---------------------------------------------------------------------------
 
-  // A malformed slice in the same cycle as a clear leaves the bit set.
+  // Both clears act on the flag. A malformed slice in the same cycle as a
+  // clear leaves the bit set.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       malformed_status <= 1'b0;
     end else begin
-      malformed_status <= malformed_seen | (malformed_status & ~status_clear_pulse);
+      malformed_status <= malformed_seen | (malformed_status & ~status_clear_pulse & ~clear_pulse);
     end
   end
 
