deliberate test bug: rst_core_n does not clear STATUS.dropped
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -304,9 +304,7 @@
   assign drop_seen = drop_beat_step || drop_x_step != 4'd0 || drop_y_step != 4'd0;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      dropped <= 1'b0;
-    end else if (drop_seen) begin
+    if (drop_seen) begin
       dropped <= 1'b1;
     end else if (write_global[GLOBAL_STATUS] && acc_wdata[3]) begin
       dropped <= 1'b0;
