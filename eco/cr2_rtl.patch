Change request CR-2 (plan, section Change request CR-2 in metal), RTL: the change against release
2.0's RTL, which stays as it is in the tree, as a unified patch. make eco-sources applies it to a
copy (build/eco/src). Written with git diff from the edited file.

- (a) A fabric reset, as the core sees it (the fabric reset synchronised to clk), clears the core's
  copy of CTRL.enable (rtl/adr_cdc.sv). The threshold's copy and the valid flag are unchanged.

diff --git a/rtl/adr_cdc.sv b/rtl/adr_cdc.sv
index 542d39a..cd16938 100644
--- a/rtl/adr_cdc.sv
+++ b/rtl/adr_cdc.sv
@@ -56,14 +56,23 @@ module adr_cdc (
     .dst_load    (cfg_load)
   );
 
+  // A fabric reset, as the core sees it, clears the core's copy of the enable, so that no
+  // frame starts until software writes CTRL.enable 1 again; the threshold keeps its copy.
   always_ff @(posedge clk) begin
-    if (cfg_load) begin
+    if (fab_rst_seen) begin
+      cfg_enable <= 1'b0;
+    end else if (cfg_load) begin
       cfg_enable <= cfg_hold[8];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (cfg_load) begin
       cfg_thresh <= cfg_hold[7:0];
     end
   end
 
-  // a fabric reset alone leaves the core with its own copy
+  // a fabric reset alone leaves the core with its copy of the threshold and its valid flag
   always_ff @(posedge clk) begin
     if (core_rst) begin
       cfg_valid <= 1'b0;
