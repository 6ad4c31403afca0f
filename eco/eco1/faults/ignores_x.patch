deliberate test bug: STATUS.dropped ignores the step of DROP_X
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -301,7 +301,7 @@
   // cycle, and a drop in the cycle of the clearing write wins, as it does for saturated.
   logic drop_seen;
 
-  assign drop_seen = drop_beat_step || drop_x_step != 4'd0 || drop_y_step != 4'd0;
+  assign drop_seen = drop_beat_step || drop_y_step != 4'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
