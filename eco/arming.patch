# ============================================================================
# arming.patch: stop control assertions armed by a whole reset
# ============================================================================
diff -ruN a/rtl/csu_stop_ctrl.sv b/rtl/csu_stop_ctrl.sv
--- a/rtl/csu_stop_ctrl.sv
+++ b/rtl/csu_stop_ctrl.sv
@@ -53,11 +53,15 @@
 );
 
   // Assertions are armed by the first reset, because the state before it is
-  // arbitrary. Synthesis drops this register, which only they read.
+  // arbitrary. The reset must be seen in two cycles running, since the
+  // synchronizer's power-up state alone can read as one cycle of reset and
+  // then a release. Synthesis drops these registers, which only they read.
   logic checks_armed = 1'b0;
+  logic reset_seen   = 1'b0;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    reset_seen <= !rst_n;
+    if (!rst_n && reset_seen) begin
       checks_armed <= 1'b1;
     end
   end
