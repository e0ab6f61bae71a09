--- a/rtl/engine_ctrl.sv
+++ b/rtl/engine_ctrl.sv
@@ -95,7 +95,10 @@
   logic       validating;
   logic [1:0] validate_count;
 
-  assign capture = start_rise & ~validating & ~start_ack & ~engine_busy;
+  // No capture while the engine reset flag is up. The flag rises with rst and falls only after
+  // the AHB side has seen it, and that side withdraws a pending start at the same edge, so a
+  // request that rises while the flag is up belongs to a start that the engine reset drops.
+  assign capture = start_rise & ~validating & ~start_ack & ~engine_busy & ~engine_reset_flag;
 
   always_ff @(posedge clk) begin
     if (rst) begin
