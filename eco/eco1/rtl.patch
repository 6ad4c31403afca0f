--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -229,6 +229,7 @@
   // status
   logic [7:0] sat_seen;
   logic       saturated;
+  logic       dropped;
   logic       scan_active_seen;
   logic       clear_busy_seen;
 
@@ -295,6 +296,23 @@
     end
   end
 
+  // STATUS.dropped (release 1.2): sticky summary of the three drop counters. It is set in the cycle in
+  // which a counter takes the step of a drop, whether or not the counter is saturated or cleared in that
+  // cycle, and a drop in the cycle of the clearing write wins, as it does for saturated.
+  logic drop_seen;
+
+  assign drop_seen = drop_beat_step || drop_x_step != 4'd0 || drop_y_step != 4'd0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dropped <= 1'b0;
+    end else if (drop_seen) begin
+      dropped <= 1'b1;
+    end else if (write_global[GLOBAL_STATUS] && acc_wdata[3]) begin
+      dropped <= 1'b0;
+    end
+  end
+
   // a write clears a counter and drops the step of that cycle
   always_ff @(posedge clk) begin
     if (rst || write_global[GLOBAL_DROP_BEAT]) begin
@@ -399,7 +417,7 @@
     case (op_index)
       GLOBAL_SCAN: global_value = {14'd0, scan_reg};
       GLOBAL_ORIGIN_MIN: global_value = {16'd0, origin_y_min};
-      GLOBAL_STATUS: global_value = {29'd0, clear_busy_seen, scan_active_seen, saturated};
+      GLOBAL_STATUS: global_value = {28'd0, dropped, clear_busy_seen, scan_active_seen, saturated};
       GLOBAL_DROP_BEAT: global_value = {16'd0, drop_beat_count};
       GLOBAL_DROP_X: global_value = {16'd0, drop_x_count};
       GLOBAL_DROP_Y: global_value = {16'd0, drop_y_count};
