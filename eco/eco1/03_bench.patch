--- a/tb/griselinia_cs_tb.sv
+++ b/tb/griselinia_cs_tb.sv
@@ -33,6 +33,9 @@
   localparam int ACCEPTED_STEPS = 3;
   localparam int COUNTER_EDGES  = 2350000;
 
+  // vectors of the ECO copy, read from the repository root
+  localparam string CASES = "build/eco1/src/tests/cases/";
+
   // register addresses that the counter runs use
   localparam logic [7:0] CONTROL_ADDRESS    = 8'h00;
   localparam logic [7:0] ITERATIONS_ADDRESS = 8'h04;
@@ -62,6 +65,7 @@
   localparam logic [7:0] OP_READ_ID     = 8'h0F;
   localparam logic [7:0] OP_FLOOD       = 8'h10;
   localparam logic [7:0] OP_EMPTY       = 8'h11;
+  localparam logic [7:0] OP_MEET        = 8'h12;
   localparam logic [7:0] OP_HOLD        = 8'h13;
 
   // report modes
@@ -267,6 +271,11 @@
   int           flood_count;
   int           empty_count;
 
+  // malformed word that meets a register write
+  bit           meet_queued;
+  bit           meet_due;
+  int           meet_take_edge;
+
   // throughput
   int           full_last_edges    [$];
   int           full_trailer_edges [$];
@@ -481,6 +490,10 @@
     if (limit != 0 && edge_count - offer_edge > limit)
       fail($sformatf("slice word %h taken %0d cycles after it was offered, limit %0d",
                      data, edge_count - offer_edge, limit));
+    if (meet_queued) begin
+      meet_take_edge = edge_count;
+      meet_queued    = 1'b0;
+    end
     if (send_position == 0)
       send_count = int'(data[47:40]);
     if (s_axis_tlast) begin
@@ -538,7 +551,7 @@
                          register_name(read_address), seen_rdata, wanted, read_mask));
         if (read_is_id) begin
           lanes = int'(seen_rdata[7:0]);
-          if (seen_rdata[31:8] !== 24'h4743_01 || !(lanes inside {3, 4}))
+          if (seen_rdata[31:8] !== 24'h4743_02 || !(lanes inside {3, 4}))
             fail($sformatf("ID register reads %h", seen_rdata));
         end
         last_rdata  = seen_rdata;
@@ -690,13 +703,13 @@
     stim[entry++] = {OP_READ, RETIRED_ADDRESS, 16'h0, 32'd1, 64'hFFFF_FFFF};
     stim[entry++] = {OP_READ, MALFORMED_ADDRESS, 16'h0, 32'(total), 64'hFFFF_FFFF};
 
-    // clear, which leaves the sticky status bit alone
+    // clear, which also clears the sticky status bit
     stim[entry++] = {OP_WRITE, CONTROL_ADDRESS, 16'h1, 32'h3, 64'h0};
     stim[entry++] = {OP_WAIT_CYCLES, 8'h00, 16'h0, 32'd8, 64'h0};
     stim[entry++] = {OP_READ, MALFORMED_ADDRESS, 16'h0, 32'd0, 64'hFFFF_FFFF};
     stim[entry++] = {OP_READ, ACCEPTED_ADDRESS, 16'h0, 32'd0, 64'hFFFF_FFFF};
     stim[entry++] = {OP_READ, RETIRED_ADDRESS, 16'h0, 32'd0, 64'hFFFF_FFFF};
-    stim[entry++] = {OP_READ, STATUS_ADDRESS, 16'h0, 32'h100, 64'h100};
+    stim[entry++] = {OP_READ, STATUS_ADDRESS, 16'h0, 32'h0, 64'h100};
     stim[entry++] = {OP_FLOOD, 8'h00, 16'h0, 32'd1, 64'h0};
     stim[entry++] = {OP_WAIT_CYCLES, 8'h00, 16'h0, 32'd8, 64'h0};
     stim[entry++] = {OP_READ, MALFORMED_ADDRESS, 16'h0, 32'd1, 64'hFFFF_FFFF};
@@ -910,6 +923,40 @@
         return 1'b1;
       end
 
+      // A malformed word and a write each reach the flag and the counters
+      // three core edges after they are taken, so the word must be taken at
+      // the edge that accepts the write. awready rises one reg_clk cycle
+      // ahead, and the word is offered at the core edge between.
+      OP_MEET: begin
+        if (op_count == 0) begin
+          if (write_state != CHANNEL_IDLE || send_queue.size() != 0)
+            return 1'b0;
+          write_address  = address;
+          write_data     = x;
+          write_strobe   = aux[3:0];
+          write_state    = CHANNEL_PENDING;
+          meet_take_edge = 0;
+          op_count       = 1;
+        end
+        if (op_count == 1 && write_state == CHANNEL_ADDRESS && seen_awready === 1'b1 &&
+            seen_phase === 1'b0) begin
+          send_queue.push_back({8'd0, 1'b1, y});
+          meet_queued = 1'b1;
+          meet_due    = 1'b1;
+          op_count    = 2;
+        end
+        if (op_count == 1 && write_state != CHANNEL_PENDING && write_state != CHANNEL_ADDRESS) begin
+          fail("write accepted before its malformed word was offered");
+          return 1'b1;
+        end
+        if (write_state != CHANNEL_IDLE || meet_queued)
+          return 1'b0;
+        if (meet_take_edge != write_edge)
+          fail($sformatf("malformed word not taken with the write that it meets (offset %0d core cycles)",
+                         meet_take_edge - write_edge));
+        return 1'b1;
+      end
+
       OP_WAIT_AXI:
         return write_state == CHANNEL_IDLE && read_state == CHANNEL_IDLE;
 
@@ -1085,11 +1132,12 @@
     // slice input
     if (s_fired)
       s_axis_tvalid = 1'b0;
-    if (!s_axis_tvalid && send_queue.size() > 0 && (first_after_reset || !chance(gap_percent))) begin
+    if (!s_axis_tvalid && send_queue.size() > 0 && (first_after_reset || meet_due || !chance(gap_percent))) begin
       s_axis_tvalid = 1'b1;
       s_axis_tdata  = send_queue[0][63:0];
       s_axis_tlast  = send_queue[0][64];
       offer_edge    = edge_count;
+      meet_due      = 1'b0;
     end
     else if (!s_axis_tvalid) begin
       s_axis_tdata = {next_random(), next_random()};
@@ -1134,12 +1182,12 @@
     if (test_name == "counters")
       build_counters_run();
     else if (test_name == "random") begin
-      $readmemh($sformatf("tests/cases/random_%0d.stim.hex", seed), stim);
-      $readmemh($sformatf("tests/cases/random_%0d.expect.hex", seed), expected);
+      $readmemh($sformatf("%srandom_%0d.stim.hex", CASES, seed), stim);
+      $readmemh($sformatf("%srandom_%0d.expect.hex", CASES, seed), expected);
     end
     else begin
-      $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
-      $readmemh({"tests/cases/", test_name, ".expect.hex"}, expected);
+      $readmemh({CASES, test_name, ".stim.hex"}, stim);
+      $readmemh({CASES, test_name, ".expect.hex"}, expected);
     end
 
     // bench state
@@ -1193,6 +1241,9 @@
     booting           = 1'b1;
     flood_count       = 0;
     empty_count       = 0;
+    meet_queued       = 1'b0;
+    meet_due          = 1'b0;
+    meet_take_edge    = 0;
     window_start_ns   = 0.0;
     full_last_edges.delete();
     full_trailer_edges.delete();
--- a/tests/cases/config.expect.hex
+++ b/tests/cases/config.expect.hex
@@ -357,4 +357,7 @@
 1000000029d102aaab
 1000000029d107ffff
 1100000029d1000803
+10ec000016ec00009b
+10ec000016ec0103c4
+11ec000016ec000202
 000000000000000000
--- a/tests/cases/config.stim.hex
+++ b/tests/cases/config.stim.hex
@@ -30,7 +30,7 @@
 09000000000000010000000000000000
 0a000000000000180000000000000000
 042400000000000000000000ffffffff
-042800004743010000000000ffffff00
+042800004743020000000000ffffff00
 042c00000000000000000000ffffffff
 04fc00000000000000000000ffffffff
 021000010000a5a50000000000000000
@@ -46,7 +46,7 @@
 020c0000000000000000000000000000
 040c00000000ff0000000000ffffffff
 0204000f000000000000000000000000
-040400000000000100000000ffffffff
+040400000000001000000000ffffffff
 0204000f000000110000000000000000
 040400000000001000000000ffffffff
 0204000f0000001f0000000000000000
@@ -60,7 +60,7 @@
 0204000f000000010000000000000000
 040400000000000100000000ffffffff
 02040001000000000000000000000000
-040400000000000100000000ffffffff
+040400000000001000000000ffffffff
 0208000f000000ff0000000000000000
 040800000000000f00000000ffffffff
 0208000f000000100000000000000000
@@ -76,7 +76,7 @@
 0280000fffffffff0000000000000000
 02fc000fffffffff0000000000000000
 040000000000000100000000ffffffff
-040400000000000100000000ffffffff
+040400000000001000000000ffffffff
 040800000000000000000000ffffffff
 040c00000000ff0000000000ffffffff
 04100000000012a500000000ffffffff
@@ -105,7 +105,7 @@
 09000000000000010000000000000000
 0a000000000000180000000000000000
 042400000000000000000000ffffffff
-042800004743010000000000ffffff00
+042800004743020000000000ffffff00
 042c00000000000000000000ffffffff
 04fc00000000000000000000ffffffff
 0200000f000000000000000000000000
@@ -114,7 +114,7 @@
 040000000000000100000000ffffffff
 0610000f00000077000012a500000077
 060c0002000012340000ff0000001200
-0604000f000000000000000100000001
+0604000f000000000000001000000010
 0608000f000000070000000000000007
 0614000fffffffff0000000000000000
 0640000fffffffff0000000000000000
@@ -2396,29 +2396,71 @@
 07000000000000000000000000000000
 09000000000001660000000000000000
 0a000000000000180000000000000000
+0210000f000000000000000000000000
+0204000f000000000000000000000000
+040400000000001000000000ffffffff
+0100000000000000000002ecec000016
+010000000000000040028200141000a0
+0100000000000000400fa2007d1003e8
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000000000000000000000000000000
+01000001000000000000000004210000
+08000000000000000000000000000000
+07000000000000000000000000000000
+09000000000001690000000000000000
+0a000000000000180000000000000000
 08000000000000000000000000000000
 07000000000000000000000000000000
-09000000000001660000000000000000
+09000000000001690000000000000000
 0a000000000000180000000000000000
 041400000000000000000000ffffffff
 08000000000000000000000000000000
 07000000000000000000000000000000
-09000000000001660000000000000000
+09000000000001690000000000000000
 0a000000000000180000000000000000
-041800000000001100000000ffffffff
+041800000000001200000000ffffffff
 08000000000000000000000000000000
 07000000000000000000000000000000
-09000000000001660000000000000000
+09000000000001690000000000000000
 0a000000000000180000000000000000
-041c00000000001100000000ffffffff
+041c00000000001200000000ffffffff
 08000000000000000000000000000000
 07000000000000000000000000000000
-09000000000001660000000000000000
+09000000000001690000000000000000
 0a000000000000180000000000000000
 042000000000000000000000ffffffff
 08000000000000000000000000000000
 07000000000000000000000000000000
-09000000000001660000000000000000
+09000000000001690000000000000000
 0a000000000000180000000000000000
-042400000000003a00000000ffffffff
+042400000000003c00000000ffffffff
 00000000000000000000000000000000
--- a/tests/cases/hazard.stim.hex
+++ b/tests/cases/hazard.stim.hex
@@ -30,7 +30,7 @@
 09000000000000010000000000000000
 0a000000000000180000000000000000
 042400000000000000000000ffffffff
-042800004743010000000000ffffff00
+042800004743020000000000ffffff00
 042c00000000000000000000ffffffff
 04fc00000000000000000000ffffffff
 0100000000000000000060b900000001
--- a/tests/cases/idle.stim.hex
+++ b/tests/cases/idle.stim.hex
@@ -30,7 +30,7 @@
 09000000000000010000000000000000
 0a000000000000180000000000000000
 042400000000000000000000ffffffff
-042800004743010000000000ffffff00
+042800004743020000000000ffffff00
 042c00000000000000000000ffffffff
 04fc00000000000000000000ffffffff
 0100000000000000000000d400000001
--- a/tests/cases/malformed.expect.hex
+++ b/tests/cases/malformed.expect.hex
@@ -90,4 +90,265 @@
 100000001a8f010007
 100000001a8f020006
 110000001a8f000303
+100000001ba70002b9
+100000001ba701002f
+100000001ba702014e
+100000001ba7030ade
+100000001ba7040075
+100000001ba706008b
+100000001ba707017a
+100000001ba7080eeb
+100000001ba70a0b3a
+100000001ba70b009c
+100000001ba70d0b57
+100000001ba70e0bbe
+100000001ba70f020f
+100000001ba7100352
+100000001ba7110e90
+100000001ba7120366
+100000001ba7130397
+100000001ba71409d5
+100000001ba71501ec
+100000001ba71a0157
+100000001ba71b08a9
+100000001ba71c0f99
+100000001ba71e0069
+100000001ba72008f4
+100000001ba721019f
+100000001ba72200b8
+100000001ba72301ad
+100000001ba7250022
+100000001ba7260b23
+100000001ba7270113
+100000001ba728065c
+100000001ba72c015e
+100000001ba72e01db
+100000001ba72f0016
+100000001ba7300071
+100000001ba734012b
+100000001ba73601a2
+100000001ba7370293
+100000001ba7380738
+100000001ba7390037
+100000001ba73a013c
+100000001ba73b004e
+100000001ba73c0113
+100000001ba73d0f40
+100000001ba73f012f
+100000001ba7400224
+100000001ba7420160
+100000001ba7430250
+100000001ba746009d
+100000001ba74709a7
+100000001ba7480100
+100000001ba749013b
+100000001ba74c0124
+100000001ba74d0347
+100000001ba753035b
+100000001ba75404f5
+100000001ba7560825
+100000001ba7570148
+100000001ba75b082a
+100000001ba75d05e8
+100000001ba75e01df
+100000001ba75f0ef7
+110000001ba700603e
+100000001cc0000049
+100000001cc0010045
+100000001cc0020028
+100000001cc00307ae
+100000001cc0040b15
+100000001cc0050754
+100000001cc00600df
+100000001cc00704f8
+100000001cc00900b7
+100000001cc00a0035
+100000001cc00b0e9d
+100000001cc00d01f4
+100000001cc00e09bf
+100000001cc01000bc
+100000001cc012003f
+100000001cc014058a
+100000001cc0150124
+100000001cc0170344
+100000001cc01806a1
+100000001cc01a003e
+100000001cc01c00d3
+100000001cc01f00de
+100000001cc0200a9d
+100000001cc021041a
+100000001cc02200c0
+100000001cc023013a
+100000001cc024094b
+100000001cc02502a9
+100000001cc0270052
+100000001cc02800ca
+100000001cc0290067
+100000001cc02a10ae
+100000001cc02b0946
+100000001cc02d008d
+100000001cc02e0091
+100000001cc02f0129
+100000001cc0310dac
+100000001cc032019d
+100000001cc0340766
+100000001cc03502a8
+100000001cc03705d3
+100000001cc03800a5
+100000001cc0390056
+100000001cc03a0132
+100000001cc03b0cef
+100000001cc03c0051
+100000001cc03d0899
+100000001cc03e0052
+100000001cc03f0032
+100000001cc0400466
+100000001cc0410665
+100000001cc04206f4
+100000001cc0440aac
+100000001cc046018f
+100000001cc0470154
+100000001cc04801f9
+100000001cc0490786
+100000001cc04b0baf
+100000001cc04c0028
+100000001cc04d0001
+100000001cc04f063d
+100000001cc0500dde
+100000001cc05101d2
+100000001cc0530b21
+100000001cc057011e
+100000001cc0590c83
+100000001cc05a01f1
+100000001cc05c0a4d
+100000001cc05f001a
+110000001cc0006045
+100000001d09000009
+100000001d0901009a
+100000001d090301b0
+100000001d09040084
+100000001d090601d7
+100000001d0908008d
+100000001d090b0759
+100000001d090c013e
+100000001d090d0005
+100000001d0911055b
+100000001d0913024d
+100000001d09140a12
+100000001d09150069
+100000001d09160128
+100000001d091809cd
+100000001d09190447
+100000001d091b0a18
+100000001d091c05e9
+100000001d091e00d3
+100000001d09230146
+100000001d0925004d
+100000001d092701d3
+100000001d09280282
+100000001d09290091
+100000001d092a04a5
+100000001d092d08c6
+100000001d092e0087
+100000001d092f0023
+100000001d09320001
+100000001d0933022e
+100000001d093401fc
+100000001d0935001a
+100000001d09370038
+100000001d093a0058
+100000001d093b00e4
+100000001d093c077f
+100000001d093d0d93
+100000001d093e00e4
+100000001d093f0823
+100000001d0942089a
+100000001d0943002a
+100000001d0945012a
+100000001d09460eda
+100000001d094700a9
+100000001d09480179
+100000001d094b0011
+100000001d094c00a3
+100000001d094d008a
+100000001d094e0273
+100000001d094f08c3
+100000001d09510f39
+100000001d09530c40
+100000001d0955077b
+100000001d09560100
+100000001d09590206
+100000001d095a0032
+100000001d095b039c
+100000001d095d042f
+100000001d095f0870
+110000001d0900603b
+100000001ee6010243
+100000001ee6020375
+100000001ee603006e
+100000001ee6050044
+100000001ee6060291
+100000001ee6070297
+100000001ee60807ae
+100000001ee6091035
+100000001ee60a02e0
+100000001ee60b002b
+100000001ee60d0716
+100000001ee60f0892
+100000001ee610010d
+100000001ee6110880
+100000001ee613084b
+100000001ee6190035
+100000001ee61a03ad
+100000001ee61b073a
+100000001ee61d03a6
+100000001ee61e004a
+100000001ee62300b1
+100000001ee625023a
+100000001ee6260098
+100000001ee62701ea
+100000001ee62806ad
+100000001ee62b0bfd
+100000001ee62c047c
+100000001ee62f00a8
+100000001ee630002a
+100000001ee6310ed5
+100000001ee6320dd7
+100000001ee633067d
+100000001ee635014b
+100000001ee6360841
+100000001ee6370904
+100000001ee63800bb
+100000001ee6390218
+100000001ee63a014f
+100000001ee63b0083
+100000001ee63c0234
+100000001ee63d0032
+100000001ee63e04fd
+100000001ee63f01cf
+100000001ee6400838
+100000001ee6420342
+100000001ee64300cf
+100000001ee6440049
+100000001ee645008c
+100000001ee64700d9
+100000001ee64a053f
+100000001ee64b0095
+100000001ee64c0db9
+100000001ee64d041e
+100000001ee65003be
+100000001ee652023a
+100000001ee65300a9
+100000001ee65406eb
+100000001ee655019e
+100000001ee657009c
+100000001ee6580891
+100000001ee6590215
+100000001ee65a00fa
+100000001ee65b052a
+100000001ee65c029b
+100000001ee65d0133
+100000001ee65e0140
+100000001ee65f045c
+110000001ee6006043
 000000000000000000
--- a/tests/cases/malformed.stim.hex
+++ b/tests/cases/malformed.stim.hex
@@ -30,7 +30,7 @@
 09000000000000010000000000000000
 0a000000000000180000000000000000
 042400000000000000000000ffffffff
-042800004743010000000000ffffff00
+042800004743020000000000ffffff00
 042c00000000000000000000ffffffff
 04fc00000000000000000000ffffffff
 0204000f000000020000000000000000
@@ -1874,33 +1874,583 @@
 0a000000000000180000000000000000
 042400000000004000000000ffffffff
 0214000f000001000000000000000000
+0204000f000000100000000000000000
+010000010000000000000a3dde2b6f58
+0100000000000000000060a70000001b
+0100000000000000443d16600607000c
+01000000000000004c2b89e20f0f0997
+01000000000000002411092001b90026
+01000000000000002c5c822004950024
+0100000000000000443b010120740be9
+01000000000000006c003d00709001ff
+01000000000000001c23aa4003b90025
+01000000000000001026d16000181a0b
+01000000000000004400218082e5001a
+01000000000000004004636003ba127f
+0100000000000000482faf4137330009
+0100000000000000580080e00555002d
+01000000000000001800bda164a60010
+01000000000000006400c2431bb30d5a
+01000000000000005000c6a1d4b5000f
+01000000000000006800b9603f870900
+01000000000000003c4cda219d7b0f27
+0100000000000000202665c000760ba8
+010000000000000058338f6001b40a67
+01000000000000003400a2c3a9b50f20
+010000000000000068299ec2a7cd0111
+010000000000000054001580012c0526
+01000000000000003830c2e1e1551da2
+01000000000000006818e54003d1000a
+01000000000000002468dd211d510664
+01000000000000006c667a22da130601
+01000000000000002c005c80020c000f
+01000000000000001c00948002390fad
+0100000000000000183ab4a2adb60012
+01000000000000001c1059431f2c24f1
+0100000000000000205aca41763b1432
+0100000000000000180056600048000a
+0100000000000000000000005e960000
+01000000000000000000000015470000
+01000000000000000000000019b70000
+01000000000000000000000011c70000
+01000000000000000000000060180000
+01000000000000000000000014e5005c
+0100000000000000000000001d450169
+0100000000000000000000002fc40000
+01000000000000000000000066d30f83
+0100000000000000000000005a45004e
+0100000000000000000000004a160000
+0100000000000000000000000dc90000
+0100000000000000000000006ad200e6
+010000000000000000000000589e09df
+01000000000000000000000006690bb5
+0100000000000000000000005796007e
+010000000000000000000000405b005a
+010000000000000000000000027d0f15
+0100000000000000000000007b11000b
+0100000000000000000000001b0f0000
+0100000000000000000000007b3b0000
+010000000000000000000000535f0061
+010000000000000000000000291a0000
+0100000000000000000000001a5f0000
+01000000000000000000000002bf00f0
+0100000000000000000000002d3c0000
+01000000000000000000000019c5008c
+010000000000000000000000619e0000
+0100000000000000000000000da70a4d
+0100000000000000000000002e4f0104
+01000000000000000000000061c50000
+01000000000000000000000074b70000
+01000000000000000000000064360000
+01000000000000000000000049ec0000
+01000000000000000000000027da0000
+01000000000000000000000060cf005f
+0100000000000000000000007eaa0000
+0100000000000000000000002a590000
+0100000000000000000000002b840b87
+01000000000000000000000001520000
+0100000000000000000000001d490731
+01000000000000000000000074650000
+01000000000000000000000033ff0000
+01000000000000000000000070f70000
+010000000000000000000000654b0000
+01000000000000000000000036ba0000
+010000000000000000000000697b0057
+01000000000000000000000037b30068
+010000000000000000000000186f0000
+0100000000000000000000001e330000
+0100000000000000000000002d780000
+01000000000000000000000024b40000
+01000000000000000000000077720072
+0100000000000000000000001711005f
+0100000000000000000000005a750000
+01000000000000000000000008b80133
+0100000000000000000000000fd10000
+0100000000000000000000004e7a0036
+01000000000000000000000030760000
+0100000000000000000000006f000060
+0100000000000000000000007f330000
+01000000000000000000000062900fb9
+010000000000000000000000616b0000
+01000000000000000000000009f50152
+010000000000000000000000403500a9
+01000000000000000000000070670000
+01000000000000000000000076e10000
+01000000000000000000000023960000
+0100000000000000000000002b6b0000
+0100000000000000000000006f5d0000
+0100000000000000000000001b0c0000
+0100000000000000000000007b3d0608
+010000000000000000000000333f0000
+0100000000000000000000005e110000
+01000000000000000000000072e20000
+010000000000000000000000211500c2
+010000000000000000000000478e00d6
+0100000000000000000000005e8d0000
+0100000000000000000000005e3c0000
+0100000000000000000000006f8e006f
+0100000000000000000000004c720000
+0100000000000000000000005d3e0000
+010000000000000000000000696e0000
+01000000000000000000000075180401
+01000000000000000000000047810000
+010000000000000000000000575500af
+01000000000000000000000053b20000
+010000000000000000000000471a011d
+0100000000000000000000003c930000
+010000000000000000000000590e0000
+01000000000000000000000059b00066
+01000000000000000000000041ad0000
+0100000000000000000000007e3c0128
+0100000000000000000000004039053a
+01000000000000000000000025c10000
+01000001000000000000000073bd0f4b
+0100000000000000000060c00000001c
+01000000000000006c005b41d9a60e40
+01000000000000001c1e55e005561879
+01000000000000006400bc8119510005
+01000000000000002037fb40eb150005
+01000000000000004812de41f8111828
+0100000000000000502b8720060c04b4
+0100000000000000286ce221bf560010
+01000000000000002c006e01e5fa0018
+01000000000000003888db62d4130025
+010000000000000064077ec0d8d80030
+01000000000000004c3c5de00432001e
+01000000000000006c06fec004a4170c
+01000000000000002400ace1d8cd05b7
+01000000000000005000aaa1918f0006
+01000000000000003800332103930001
+0100000000000000203dad61c73701cc
+01000000000000006800ade0543416b3
+010000000000000050b5f281778b08bd
+01000000000000001c00112178ad0f38
+01000000000000001c001f2175450000
+010000000000000010117584ccf90c74
+0100000000000000240093218ded076b
+0100000000000000141b4a8002320fb8
+0100000000000000143b898097440022
+0100000000000000103bce01f05a0a2a
+01000000000000001039832000e52452
+01000000000000005c2f20e1566c15bf
+0100000000000000345ffd40035201a1
+0100000000000000486175c109910e75
+0100000000000000241a6d0289e7072a
+01000000000000001c0ac8c002951ef2
+01000000000000003c0072400144000c
+0100000000000000000000003c710000
+0100000000000000000000003b2f0000
+01000000000000000000000000380000
+010000000000000000000000589e061f
+010000000000000000000000180b0000
+010000000000000000000000445107fb
+010000000000000000000000668d0000
+01000000000000000000000051920446
+0100000000000000000000002dc30000
+0100000000000000000000002a8a0035
+01000000000000000000000055880000
+01000000000000000000000028fe0fe9
+01000000000000000000000041bf0000
+01000000000000000000000023750000
+0100000000000000000000006e390b71
+010000000000000000000000612c00c1
+0100000000000000000000004c990000
+0100000000000000000000007f0d0109
+01000000000000000000000061de0000
+01000000000000000000000037f30000
+01000000000000000000000070810000
+0100000000000000000000002cd60000
+01000000000000000000000069610000
+0100000000000000000000000e790000
+0100000000000000000000005d1a040f
+01000000000000000000000033ff0000
+0100000000000000000000004de50000
+01000000000000000000000067220000
+01000000000000000000000078410000
+010000000000000000000000321d0000
+010000000000000000000000121f005e
+01000000000000000000000024990000
+0100000000000000000000000e960000
+01000000000000000000000005150000
+01000000000000000000000067800000
+01000000000000000000000069a10000
+010000000000000000000000475a0b4d
+0100000000000000000000006018002f
+0100000000000000000000004c470000
+010000000000000000000000101b0113
+01000000000000000000000059b700b3
+0100000000000000000000004971009e
+01000000000000000000000073010f6f
+010000000000000000000000225c0000
+0100000000000000000000005fa80000
+0100000000000000000000003ca80000
+0100000000000000000000005f440000
+01000000000000000000000027af00ea
+010000000000000000000000581b0000
+0100000000000000000000006cd00c74
+010000000000000000000000339500d8
+010000000000000000000000408d0000
+01000000000000000000000021cc054e
+0100000000000000000000007a1c0000
+0100000000000000000000002fcd0000
+0100000000000000000000003f8b0000
+010000000000000000000000060e0000
+01000000000000000000000040540000
+010000000000000000000000467b0097
+01000000000000000000000065e00d29
+0100000000000000000000005dfb0000
+01000000000000000000000023be05b1
+01000000000000000000000034580000
+01000000000000000000000058dc0000
+01000000000000000000000012e50554
+010000000000000000000000753a0654
+01000000000000000000000022780000
+0100000000000000000000007f400000
+0100000000000000000000006ba40c38
+01000000000000000000000053400000
+010000000000000000000000158b0000
+01000000000000000000000065000000
+010000000000000000000000714b0000
+0100000000000000000000005d900000
+0100000000000000000000006cd20074
+01000000000000000000000046990bad
+01000000000000000000000047e40000
+01000000000000000000000010380000
+0100000000000000000000007e090000
+0100000000000000000000003c7d0618
+01000000000000000000000046990ddc
+010000000000000000000000475c0000
+0100000000000000000000002b430000
+01000000000000000000000019b40000
+0100000000000000000000004d6f0000
+010000000000000000000000414600a8
+01000000000000000000000055490000
+0100000000000000000000002c14001a
+010000000000000000000000542e0000
+01000000000000000000000062a40cab
+0100000000000000000000006c760000
+010000000000000000000000414c0000
+01000000000000000000000015120aac
+01000000000000000000000061390000
+0100000000000000000000007cba0091
+0100000100000000000000006ceb0000
+0100000000000000000060090000001d
+01000000000000001c008a8158c70005
+01000000000000004460bb6000f50329
+0100000000000000583b6302150d0eaf
+01000000000000004c25c8c0036f0ecb
+010000000000000060046cc004450007
+01000000000000004400aea005f010c6
+01000000000000003c466940226f09a0
+0100000000000000584c69221a130029
+01000000000000004c0deb20020d0005
+010000000000000058233921d9941121
+01000000000000002c342080fa09001b
+0100000000000000340f9e412af00029
+0100000000000000640098e20b660b46
+01000000000000001400934005a60ef1
+0100000000000000502a690001ed01b6
+010000000000000044008e618605001a
+01000000000000003400c2a005b00010
+010000000000000060004aa2fa670016
+0100000000000000301acda3b36a1333
+01000000000000006c482b6001f30a93
+01000000000000006400216034d8000c
+0100000000000000246329e00195000f
+01000000000000003c11c2e189b70950
+010000000000000038102300890e01ce
+01000000000000004400068071a50272
+0100000000000000180069c000fb0021
+01000000000000006000c741d2aa0e5a
+010000000000000044295ce04f701c49
+0100000000000000481f59c001290002
+01000000000000006c2444819dfb0015
+010000000000000064006a80031a0470
+010000000000000044003b00016f1048
+010000000000000000000000457100c2
+01000000000000000000000056d10000
+01000000000000000000000000620000
+01000000000000000000000008720000
+0100000000000000000000004fe20040
+0100000000000000000000003af60000
+0100000000000000000000001f7802ec
+0100000000000000000000001e8e0000
+01000000000000000000000055760000
+0100000000000000000000003cd10000
+010000000000000000000000210b0000
+010000000000000000000000715a088d
+0100000000000000000000002e4b0000
+010000000000000000000000759000d1
+0100000000000000000000005d8d0000
+01000000000000000000000023fd0000
+01000000000000000000000075a900ad
+01000000000000000000000056c90000
+010000000000000000000000467b0000
+0100000000000000000000002ed20000
+0100000000000000000000003a530b06
+01000000000000000000000006bd000c
+010000000000000000000000218c00c1
+01000000000000000000000056b80000
+01000000000000000000000018520000
+0100000000000000000000005a5e0332
+010000000000000000000000580e0120
+0100000000000000000000004e430000
+01000000000000000000000007a60000
+0100000000000000000000006ab00000
+0100000000000000000000001f23006f
+010000000000000000000000773800a3
+010000000000000000000000687f0000
+0100000000000000000000005c220000
+0100000000000000000000004b2b0102
+01000000000000000000000038450000
+01000000000000000000000046f10024
+0100000000000000000000003bb20000
+01000000000000000000000044e10000
+0100000000000000000000003e230000
+01000000000000000000000023050000
+0100000000000000000000001a730000
+0100000000000000000000001ae50000
+01000000000000000000000066710000
+01000000000000000000000076360000
+010000000000000000000000740507f7
+01000000000000000000000052560000
+010000000000000000000000718d0000
+01000000000000000000000064840000
+01000000000000000000000040eb0000
+01000000000000000000000058660000
+01000000000000000000000005a60117
+0100000000000000000000001ace0000
+01000000000000000000000060370000
+010000000000000000000000512500fd
+0100000000000000000000001e940000
+01000000000000000000000035560000
+01000000000000000000000076050000
+0100000000000000000000000ea400e2
+0100000000000000000000002e030000
+0100000000000000000000004fbb0000
+010000000000000000000000092d0da8
+0100000000000000000000005a5f004d
+01000000000000000000000026290000
+010000000000000000000000583f0000
+010000000000000000000000160d0000
+0100000000000000000000000d760851
+01000000000000000000000021cd0000
+0100000000000000000000005f9e0036
+01000000000000000000000010cc0000
+01000000000000000000000007420f21
+010000000000000000000000253a0000
+0100000000000000000000005c1700d4
+0100000000000000000000005a880000
+010000000000000000000000346d0000
+01000000000000000000000075fc0000
+010000000000000000000000584e0120
+010000000000000000000000018c003d
+01000000000000000000000042c90000
+0100000000000000000000002a3b0000
+0100000000000000000000002c8a0057
+010000000000000000000000559f0f07
+01000000000000000000000040ab0000
+0100000000000000000000001dfb0b6c
+01000000000000000000000036150000
+01000000000000000000000048fa079c
+01000000000000000000000066590000
+01000000000000000000000035110000
+0100000000000000000000003299003b
+010000000000000000000000562f0000
+010000000000000000000000559f0000
+0100000000000000000000005e320000
+010000000000000000000000111d0106
+0100000000000000000000001c4103a2
+01000000000000000000000022820000
+0100000100000000000000006cec0000
+0100000000000000000060e60000001e
+01000000000000004005bc84e6f82ac3
+01000000000000003c2d6e604933001c
+0100000000000000380018e1d9170710
+010000000000000040003e2003c60a1e
+01000000000000001c004a200185001a
+010000000000000050364ea000ce014d
+01000000000000003400a640ed350024
+01000000000000005463e960d36c001e
+01000000000000004023de40f625001f
+010000000000000018172ee1acb7034d
+01000000000000003400960003d30c11
+01000000000000005c76bee00128002b
+0100000000000000140d7d400125001d
+0100000000000000180011008a1602ee
+01000000000000003c091f404f9a0343
+01000000000000002c0068e1bc160012
+01000000000000004c008ae113b1002e
+01000000000000002426a2a000a715f8
+010000000000000018301e41026c0021
+01000000000000005400c4e1d5140edd
+01000000000000002c1ffaa2303211a0
+0100000000000000289842c1def90b86
+01000000000000003866870001fb0dce
+01000000000000006457f300056f0734
+0100000000000000303a1ee002981db3
+0100000000000000400046c4060c0000
+010000000000000028006ea1c848085d
+01000000000000004c375ea06bc4124b
+01000000000000002c003a6137fb05d4
+010000000000000040008ca00206002b
+0100000000000000503779816b0f1310
+0100000000000000100021419ccc081f
+01000000000000000000000041ae0000
+01000000000000000000000033690472
+010000000000000000000000632d029e
+01000000000000000000000078250000
+01000000000000000000000043b00000
+0100000000000000000000005d9f0000
+01000000000000000000000058600000
+01000000000000000000000055ca0150
+010000000000000000000000629e0000
+01000000000000000000000056780f64
+0100000000000000000000004b2e042c
+0100000000000000000000005c4f0000
+0100000000000000000000002a3f0000
+0100000000000000000000002d230000
+01000000000000000000000025f20000
+0100000000000000000000002c02065d
+010000000000000000000000024501e8
+0100000000000000000000002e180000
+010000000000000000000000031c0000
+0100000000000000000000005bc00000
+01000000000000000000000000c80000
+01000000000000000000000036c40000
+01000000000000000000000046f60000
+01000000000000000000000077440000
+01000000000000000000000037910000
+01000000000000000000000063f40000
+010000000000000000000000551b0000
+0100000000000000000000005b5106a9
+01000000000000000000000048890000
+0100000000000000000000005da00040
+01000000000000000000000021140000
+0100000000000000000000006b010000
+0100000000000000000000000b5900ce
+01000000000000000000000001650000
+0100000000000000000000004cb40000
+01000000000000000000000073240000
+0100000000000000000000002ac60000
+01000000000000000000000078f80000
+0100000000000000000000003805001f
+01000000000000000000000052bf0089
+0100000000000000000000001e5506a7
+01000000000000000000000018a5008d
+01000000000000000000000029590000
+0100000000000000000000005c530000
+0100000000000000000000004be00000
+01000000000000000000000020220000
+01000000000000000000000039c20000
+0100000000000000000000000b400000
+01000000000000000000000044f70000
+01000000000000000000000057340e6f
+0100000000000000000000001eb10e53
+0100000000000000000000005f570831
+0100000000000000000000007dce0000
+01000000000000000000000020fc0000
+010000000000000000000000141a0742
+01000000000000000000000078de0831
+01000000000000000000000031f80000
+0100000000000000000000000ffb010c
+010000000000000000000000077d0000
+01000000000000000000000024190000
+010000000000000000000000201f00e5
+010000000000000000000000162a00f8
+010000000000000000000000269c0000
+01000000000000000000000045230000
+01000000000000000000000004000000
+01000000000000000000000058710005
+010000000000000000000000629d0000
+010000000000000000000000368f0000
+01000000000000000000000016c40072
+01000000000000000000000049120000
+0100000000000000000000003ecb00c2
+010000000000000000000000681e0000
+010000000000000000000000116e0000
+010000000000000000000000697d0000
+01000000000000000000000023e00000
+01000000000000000000000063340009
+0100000000000000000000006df60e57
+010000000000000000000000533f0000
+01000000000000000000000050c40000
+0100000000000000000000000db60000
+010000000000000000000000141b0000
+0100000000000000000000005ec10000
+01000000000000000000000078f80000
+010000000000000000000000152e0000
+01000000000000000000000058000000
+0100000000000000000000002f870000
+01000000000000000000000055540000
+0100000000000000000000004fda002b
+010000000000000000000000478a0a96
+0100000000000000000000002db40000
+0100000000000000000000002e290000
+0100000000000000000000004b35050c
+01000000000000000000000069000000
+010000000000000000000000383a0000
+01000000000000000000000057d00000
+0100000100000000000000001d3b0000
+08000000000000000000000000000000
+0a000000000001900000000000000000
+041400000000012f000000000000013f
+0200000f000000030000000000000000
+041400000000002f000000000000013f
+042000000000000000000000ffffffff
+01000001000000000000010b334c06ff
+08000000000000000000000000000000
+0a000000000000080000000000000000
+041400000000012f000000000000013f
+0214000f000001000000000000000000
+041400000000002f000000000000013f
+041400000000002f000000000000013f
+1200000f000000030000012f8270d8d8
+0a000000000000080000000000000000
+041400000000012f000000000000013f
+042000000000000000000000ffffffff
+0214000f000001000000000000000000
+041400000000002f000000000000013f
+1214000f00000100000006052420bc5d
+0a000000000000080000000000000000
+041400000000012f000000000000013f
+042000000000000100000000ffffffff
+0214000f000001000000000000000000
 08000000000000000000000000000000
 07000000000000000000000000000000
-090000000000005b0000000000000000
+09000000000001600000000000000000
 0a000000000000180000000000000000
+01000001000000000000006ab2d0ea5a
+08000000000000000000000000000000
+0a000000000000080000000000000000
+0200000f000000030000000000000000
 08000000000000000000000000000000
 07000000000000000000000000000000
-090000000000005b0000000000000000
+09000000000001600000000000000000
+0a000000000000180000000000000000
+08000000000000000000000000000000
+07000000000000000000000000000000
+09000000000001600000000000000000
 0a000000000000180000000000000000
 041400000000000000000000ffffffff
 08000000000000000000000000000000
 07000000000000000000000000000000
-090000000000005b0000000000000000
+09000000000001600000000000000000
 0a000000000000180000000000000000
-041800000000001a00000000ffffffff
+041800000000000000000000ffffffff
 08000000000000000000000000000000
 07000000000000000000000000000000
-090000000000005b0000000000000000
+09000000000001600000000000000000
 0a000000000000180000000000000000
-041c00000000001a00000000ffffffff
+041c00000000000000000000ffffffff
 08000000000000000000000000000000
 07000000000000000000000000000000
-090000000000005b0000000000000000
+09000000000001600000000000000000
 0a000000000000180000000000000000
-042000000000001100000000ffffffff
+042000000000000000000000ffffffff
 08000000000000000000000000000000
 07000000000000000000000000000000
-090000000000005b0000000000000000
+09000000000001600000000000000000
 0a000000000000180000000000000000
-042400000000004000000000ffffffff
+042400000000000000000000ffffffff
 00000000000000000000000000000000
--- a/tests/cases/mixed.stim.hex
+++ b/tests/cases/mixed.stim.hex
@@ -30,7 +30,7 @@
 09000000000000010000000000000000
 0a000000000000180000000000000000
 042400000000000000000000ffffffff
-042800004743010000000000ffffff00
+042800004743020000000000ffffff00
 042c00000000000000000000ffffffff
 04fc00000000000000000000ffffffff
 0100000000000000000060f200000001
--- a/tests/cases/onelane.stim.hex
+++ b/tests/cases/onelane.stim.hex
@@ -30,7 +30,7 @@
 09000000000000010000000000000000
 0a000000000000180000000000000000
 042400000000000000000000ffffffff
-042800004743010000000000ffffff00
+042800004743020000000000ffffff00
 042c00000000000000000000ffffffff
 04fc00000000000000000000ffffffff
 0e000003000000000000000000000000
--- a/tests/cases/random_1.stim.hex
+++ b/tests/cases/random_1.stim.hex
@@ -30,7 +30,7 @@
 09000000000000010000000000000000
 0a000000000000180000000000000000
 042400000000000000000000ffffffff
-042800004743010000000000ffffff00
+042800004743020000000000ffffff00
 042c00000000000000000000ffffffff
 04fc00000000000000000000ffffffff
 0c00231e0000001e0000000000000000
--- a/tests/cases/random_2.stim.hex
+++ b/tests/cases/random_2.stim.hex
@@ -30,7 +30,7 @@
 09000000000000010000000000000000
 0a000000000000180000000000000000
 042400000000000000000000ffffffff
-042800004743010000000000ffffff00
+042800004743020000000000ffffff00
 042c00000000000000000000ffffffff
 04fc00000000000000000000ffffffff
 0c00231e0000001e0000000000000000
--- a/tests/cases/reset.stim.hex
+++ b/tests/cases/reset.stim.hex
@@ -30,7 +30,7 @@
 09000000000000010000000000000000
 0a000000000000180000000000000000
 042400000000000000000000ffffffff
-042800004743010000000000ffffff00
+042800004743020000000000ffffff00
 042c00000000000000000000ffffffff
 04fc00000000000000000000ffffffff
 0204000f000000010000000000000000
@@ -587,7 +587,7 @@
 01000000000000000000000029d00000
 0100000100000000000000006207008c
 0314000f000001000000000000000000
-052800004743010000000000ffffff00
+052800004743020000000000ffffff00
 07000000000000000000000000000000
 08000000000000000000000000000000
 07000000000000000000000000000000
@@ -1284,7 +1284,7 @@
 010000000000000000000000512206c8
 01000001000000000000000015c40000
 0314000f000001000000000000000000
-052800004743010000000000ffffff00
+052800004743020000000000ffffff00
 07000000000000000000000000000000
 08000000000000000000000000000000
 07000000000000000000000000000000
@@ -2334,7 +2334,7 @@
 010000000000000000000000476b0000
 0100000100000000000000003f0a0000
 0314000f000001000000000000000000
-052800004743010000000000ffffff00
+052800004743020000000000ffffff00
 07000000000000000000000000000000
 08000000000000000000000000000000
 07000000000000000000000000000000
@@ -3019,7 +3019,7 @@
 010000000000000000000000069e0000
 0100000100000000000000005bdf0000
 0314000f000001000000000000000000
-052800004743010000000000ffffff00
+052800004743020000000000ffffff00
 07000000000000000000000000000000
 08000000000000000000000000000000
 07000000000000000000000000000000
@@ -3230,7 +3230,7 @@
 09000000000003c30000000000000000
 0a000000000000180000000000000000
 042400000000000000000000ffffffff
-042800004743010000000000ffffff00
+042800004743020000000000ffffff00
 042c00000000000000000000ffffffff
 04fc00000000000000000000ffffffff
 0310000f000012340000000000000000
--- a/tests/cases/stall.stim.hex
+++ b/tests/cases/stall.stim.hex
@@ -30,7 +30,7 @@
 09000000000000010000000000000000
 0a000000000000180000000000000000
 042400000000000000000000ffffffff
-042800004743010000000000ffffff00
+042800004743020000000000ffffff00
 042c00000000000000000000ffffffff
 04fc00000000000000000000ffffffff
 0204000f000000020000000000000000
@@ -8277,7 +8277,7 @@
 0a000000000000090000000000000000
 0200000f000000030000000000000000
 0a000000000000960000000000000000
-04140000000001000000000000000100
+04140000000000000000000000000100
 042000000000000000000000ffffffff
 041800000000000000000000ffffffff
 08000000000000000000000000000000
--- a/tests/cases/workload.stim.hex
+++ b/tests/cases/workload.stim.hex
@@ -30,7 +30,7 @@
 09000000000000010000000000000000
 0a000000000000180000000000000000
 042400000000000000000000ffffffff
-042800004743010000000000ffffff00
+042800004743020000000000ffffff00
 042c00000000000000000000ffffffff
 04fc00000000000000000000ffffffff
 0100000000000000000060e700000001
--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "griselinia_cs",
   "files": [
-    "rtl/accumulator_file.sv",
-    "rtl/clock_divider.sv",
-    "rtl/clock_gate.sv",
-    "rtl/dispatch_stage.sv",
-    "rtl/event_counter.sv",
-    "rtl/gated_register.sv",
-    "rtl/lane_output.sv",
-    "rtl/lane_sequencer.sv",
-    "rtl/order_queue.sv",
-    "rtl/output_packer.sv",
-    "rtl/region_lane.sv",
-    "rtl/register_file.sv",
-    "rtl/reset_tree.sv",
-    "rtl/slice_ingest.sv",
-    "rtl/sram_1r1w_128x64.sv",
-    "rtl/sram_sp_256x64.sv",
-    "rtl/stream_skid_buffer.sv",
-    "rtl/update_datapath.sv",
-    "rtl/weight_multiplier.sv",
-    "rtl/griselinia_cs.sv"
+    "build/eco1/src/rtl/accumulator_file.sv",
+    "build/eco1/src/rtl/clock_divider.sv",
+    "build/eco1/src/rtl/clock_gate.sv",
+    "build/eco1/src/rtl/dispatch_stage.sv",
+    "build/eco1/src/rtl/event_counter.sv",
+    "build/eco1/src/rtl/gated_register.sv",
+    "build/eco1/src/rtl/lane_output.sv",
+    "build/eco1/src/rtl/lane_sequencer.sv",
+    "build/eco1/src/rtl/order_queue.sv",
+    "build/eco1/src/rtl/output_packer.sv",
+    "build/eco1/src/rtl/region_lane.sv",
+    "build/eco1/src/rtl/register_file.sv",
+    "build/eco1/src/rtl/reset_tree.sv",
+    "build/eco1/src/rtl/slice_ingest.sv",
+    "build/eco1/src/rtl/sram_1r1w_128x64.sv",
+    "build/eco1/src/rtl/sram_sp_256x64.sv",
+    "build/eco1/src/rtl/stream_skid_buffer.sv",
+    "build/eco1/src/rtl/update_datapath.sv",
+    "build/eco1/src/rtl/weight_multiplier.sv",
+    "build/eco1/src/rtl/griselinia_cs.sv"
   ],
   "inc": [],
   "clocks": [
@@ -38,11 +38,11 @@
   "bench": {
     "top": "griselinia_cs_tb",
     "files": [
-      "tb/griselinia_cs_tb.sv"
+      "build/eco1/src/tb/griselinia_cs_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -61,7 +61,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/griselinia_model.py",
+  "model": "build/eco1/src/model/griselinia_model.py",
   "macros": [
     "fakeram_256x64",
     "fakeregfile_128x64"
