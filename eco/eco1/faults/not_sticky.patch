deliberate test bug: STATUS.dropped follows the drops of the last cycle instead of holding
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -306,10 +306,8 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       dropped <= 1'b0;
-    end else if (drop_seen) begin
-      dropped <= 1'b1;
-    end else if (write_global[GLOBAL_STATUS] && acc_wdata[3]) begin
-      dropped <= 1'b0;
+    end else begin
+      dropped <= drop_seen;
     end
   end
 
