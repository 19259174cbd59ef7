--- a/model/griselinia_model.py
+++ b/model/griselinia_model.py
@@ -30,7 +30,7 @@
 RESULTS    = 0x24
 ID         = 0x28
 
-ID_UPPER           = 0x4743_0100
+ID_UPPER           = 0x4743_0200
 STATUS_MALFORMED   = 1 << 8
 CONTROL_ENABLE     = 1 << 0
 CONTROL_CLEAR      = 1 << 1
@@ -216,21 +216,25 @@
 
     # ---- registers ---------------------------------------------------------
 
-    def write(self, address, data, strobe=0xF):
+    def write(self, address, data, strobe=0xF, malformed=False):
+        """Register write. With malformed set, a malformed slice is dropped in
+        the core cycle in which the write acts on the counters and status."""
         mask = 0
         for byte in range(4):
             if strobe >> byte & 1:
                 mask |= 0xFF << (8 * byte)
         data &= mask
         low = strobe & 1
+        clear = address == CONTROL and low and data & CONTROL_CLEAR
 
         if address == CONTROL and low:
             self.enable = data & 1
-            if data & CONTROL_CLEAR:
+            if clear:
                 self.accepted = self.retired = self.malformed = self.results = 0
+                self.sticky_malformed = 0
         elif address == ITERATIONS and low:
             count = data & 0x1F
-            self.config = replace(self.config, iterations=min(max(count, 1), 16))
+            self.config = replace(self.config, iterations=16 if count == 0 else min(count, 16))
         elif address == SHIFT and low:
             self.config = replace(self.config, shift=data & 0xF)
         elif address == LAMBDA:
@@ -240,6 +244,13 @@
         elif address == STATUS and data & STATUS_MALFORMED:
             self.sticky_malformed = 0
 
+        # A count and a clear together leave the counter at 0, and a set and a
+        # clear together leave the bit set.
+        if malformed:
+            self.sticky_malformed = 1
+            if not clear:
+                self.malformed += 1
+
     def read(self, address, lanes=4):
         """Register value with the block quiet (no slice in flight)."""
         values = {
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -36,6 +36,7 @@
 CHECK_STALL = 0x0D
 REPORT      = 0x0E
 READ_ID     = 0x0F
+MEET        = 0x12
 HOLD        = 0x13
 
 # REPORT modes
@@ -128,6 +129,13 @@
         self.op(WRITE if wait else WRITE_ASYNC, address, strobe, data)
         self.block.write(address, data, strobe)
 
+    def meet(self, address, data, header, strobe=0xF):
+        """Write, with a one-word malformed slice dropped in the core cycle in
+        which the write's clear acts. The testbench takes the word at the edge
+        that accepts the write, which lines the two up."""
+        self.op(MEET, address, strobe, data, header)
+        self.block.write(address, data, strobe, malformed=True)
+
     def read(self, address, mask=gm.MASK32, wait=True, expected=None):
         if expected is None:
             if address in (gm.STATUS, gm.ACCEPTED, gm.RETIRED, gm.MALFORMED, gm.RESULTS):
@@ -258,6 +266,15 @@
     return uniform_slice(rng, slice_id, count)
 
 
+def sixteen_step_slice(slice_id):
+    """Two crossings that gain charge in each of sixteen iterations."""
+    item = Slice(slice_id, 0xEC)
+    item.groups[0] = Group((160, 160, 160), (16, 16, 16))
+    item.groups[1] = Group((1000, 1000, 1000), (16, 16, 16))
+    item.crossings = [Crossing(0, 0, 0, 0), Crossing(1, 1, 1, 0)]
+    return item
+
+
 def empty_slice(scenario):
     return Slice(scenario.new_slice_id(), scenario.rng.randrange(256))
 
@@ -486,6 +503,14 @@
         scenario.op(WAIT_SENT)
         scenario.cycles(100)
         scenario.read(gm.STATUS, mask=(1 << lanes) - 1, expected=(1 << lanes) - 1)
+
+    # zero iterations stand for sixteen
+    # The slice goes last, so that a block which runs one iteration instead
+    # fails no earlier check of the run.
+    scenario.write(gm.THRESHOLD, 0)
+    scenario.write(gm.ITERATIONS, 0)
+    scenario.read(gm.ITERATIONS)
+    scenario.send(sixteen_step_slice(0xEC00_0016))
     scenario.finish()
     return scenario
 
@@ -525,6 +550,55 @@
     scenario.send(physical_slice(rng, scenario.new_slice_id(), 3))
     scenario.check_counters()
     scenario.write(gm.STATUS, gm.STATUS_MALFORMED)
+
+    # flag clears with four lanes busy
+    # The lanes, pending and receiving bits are read with the flag. No
+    # malformed slice is in the traffic, so MALFORMED is known throughout.
+    busy = 0x2F
+    status_mask = 0x13F
+    scenario.write(gm.ITERATIONS, 16)
+    scenario.send_words(malformed_words(rng, "header"))
+    for _ in range(4):
+        scenario.send(physical_slice(rng, scenario.new_slice_id(), gm.MAX_CROSSINGS))
+    scenario.op(WAIT_SENT)
+    scenario.cycles(400)
+    scenario.read(gm.STATUS, status_mask, expected=busy | scenario.block.read(gm.STATUS))
+
+    # CONTROL.clear
+    scenario.write(gm.CONTROL, gm.CONTROL_ENABLE | gm.CONTROL_CLEAR, drain=False)
+    scenario.read(gm.STATUS, status_mask, expected=busy | scenario.block.read(gm.STATUS))
+    scenario.read(gm.MALFORMED, expected=scenario.block.read(gm.MALFORMED))
+
+    # write 1 to clear
+    scenario.send_words(malformed_words(rng, "header"))
+    scenario.op(WAIT_SENT)
+    scenario.cycles(8)
+    scenario.read(gm.STATUS, status_mask, expected=busy | scenario.block.read(gm.STATUS))
+    scenario.write(gm.STATUS, gm.STATUS_MALFORMED)
+    scenario.read(gm.STATUS, status_mask, expected=busy | scenario.block.read(gm.STATUS))
+
+    # malformed slice meeting each clear
+    # MALFORMED at 0 with the flag set shows that the slice met CONTROL.clear
+    # in its core cycle: a cycle earlier would clear the flag, and a cycle
+    # later would count the slice.
+    for address, data in ((gm.CONTROL, gm.CONTROL_ENABLE | gm.CONTROL_CLEAR),
+                          (gm.STATUS, gm.STATUS_MALFORMED)):
+        scenario.read(gm.STATUS, status_mask, expected=busy | scenario.block.read(gm.STATUS))
+        scenario.meet(address, data, malformed_words(rng, "header")[0][1])
+        scenario.cycles(8)
+        scenario.read(gm.STATUS, status_mask, expected=busy | scenario.block.read(gm.STATUS))
+        scenario.read(gm.MALFORMED, expected=scenario.block.read(gm.MALFORMED))
+        scenario.write(gm.STATUS, gm.STATUS_MALFORMED)
+
+    # CONTROL.clear after the traffic
+    # The four slices retire after the clear in traffic, where the model
+    # counts them at their last word, so this clear also brings RETIRED and
+    # RESULTS back to the model's.
+    scenario.drain()
+    scenario.send_words(malformed_words(rng, "header"))
+    scenario.op(WAIT_SENT)
+    scenario.cycles(8)
+    scenario.write(gm.CONTROL, gm.CONTROL_ENABLE | gm.CONTROL_CLEAR)
     scenario.finish()
     return scenario
 
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -195,7 +195,7 @@
 def test_iterations_clamp_and_strobes():
     block = gm.Block()
     block.write(gm.ITERATIONS, 0)
-    assert block.read(gm.ITERATIONS) == 1
+    assert block.read(gm.ITERATIONS) == 16
     block.write(gm.ITERATIONS, 17)
     assert block.read(gm.ITERATIONS) == 16
     block.write(gm.ITERATIONS, 5, strobe=0b1110)
@@ -223,6 +223,101 @@
 
 
 # ----------------------------------------------------------------------------
+# Release 1.4 register changes
+# ----------------------------------------------------------------------------
+
+@pytest.mark.parametrize("written, stored", [
+    (0, 16), (1, 1), (2, 2), (15, 15), (16, 16), (17, 16), (31, 16),
+    (0x20, 16),        # bits above [4:0] are ignored, so this is a 0
+    (0x21, 1),
+])
+def test_zero_iterations_store_sixteen(written, stored):
+    block = gm.Block()
+    block.write(gm.ITERATIONS, 5)
+    block.write(gm.ITERATIONS, written)
+    assert block.read(gm.ITERATIONS) == stored
+
+
+def test_zero_iterations_without_byte_0_change_nothing():
+    block = gm.Block()
+    block.write(gm.ITERATIONS, 5)
+    block.write(gm.ITERATIONS, 0, strobe=0b1110)
+    assert block.read(gm.ITERATIONS) == 5
+
+
+def test_slice_after_zero_iterations_takes_sixteen_steps():
+    # d = 160 - q on every plane, r = d, s = 3d, t = (3d + 8) >> 4:
+    # q = 30, 54, 74, 90, 103, 114, 123, 130, 136, 141, 145, 148, 150, 152,
+    # 154, 155. One step gives 30 and fifteen give 154.
+    item = single_group_slice([Crossing(0, 0, 0, 0)], m=(160, 160, 160))
+    block = gm.Block()
+    block.write(gm.ITERATIONS, 1)
+    block.write(gm.ITERATIONS, 0)
+    assert feed(block, gm.slice_words(item)) == [
+        (False, gm.result_word(7, 3, 0, 155)),
+        (True, gm.trailer_word(7, 3, 1, 1)),
+    ]
+    assert gm.solve(item, Config(iterations=15)) == [154]
+    assert gm.solve(item, Config(iterations=1)) == [30]
+
+
+def test_control_clear_clears_malformed_flag():
+    block = gm.Block()
+    feed(block, [(True, gm.header_word(1, 1, 0))])
+    assert block.read(gm.STATUS) == gm.STATUS_MALFORMED
+
+    # clear bit 0 leaves the flag
+    block.write(gm.CONTROL, gm.CONTROL_ENABLE)
+    assert block.read(gm.STATUS) == gm.STATUS_MALFORMED
+    block.write(gm.CONTROL, gm.CONTROL_CLEAR, strobe=0b1110)
+    assert block.read(gm.STATUS) == gm.STATUS_MALFORMED
+
+    block.write(gm.CONTROL, gm.CONTROL_CLEAR | gm.CONTROL_ENABLE)
+    assert block.read(gm.STATUS) == 0
+    assert block.read(gm.MALFORMED) == 0
+    assert block.read(gm.CONTROL) == 1
+
+
+def test_write_1_to_clear_still_clears_flag():
+    block = gm.Block()
+    feed(block, [(True, gm.header_word(1, 1, 0))])
+    block.write(gm.STATUS, gm.STATUS_MALFORMED)
+    assert block.read(gm.STATUS) == 0
+    assert block.read(gm.MALFORMED) == 1
+
+
+def test_malformed_slice_meeting_control_clear():
+    # the counter is cleared with the count, and the flag stays set
+    block = gm.Block()
+    feed(block, [(True, gm.header_word(1, 1, 0))])
+    block.write(gm.STATUS, gm.STATUS_MALFORMED)
+    block.write(gm.CONTROL, gm.CONTROL_CLEAR | gm.CONTROL_ENABLE, malformed=True)
+    assert block.read(gm.STATUS) == gm.STATUS_MALFORMED
+    assert block.read(gm.MALFORMED) == 0
+
+
+def test_malformed_slice_meeting_write_1_to_clear():
+    block = gm.Block()
+    feed(block, [(True, gm.header_word(1, 1, 0))])
+    block.write(gm.STATUS, gm.STATUS_MALFORMED, malformed=True)
+    assert block.read(gm.STATUS) == gm.STATUS_MALFORMED
+    assert block.read(gm.MALFORMED) == 2
+
+
+def test_malformed_slice_meeting_other_write_counts():
+    block = gm.Block()
+    block.write(gm.THRESHOLD, 7, malformed=True)
+    assert block.read(gm.STATUS) == gm.STATUS_MALFORMED
+    assert block.read(gm.MALFORMED) == 1
+
+
+def test_id_version_2():
+    block = gm.Block()
+    assert block.read(gm.ID) == 0x4743_0204
+    assert block.read(gm.ID, lanes=3) == 0x4743_0203
+
+
+# ----------------------------------------------------------------------------
 # Committed vectors
 # ----------------------------------------------------------------------------
 
