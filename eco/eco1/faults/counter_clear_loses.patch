deliberate test bug: a drop sets STATUS.dropped only when its counter is not cleared in that cycle
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -301,7 +301,9 @@
   // cycle, and a drop in the cycle of the clearing write wins, as it does for saturated.
   logic drop_seen;
 
-  assign drop_seen = drop_beat_step || drop_x_step != 4'd0 || drop_y_step != 4'd0;
+  assign drop_seen = (drop_beat_step && !write_global[GLOBAL_DROP_BEAT]) ||
+                     (drop_x_step != 4'd0 && !write_global[GLOBAL_DROP_X]) ||
+                     (drop_y_step != 4'd0 && !write_global[GLOBAL_DROP_Y]);
 
   always_ff @(posedge clk) begin
     if (rst) begin
