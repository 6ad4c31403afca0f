deliberate test bug: STATUS.dropped is read on bit 4
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -417,7 +417,7 @@
     case (op_index)
       GLOBAL_SCAN: global_value = {14'd0, scan_reg};
       GLOBAL_ORIGIN_MIN: global_value = {16'd0, origin_y_min};
-      GLOBAL_STATUS: global_value = {28'd0, dropped, clear_busy_seen, scan_active_seen, saturated};
+      GLOBAL_STATUS: global_value = {27'd0, dropped, 1'b0, clear_busy_seen, scan_active_seen, saturated};
       GLOBAL_DROP_BEAT: global_value = {16'd0, drop_beat_count};
       GLOBAL_DROP_X: global_value = {16'd0, drop_x_count};
       GLOBAL_DROP_Y: global_value = {16'd0, drop_y_count};
