deliberate test bug: any write to STATUS clears STATUS.dropped, whatever bit 3 holds
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -308,7 +308,7 @@
       dropped <= 1'b0;
     end else if (drop_seen) begin
       dropped <= 1'b1;
-    end else if (write_global[GLOBAL_STATUS] && acc_wdata[3]) begin
+    end else if (write_global[GLOBAL_STATUS]) begin
       dropped <= 1'b0;
     end
   end
