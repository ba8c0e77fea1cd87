diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "bpc_top",
   "files": [
-    "rtl/bpc_clock_gate.sv",
-    "rtl/bpc_sram_2p_512x32.sv",
-    "rtl/bpc_sram_1p_64x64.sv",
-    "rtl/bpc_sram_1p_256x32.sv",
-    "rtl/bpc_timebase.sv",
-    "rtl/bpc_row_buffer.sv",
-    "rtl/bpc_window.sv",
-    "rtl/bpc_phase_slot.sv",
-    "rtl/bpc_fetch.sv",
-    "rtl/bpc_interpolator.sv",
-    "rtl/bpc_quad.sv",
-    "rtl/bpc_sync.sv",
-    "rtl/bpc_reset_sync.sv",
-    "rtl/bpc_front_end.sv",
-    "rtl/bpc_position_capture.sv",
-    "rtl/bpc_sample_sync.sv",
-    "rtl/bpc_booth_rows.sv",
-    "rtl/bpc_predictor.sv",
-    "rtl/bpc_accumulators.sv",
-    "rtl/bpc_top.sv"
+    "build/beam_off/root/rtl/bpc_clock_gate.sv",
+    "build/beam_off/root/rtl/bpc_sram_2p_512x32.sv",
+    "build/beam_off/root/rtl/bpc_sram_1p_64x64.sv",
+    "build/beam_off/root/rtl/bpc_sram_1p_256x32.sv",
+    "build/beam_off/root/rtl/bpc_timebase.sv",
+    "build/beam_off/root/rtl/bpc_row_buffer.sv",
+    "build/beam_off/root/rtl/bpc_window.sv",
+    "build/beam_off/root/rtl/bpc_phase_slot.sv",
+    "build/beam_off/root/rtl/bpc_fetch.sv",
+    "build/beam_off/root/rtl/bpc_interpolator.sv",
+    "build/beam_off/root/rtl/bpc_quad.sv",
+    "build/beam_off/root/rtl/bpc_sync.sv",
+    "build/beam_off/root/rtl/bpc_reset_sync.sv",
+    "build/beam_off/root/rtl/bpc_front_end.sv",
+    "build/beam_off/root/rtl/bpc_position_capture.sv",
+    "build/beam_off/root/rtl/bpc_sample_sync.sv",
+    "build/beam_off/root/rtl/bpc_booth_rows.sv",
+    "build/beam_off/root/rtl/bpc_predictor.sv",
+    "build/beam_off/root/rtl/bpc_accumulators.sv",
+    "build/beam_off/root/rtl/bpc_top.sv"
   ],
   "inc": [],
   "clocks": [
@@ -50,11 +50,12 @@
   "bench": {
     "top": "bpc_tb",
     "files": [
-      "tb/bpc_tb.sv"
+      "build/beam_off/root/tb/bpc_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "build/beam_off/root/tests/cases"
     ],
     "seconds": 20,
     "timescale": "1ps/1ps",
@@ -70,11 +71,11 @@
       "+test=latency",
       "+test=core_reset",
       "+test=pos_reset",
-      "+test=loop_gain"
+      "+test=loop_gain +then=build/beam_off/root/tests/cases/beam_off"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/bpc_model.py",
+  "model": "build/beam_off/root/model/bpc_model.py",
   "macros": [
     "RM_IHPSG13_2P_512x32_c2_bm_bist",
     "RM_IHPSG13_1P_64x64_c2_bm_bist",
diff -ru a/designs/bpc_quad.json b/designs/bpc_quad.json
--- a/designs/bpc_quad.json
+++ b/designs/bpc_quad.json
@@ -1,17 +1,17 @@
 {
   "top": "bpc_quad",
   "files": [
-    "rtl/bpc_clock_gate.sv",
-    "rtl/bpc_sram_2p_512x32.sv",
-    "rtl/bpc_sram_1p_64x64.sv",
-    "rtl/bpc_sram_1p_256x32.sv",
-    "rtl/bpc_timebase.sv",
-    "rtl/bpc_row_buffer.sv",
-    "rtl/bpc_window.sv",
-    "rtl/bpc_phase_slot.sv",
-    "rtl/bpc_fetch.sv",
-    "rtl/bpc_interpolator.sv",
-    "rtl/bpc_quad.sv"
+    "build/beam_off/root/rtl/bpc_clock_gate.sv",
+    "build/beam_off/root/rtl/bpc_sram_2p_512x32.sv",
+    "build/beam_off/root/rtl/bpc_sram_1p_64x64.sv",
+    "build/beam_off/root/rtl/bpc_sram_1p_256x32.sv",
+    "build/beam_off/root/rtl/bpc_timebase.sv",
+    "build/beam_off/root/rtl/bpc_row_buffer.sv",
+    "build/beam_off/root/rtl/bpc_window.sv",
+    "build/beam_off/root/rtl/bpc_phase_slot.sv",
+    "build/beam_off/root/rtl/bpc_fetch.sv",
+    "build/beam_off/root/rtl/bpc_interpolator.sv",
+    "build/beam_off/root/rtl/bpc_quad.sv"
   ],
   "inc": [],
   "clocks": [
@@ -29,20 +29,21 @@
   "bench": {
     "top": "bpc_tb",
     "files": [
-      "rtl/bpc_sync.sv",
-      "rtl/bpc_reset_sync.sv",
-      "rtl/bpc_front_end.sv",
-      "rtl/bpc_position_capture.sv",
-      "rtl/bpc_sample_sync.sv",
-      "rtl/bpc_booth_rows.sv",
-      "rtl/bpc_predictor.sv",
-      "rtl/bpc_accumulators.sv",
-      "rtl/bpc_top.sv",
-      "tb/bpc_tb.sv"
+      "build/beam_off/root/rtl/bpc_sync.sv",
+      "build/beam_off/root/rtl/bpc_reset_sync.sv",
+      "build/beam_off/root/rtl/bpc_front_end.sv",
+      "build/beam_off/root/rtl/bpc_position_capture.sv",
+      "build/beam_off/root/rtl/bpc_sample_sync.sv",
+      "build/beam_off/root/rtl/bpc_booth_rows.sv",
+      "build/beam_off/root/rtl/bpc_predictor.sv",
+      "build/beam_off/root/rtl/bpc_accumulators.sv",
+      "build/beam_off/root/rtl/bpc_top.sv",
+      "build/beam_off/root/tb/bpc_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "build/beam_off/root/tests/cases"
     ],
     "seconds": 20,
     "timescale": "1ps/1ps",
@@ -59,11 +60,11 @@
       "+test=latency",
       "+test=core_reset",
       "+test=pos_reset",
-      "+test=loop_gain"
+      "+test=loop_gain +then=build/beam_off/root/tests/cases/beam_off"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/bpc_model.py",
+  "model": "build/beam_off/root/model/bpc_model.py",
   "macros": [
     "RM_IHPSG13_2P_512x32_c2_bm_bist",
     "RM_IHPSG13_1P_64x64_c2_bm_bist",
diff -ru a/model/bpc_model.py b/model/bpc_model.py
--- a/model/bpc_model.py
+++ b/model/bpc_model.py
@@ -78,6 +78,7 @@
         self.coef = [0] * 64
         self.delay = [0] * 256
         self.background = 0
+        self.beam_off = 0
         self.coef_pending = None
         self.delay_pending = None
         self.offset = [0] * 4
@@ -233,6 +234,8 @@
                     delay_request = (addr - 0x100, signed(value, 32))
                 elif addr == 0x200:
                     part.background = value & 0xFF
+                elif addr == 0x201:
+                    part.beam_off = value & 15
             for request, pending, slot in ((coef_request, part.coef_pending, 4),
                                            (delay_request, part.delay_pending, 2)):
                 if request is not None:
@@ -353,6 +356,11 @@
         self.words[e] = pins
         self.words.pop(e - 3, None)
 
+        # BEAM_OFF after this edge clears the partition's output register at
+        # the next edge, which the top shows at edge e+2
+        if e + 2 in self.pipeline:
+            self.pipeline[e + 2] &= ~self.beams_off()
+
         # outputs: the filter sees the window as it stands after edge u-7
         self.pipeline[e + 7] = self.filter_outputs(e + 7)
         if e >= FIRST_VALID_EDGE:
@@ -361,6 +369,14 @@
         else:
             self.pipeline.pop(e, None)
 
+    def beams_off(self):
+        mask = 0
+        for part in self.partitions:
+            for j in range(4):
+                if (part.beam_off >> j) & 1:
+                    mask |= 0xFF << (8 * (4 * part.index + j))
+        return mask
+
     # row buffers and windows
 
     def read_row_buffer(self, part, beam, a):
diff -ru a/tb/bpc_tb.sv b/tb/bpc_tb.sv
--- a/tb/bpc_tb.sv
+++ b/tb/bpc_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking testbench of bpc_top, run with +test=NAME [+period_ns=REAL]
+// Self-checking testbench of bpc_top, run with +test=NAME [+then=PATH_BASE] [+period_ns=REAL]
 `timescale 1ps/1ps
 
 module bpc_tb;
@@ -51,6 +51,7 @@
   logic [23:0]  pos_stim [MAX_POS_CYCLES];
 
   string  test_name;
+  string  then_base;
   bit     setup_failed = 1'b0;
   bit     finished = 1'b0;
   int     cycles;
@@ -62,6 +63,7 @@
   longint pos_period_ps;
   longint pos_first_edge_ps;
   longint pos_drive_ps;
+  longint case_start_ps = 0;
 
   int     checked = 0;
   int     mismatches = 0;
@@ -85,7 +87,7 @@
 
   task automatic wait_until(input longint time_ps);
     longint delta;
-    delta = time_ps - longint'($time);
+    delta = case_start_ps + time_ps - longint'($time);
     /* verilator lint_off ZERODLY */
     if (delta > 0) #(delta);
     /* verilator lint_on ZERODLY */
@@ -124,11 +126,9 @@
     if (count != 9) setup_error({"no timing line in ", path});
   endtask
 
-  task automatic load_case();
-    string base;
+  task automatic load_case(input string base);
     real period_ns;
     longint requested_ps;
-    base = {"tests/cases/", test_name};
     foreach (stim[i]) stim[i] = {8'hff, 128'd0};
     foreach (expected[i]) expected[i] = {4'hf, 16'd0, 128'd0};
     foreach (pos_stim[i]) pos_stim[i] = {8'hff, 16'd0};
@@ -242,93 +242,137 @@
     last_seen = hub_out_data;
   endtask
 
-  initial begin : bench
-    longint end_ps;
-
-    if (!$value$plusargs("test=%s", test_name)) setup_error("no +test=NAME");
-    else load_case();
+  // counts and figures of one case
+  task automatic clear_counts();
+    checked = 0;
+    mismatches = 0;
+    figure_errors = 0;
+    measured_cycles = 0;
+    measured_pixels = 0;
+    mark_pending = 1'b0;
+    pixel_latency = -1;
+    probe_times.delete();
+    probe_active = 1'b0;
+    probe_count = 0;
+    pos_to_coef_max = -1;
+    last_seen = '0;
+    finished = 1'b0;
+  endtask
 
-    // the two clocks come as close as 5 ps
-    #1;
-    if ($time != 64'd1) setup_error("the bench needs a time unit of 1 ps");
+  // plays the loaded case from case_start_ps; figures are printed for the first case only
+  task automatic play_case(input bit first, output bit passed);
+    longint end_ps;
 
-    if (setup_failed) begin
-      $display("BENCH FAIL");
-    end else begin
-      end_ps = first_edge_ps + (longint'(cycles) - 1) * period_ps + check_ps;
-      fork
-        begin : core_clock
-          for (int k = 0; k < cycles; k++) begin
-            wait_until(first_edge_ps + k * period_ps);
-            clk = 1'b1;
-            wait_until(first_edge_ps + k * period_ps + period_ps / 2);
-            clk = 1'b0;
-          end
+    clear_counts();
+    end_ps = first_edge_ps + (longint'(cycles) - 1) * period_ps + check_ps;
+    fork
+      begin : core_clock
+        for (int k = 0; k < cycles; k++) begin
+          wait_until(first_edge_ps + k * period_ps);
+          clk = 1'b1;
+          wait_until(first_edge_ps + k * period_ps + period_ps / 2);
+          clk = 1'b0;
         end
+      end
 
-        begin : position_clock
-          for (int j = 0; j < pos_cycles; j++) begin
-            wait_until(pos_first_edge_ps + j * pos_period_ps);
-            pos_clk = 1'b1;
-            wait_until(pos_first_edge_ps + j * pos_period_ps + pos_period_ps / 2);
-            pos_clk = 1'b0;
-          end
+      begin : position_clock
+        for (int j = 0; j < pos_cycles; j++) begin
+          wait_until(pos_first_edge_ps + j * pos_period_ps);
+          pos_clk = 1'b1;
+          wait_until(pos_first_edge_ps + j * pos_period_ps + pos_period_ps / 2);
+          pos_clk = 1'b0;
         end
+      end
 
-        begin : position_driver
-          for (int j = 0; j < pos_cycles; j++) begin
-            wait_until(pos_first_edge_ps + (longint'(j) - 1) * pos_period_ps + pos_drive_ps);
-            pos_rst_n = pos_stim[j][16];
-            pos_in_valid = pos_stim[j][17];
-            pos_in_first = pos_stim[j][18];
-            pos_in_data = pos_stim[j][15:0];
-            if (pos_stim[j][19]) probe_times.push_back(pos_first_edge_ps + j * pos_period_ps);
-          end
+      begin : position_driver
+        for (int j = 0; j < pos_cycles; j++) begin
+          wait_until(pos_first_edge_ps + (longint'(j) - 1) * pos_period_ps + pos_drive_ps);
+          pos_rst_n = pos_stim[j][16];
+          pos_in_valid = pos_stim[j][17];
+          pos_in_first = pos_stim[j][18];
+          pos_in_data = pos_stim[j][15:0];
+          if (pos_stim[j][19]) probe_times.push_back(pos_first_edge_ps + j * pos_period_ps);
         end
+      end
 
-        begin : hub_driver_and_checker
-          for (int k = 0; k <= cycles; k++) begin
-            if (k < cycles) begin
-              wait_until(first_edge_ps + (longint'(k) - 1) * period_ps + drive_ps);
-              rst_n = stim[k][128];
-              hub_in_valid = stim[k][129];
-              hub_in_cfg = stim[k][130];
-              hub_in_data = stim[k][127:0];
-            end
-            if (k > 0) begin
-              wait_until(first_edge_ps + (longint'(k) - 1) * period_ps + check_ps);
-              check_line(k - 1);
-            end
-          end
-
-          $display("%0d cycles checked, %0d mismatches", checked, mismatches);
-          if (measured_cycles > 0)
-            $display("FIGURE pixels_per_cycle %0.3f", real'(measured_pixels) / real'(measured_cycles));
-          if (pixel_latency >= 0)
-            $display("FIGURE pixel_latency_cycles %0d", pixel_latency);
-          if (mark_pending) begin
-            $display("ERROR marked pixel of cycle %0d not seen before the end", mark_line);
-            figure_errors++;
+      begin : hub_driver_and_checker
+        for (int k = 0; k <= cycles; k++) begin
+          if (k < cycles) begin
+            wait_until(first_edge_ps + (longint'(k) - 1) * period_ps + drive_ps);
+            rst_n = stim[k][128];
+            hub_in_valid = stim[k][129];
+            hub_in_cfg = stim[k][130];
+            hub_in_data = stim[k][127:0];
           end
-          if (probe_count > 0)
-            $display("FIGURE pos_to_coef_cycles_max %0d", pos_to_coef_max);
-          if (probe_active || probe_times.size() > 0) begin
-            $display("ERROR a position probe did not finish");
-            figure_errors++;
+          if (k > 0) begin
+            wait_until(first_edge_ps + (longint'(k) - 1) * period_ps + check_ps);
+            check_line(k - 1);
           end
-          finished = 1'b1;
-          if (checked > 0 && mismatches == 0 && figure_errors == 0)
-            $display("BENCH PASS");
-          else
-            $display("BENCH FAIL");
         end
 
-        begin : watchdog
-          wait_until(end_ps + 1000000);
-          if (!finished) $display("ERROR watchdog at %0t", $time);
-          if (!finished) $display("BENCH FAIL");
+        $display("%0d cycles checked, %0d mismatches", checked, mismatches);
+        if (first && measured_cycles > 0)
+          $display("FIGURE pixels_per_cycle %0.3f", real'(measured_pixels) / real'(measured_cycles));
+        if (first && pixel_latency >= 0)
+          $display("FIGURE pixel_latency_cycles %0d", pixel_latency);
+        if (mark_pending) begin
+          $display("ERROR marked pixel of cycle %0d not seen before the end", mark_line);
+          figure_errors++;
         end
-      join
+        if (first && probe_count > 0)
+          $display("FIGURE pos_to_coef_cycles_max %0d", pos_to_coef_max);
+        if (probe_active || probe_times.size() > 0) begin
+          $display("ERROR a position probe did not finish");
+          figure_errors++;
+        end
+        finished = 1'b1;
+      end
+
+      begin : watchdog
+        wait_until(end_ps + 1000000);
+        if (!finished) $display("ERROR watchdog at %0t", $time);
+        if (!finished) $display("BENCH FAIL");
+      end
+    join
+    passed = finished && checked > 0 && mismatches == 0 && figure_errors == 0;
+  endtask
+
+  initial begin : bench
+    bit first_passed;
+    bit then_passed;
+
+    if (!$value$plusargs("test=%s", test_name)) setup_error("no +test=NAME");
+    else load_case({"tests/cases/", test_name});
+
+    // the second case is loaded once the first has ended, but must be there from the start
+    if ($value$plusargs("then=%s", then_base)) begin
+      if (!file_exists({then_base, ".stim"})) setup_error({"missing ", then_base, ".stim"});
+      if (!file_exists({then_base, ".exp"})) setup_error({"missing ", then_base, ".exp"});
+      if (!file_exists({then_base, ".pos"})) setup_error({"missing ", then_base, ".pos"});
+    end
+
+    // the two clocks come as close as 5 ps
+    #1;
+    if ($time != 64'd1) setup_error("the bench needs a time unit of 1 ps");
+
+    if (setup_failed) begin
+      $display("BENCH FAIL");
+    end else begin
+      play_case(1'b1, first_passed);
+      then_passed = 1'b1;
+      if (then_base != "") begin
+        // A new time base keeps every offset of the second case's files,
+        // which start with their own resets.
+        $display("then %s", then_base);
+        load_case(then_base);
+        case_start_ps = longint'($time);
+        if (setup_failed) then_passed = 1'b0;
+        else play_case(1'b0, then_passed);
+      end
+      if (first_passed && then_passed)
+        $display("BENCH PASS");
+      else
+        $display("BENCH FAIL");
     end
   end
 
diff -ru a/tests/make_cases.py b/tests/make_cases.py
--- a/tests/make_cases.py
+++ b/tests/make_cases.py
@@ -39,6 +39,10 @@
     return table_write(mask, 0x200, level)
 
 
+def beam_off(mask, bits, high=0):
+    return table_write(mask, 0x201, (high << 4) | (bits & 15))
+
+
 def delay_entry(mask, segment, local, offset):
     return table_write(mask, 0x100 + 4 * segment + local, offset & MASK32)
 
@@ -1336,9 +1340,144 @@
     return plan
 
 
+def case_beam_off():
+    plan = Plan("beam_off", 3000, seed=1515)
+    rng = plan.rng
+    writer = Writer(plan)
+    zero = plan.start()
+    for start in range(400, plan.cycles - 60, 347):
+        plan.idle(start, start + rng.randint(1, 6))
+
+    def switch(line, mask, bits):
+        """A BEAM_OFF write at the first free line from `line`, with noise above bit 3."""
+        return plan.put_free(line, beam_off(mask, bits, rng.getrandbits(60)))
+
+    def ignored(line):
+        plan.put(line, beam_off(0xF, 0xF, rng.getrandbits(60)))
+
+    def setup(line):
+        """Tables, then delays and skews. Until the delays arrive every beam is at phase 0."""
+        last = standard_tables(plan, writer, line)
+        offsets = [rng.randint(3 * ONE, 25 * ONE) for _ in range(BEAMS)]
+        last = writer.writes(last + 1, [delay_entry(1 << (b // 4), 0, b % 4, offsets[b])
+                                        for b in range(BEAMS)])
+        line = last + 1
+        for b in range(BEAMS):
+            line = plan.put_free(line, register_write(SKEW + b, rng.randint(-ONE >> 8, ONE >> 8))) + 1
+        return line, offsets
+
+    def round_of_beams(start, longest):
+        """Every beam off and on again, each write for one partition."""
+        spans = []
+        for b in rng.sample(range(BEAMS), BEAMS):
+            start += rng.randint(2, 45)
+            spans.append((start, start + rng.randint(1, longest), b))
+        line = 0
+        for t, q in sorted({(t, b // 4) for s, e, b in spans for t in (s, e)}):
+            bits = sum(1 << (b % 4) for s, e, b in spans if b // 4 == q and s <= t < e)
+            line = switch(max(t, line + 1), 1 << q, bits)
+        return line
+
+    def mixed(line, count):
+        """Writes for several partitions, all, and none, then every beam on."""
+        for _ in range(count):
+            line += rng.choice((1, 2, 3, 5, 8, 13, 21, 30))
+            mask = rng.choice((0x3, 0x5, 0x6, 0x9, 0xA, 0xC, 0x7, 0xB, 0xD, 0xE, 0xF, 0xF, 0x0))
+            line = switch(line, mask, rng.randrange(16))
+        return switch(line + 10, 0xF, 0)
+
+    # written in edge 0's slot, while words in reset and at edges -2 and -1 are ignored
+    ignored(5)
+    ignored(zero - 2)
+    ignored(zero - 1)
+    switch(zero, 0x6, 0b1010)
+    line, offsets = setup(zero + 1)
+    switch(zero + 70, 0x2, 0b0000)
+    switch(zero + 95, 0x4, 0b1000)
+    switch(zero + 140, 0x4, 0b0000)
+
+    line = round_of_beams(line + 40, 90)
+
+    # one-edge and two-edge pulses, back-to-back writes to one partition
+    for _ in range(6):
+        line += rng.randint(8, 20)
+        q = rng.randrange(4)
+        bits = rng.randrange(1, 16)
+        line = switch(line, 1 << q, bits)
+        if rng.random() < 0.5:
+            line = switch(line + 1, 1 << q, bits ^ rng.randrange(1, 16))
+        line = switch(line + rng.randint(1, 2), 1 << q, 0)
+
+    line = mixed(line, 24)
+
+    # Other addresses, with data bits 3:0 all 1 while every beam is on and all
+    # 0 while every beam is off. Every single-bit neighbour of 0x201 is among
+    # them. Then packets of other kinds, an idle slot and a pixel slot that
+    # carry a BEAM_OFF write.
+    def neighbours(line, low):
+        for addr in (0x200, 0x203, 0x205, 0x209, 0x211, 0x221, 0x241, 0x281, 0x301,
+                     0x202, 0x2FF, 0x3FF, 0x3F1):
+            data = (rng.getrandbits(64) & ~15) | low
+            if addr == 0x200:
+                data = rng.randrange(16) << 4 | low
+            line = plan.put_free(line + rng.randint(2, 9), table_write(0xF, addr, data)) + 1
+        tap_word = (random_taps(rng) & ~15) | low
+        line = writer.write(line + 3, coefficient(0xF, 1, tap_word)) + 1
+        for q in range(4):
+            b = 4 * q + 1
+            line = writer.write(line + 2, delay_entry(1 << q, 0, 1, (offsets[b] & ~15) | low)) + 1
+        line = plan.put_free(line + 2, table_write(0, 0x201, rng.getrandbits(60) << 4 | low)) + 1
+        for kind in (0, 4, 9, 15):
+            word = (kind << 124) | (beam_off(0xF, low, rng.getrandbits(60)) & ((1 << 124) - 1))
+            line = plan.put_free(line + 2, word) + 1
+        plan.words[line + 3] = ("idle", 1, beam_off(0xF, low, rng.getrandbits(60)))
+        plan.words[line + 5] = ("px", beam_off(0xF, low, rng.getrandbits(60)))
+        return line + 8
+
+    line = neighbours(line + 20, 0xF)
+    line = switch(line + 20, 0xF, 0xF)
+    line = neighbours(line + 20, 0x0)
+    line = switch(line + 20, 0xF, 0)
+
+    # a position reset, which leaves BEAM_OFF alone, then a core reset with
+    # beams off in three partitions, and the tables again
+    line = switch(line + 30, 0xB, 0b0111)
+    line = switch(line + 7, 0x8, 0b1101)
+    plan.pos_reset(plan.pos_line_after(line + 5), 2)
+    line = switch(line + 40, 0x4, 0b0010)
+    reset_line = line + 29
+    second = plan.reset(reset_line, 3)
+    ignored(reset_line + 1)
+    ignored(second - 2)
+    ignored(second - 1)
+    switch(second, 0x4, 0b0101)
+    writer.last.clear()
+    line, offsets = setup(second + 1)
+    switch(second + 60, 0x4, 0b0100)
+    switch(second + 110, 0x4, 0b0000)
+
+    line = round_of_beams(line + 30, 60)
+    line = mixed(line + 20, 16)
+    assert line < plan.cycles - 100, line
+
+    plan.pixels(0, plan.cycles, random_source(rng))
+
+    # edge numbers of the BEAM_OFF writes that partitions take
+    taken = []
+    for k, word in enumerate(plan.words):
+        if word and word[0] == "cfg" and word[1] >> 124 == 1 and (word[1] >> 96) & 0x3FF == 0x201 \
+                and (word[1] >> 120) & 15 and zero <= k and not reset_line <= k < second:
+            taken.append(k - (second if k >= second else zero))
+    plan.notes.append(("beam_off_writes", len(taken)))
+    plan.notes.append(("odd_even", (sum(c % 2 for c in taken), sum(1 - c % 2 for c in taken))))
+    plan.notes.append(("mod5", [sum(c % 5 == m for c in taken) for m in range(5)]))
+    plan.notes.append(("edge0_lines", (zero, second)))
+    return plan
+
+
 CASES = [case_workload, case_tables, case_sweep, case_segments, case_limits, case_gaps,
          case_position, case_writes, case_latency, case_core_reset, case_pos_reset,
-         case_loop_gain, case_restart, case_workload_125]
+         case_loop_gain, case_restart, case_workload_125, case_beam_off]
 EXPECTED_FIGURES = {
     "workload": {"pixels_per_cycle": 16.0, "pixel_latency_cycles": 17},
     "workload_125": {"pixels_per_cycle": 16.0, "pixel_latency_cycles": 17},
