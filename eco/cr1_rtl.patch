Change request CR-1 (plan, section Change record), RTL: the changes against release 1.2's RTL,
which stays as it is in the tree, as a unified patch. make eco-sources applies it to a copy
(build/eco/src). Written with git diff from the edited files.

- (a) CTRL.enable resets to 0 (rtl/adr_ahb.sv).
- (b) FRAMES[31:16], the framing-error count, saturates at 65,535 (rtl/adr_ctrl.sv).

diff --git a/rtl/adr_ahb.sv b/rtl/adr_ahb.sv
index aff9b18..1640527 100644
--- a/rtl/adr_ahb.sv
+++ b/rtl/adr_ahb.sv
@@ -75,7 +75,7 @@ module adr_ahb (
   // registers
   always_ff @(posedge hclk) begin
     if (rst) begin
-      ctrl_enable <= 1'b1;
+      ctrl_enable <= 1'b0;
     end else if (write_en && word == WORD_CTRL) begin
       ctrl_enable <= ahb_hwdata[0];
     end
diff --git a/rtl/adr_ctrl.sv b/rtl/adr_ctrl.sv
index e1182cd..ce87fff 100644
--- a/rtl/adr_ctrl.sv
+++ b/rtl/adr_ctrl.sv
@@ -94,11 +94,11 @@ module adr_ctrl (
     end
   end
 
-  // status
+  // status: the framing-error count saturates at 65,535 until the next core reset
   always_ff @(posedge clk) begin
     if (rst) begin
       error_count <= 16'd0;
-    end else if (frame_error) begin
+    end else if (frame_error && error_count != 16'hffff) begin
       error_count <= error_count + 16'd1;
     end
   end
