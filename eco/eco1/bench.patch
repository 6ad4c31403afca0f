--- a/tb/bia_model.sv
+++ b/tb/bia_model.sv
@@ -23,6 +23,7 @@
   int cnt_drop_y_negative;
   bit cnt_sat;
   bit cnt_sat_max;
+  bit cnt_dropped;
 
   int errors;
   int beats_checked;
@@ -75,6 +76,7 @@
     cnt_drop_y_negative = 0;
     cnt_sat = 1'b0;
     cnt_sat_max = 1'b0;
+    cnt_dropped = 1'b0;
     // tables are rewritten after a core reset, since no rule says what they keep
     for (int l = 0; l < 2; l++) begin
       for (int a = 0; a < 256; a++) table_known[l][a] = 1'b0;
@@ -102,6 +104,7 @@
         cnt_sat = 1'b0;
         cnt_sat_max = 1'b0;
       end
+      if (data[3]) cnt_dropped = 1'b0;
     end else if (address == 16'h0104) begin
       cnt_drop_x = 0;
       cnt_drop_x_zero = 0;
@@ -432,6 +435,7 @@
     cnt_drop_y_negative += f.drop_y_negative;
     if (f.saturated) cnt_sat = 1'b1;
     if (f.touched_max) cnt_sat_max = 1'b1;
+    if (f.drop_x > 0 || f.drop_y > 0) cnt_dropped = 1'b1;
   endfunction
 
   function bit start_pair(int pair);
@@ -543,10 +547,11 @@
   function void check_counters(bit [31:0] status, bit [31:0] drop_beat, bit [31:0] drop_x,
                                bit [31:0] drop_y, bit [31:0] pixels);
     int expected_x;
-    if (status[31:3] != 0 || status[1] || status[2])
+    if (status[31:4] != 0 || status[1] || status[2])
       fail($sformatf("STATUS %h with the slice idle", status));
     if (status[0] != cnt_sat && !(status[0] && cnt_sat_max))
       fail($sformatf("STATUS.saturated %0d, expected %0d", status[0], cnt_sat));
+    if (status[3] != cnt_dropped) fail($sformatf("STATUS.dropped %0d, expected %0d", status[3], cnt_dropped));
     if (drop_beat != 0) fail($sformatf("DROP_BEAT %0d, expected 0", drop_beat));
     // a footprint pixel of weight 0 is not sent, so it is not counted either
     expected_x = cnt_drop_x > 65535 ? 65535 : cnt_drop_x;
--- a/tb/bia_slice_tb.sv
+++ b/tb/bia_slice_tb.sv
@@ -1097,6 +1097,11 @@
     wait_drained(40000.0);
     if (!model.cnt_sat) fail("bench: the saturation case did not saturate");
     check_counters();
+    if (!model.cnt_dropped) fail("bench: no drop before the saturation case");
+    ring_write(16'h0102, 32'h8);
+    ring_read(16'h0102, status);
+    if (!status[0]) fail("STATUS.saturated cleared by a write of 1 to STATUS.dropped");
+    if (status[3]) fail("STATUS.dropped did not clear on a write of 1");
     ring_write(16'h0102, 32'h1);
     ring_read(16'h0102, status);
     if (status[0]) fail("STATUS.saturated did not clear on a write of 1");
@@ -1195,6 +1200,8 @@
     bit [31:0] expected;
     bit [63:0] word;
 
+    check_register(16'h0102, 32'h0, "after reset, before any drop");
+
     // field masks
     ring_write(16'd8 * 5, 32'hffff_ffff);
     ring_write(16'd8 * 5 + 1, 32'hffff_ffff);
@@ -1352,6 +1359,231 @@
     ring_write(16'h0102, 32'hffff_ffff);
     ring_write(16'h0103, 32'hffff_ffff);
     check_counters();
+
+    test_dropped();
+  endtask
+
+  // STATUS.dropped
+
+  // sweep offsets in core cycles after the frame's first edge, around the 158 at which write and drop meet
+  localparam int DROP_GAP_NS = 148;
+  localparam int DROP_FIRST = 155;
+  localparam int DROP_LAST = 161;
+  longint det_edge_ps = 0;
+
+  initial forever begin
+    @(posedge clk_det);
+    det_edge_ps = now_ps();
+  end
+
+  // through a variable, since one simulator casts $realtime to whole nanoseconds inside the expression
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // core edges up to and including time t
+  function automatic longint core_edges(longint t);
+    longint half;
+    half = longint'(core_half * 1000.0);
+    return (t - half) / (2 * half) + 1;
+  endfunction
+
+  // where t falls in its core cycle, 0 at the rising edge
+  function automatic real core_phase(longint t);
+    longint half;
+    half = longint'(core_half * 1000.0);
+    return real'((t - half) % (2 * half)) / real'(2 * half);
+  endfunction
+
+  task automatic check_register(bit [15:0] address, bit [31:0] expected, string when);
+    bit [31:0] data;
+    ring_read(address, data);
+    if (data !== expected) fail($sformatf("%s: read of %h returned %h, expected %h", when, address, data, expected));
+  endtask
+
+  task automatic check_drops(bit [31:0] beat, bit [31:0] x, bit [31:0] y, bit dropped, string when);
+    check_register(16'h0102, {28'h0, dropped, 3'h0}, when);
+    check_register(16'h0103, beat, when);
+    check_register(16'h0104, x, when);
+    check_register(16'h0105, y, when);
+  endtask
+
+  // Beamlet 0 drops one pixel of its run for X at u = 16, which origin_x 48 puts at X = 64. Its ramp
+  // gives every later pixel weight 0, so the run at u0 = 16 - p drops its pixel p alone. Beamlets 2 to
+  // 9 land every pixel.
+  task automatic drop_config();
+    for (int b = 0; b < 32; b++) begin
+      want_origin[b] = 32'h0;
+      want_grid[b] = 32'h0;
+      want_ramp[b] = b < 10 ? {16'h0, 8'd255, 8'd255} : 32'h0;
+    end
+    want_origin[0] = {16'h0, 8'h0, 8'd48};
+    want_ramp[0] = {16'h0, 8'd16, 8'd255};
+    want_scan = scan_value(2, 1, 1'b0, 1'b1);
+    want_origin_min = 32'h0;
+    apply_config();
+  endtask
+
+  function automatic bia_beat_t drop_x_beat(int position);
+    return rng.beat(0, 16 - position, 1, 1'b1);
+  endfunction
+
+  // A write and a beat whose dropped pixel is offset core cycles later than the frame's first edge, up
+  // to a constant of the design that the sweeps find. Every synchronizer samples on the first core edge
+  // after its source edge, so the frame's and the beat's edges are taken at least 0.15 core cycles away
+  // from a core edge, and the drift of the ring and detector clocks cannot move them across one.
+  task automatic drop_trial(int offset, bit [15:0] address, bit [31:0] data, string when);
+    longint period;
+    longint frame;
+    longint take;
+    longint took;
+    int position;
+    int taken;
+    int tries;
+    bit planned;
+    byte unsigned status;
+    bit [31:0] read_data;
+    period = longint'(2000.0 * det_half);
+    planned = 1'b0;
+    tries = 0;
+    while (!planned) begin
+      if (++tries > 400) begin
+        fail($sformatf("bench: %s: no frame edge found for offset %0d", when, offset));
+        return;
+      end
+      @(posedge clk_ring);
+      frame = now_ps();
+      if (core_phase(frame) < 0.15 || core_phase(frame) > 0.6) continue;
+      take = det_edge_ps + period * ((frame + 1000 * DROP_GAP_NS - det_edge_ps + period - 1) / period);
+      for (int k = 0; k < 5 && !planned; k++) begin
+        position = offset - int'(core_edges(take) - core_edges(frame));
+        if (position >= 0 && position < 16 && core_phase(take) >= 0.15 && core_phase(take) <= 0.85) planned = 1'b1;
+        else take += period;
+      end
+    end
+    taken = det_taken;
+    fork
+      ring_frame(8'h00, 8'h01, address, data, 1'b1, status, read_data);
+      begin
+        #((take - period - frame) * 0.001 + 0.05);
+        det_queue.push_back(drop_x_beat(position));
+        while (det_taken == taken) begin
+          @(posedge clk_det);
+          #0.05;
+        end
+        took = now_ps() - 50;
+      end
+    join
+    if (status != 8'h01) fail($sformatf("%s: the write of %h to %h returned status %h", when, data, address, status));
+    if (took != take) fail($sformatf("bench: %s: the beat was taken at %0d ps, planned at %0d ps", when, took, take));
+    wait_drained(20000.0);
+  endtask
+
+  // With LANES = 2 every five-bit beamlet number has a lane, so no beat is dropped and DROP_BEAT must
+  // stay 0.
+  task automatic test_dropped();
+    bia_beat_t beats[$];
+    bit [31:0] count;
+    bit [31:0] status;
+    bit counted[int];
+    int coincident;
+    det_gap_percent = 0;
+    fs_ready_percent = 100;
+    drop_config();
+
+    // a drop for X alone
+    check_drops(0, 0, 0, 1'b0, "before the drop for X");
+    det_queue.push_back(drop_x_beat(5));
+    wait_drained(20000.0);
+    check_drops(0, 1, 0, 1'b1, "a drop for X alone");
+
+    // writes that leave the flag, then the one that clears it
+    ring_write(16'h0102, 32'h0);
+    check_register(16'h0102, 32'h8, "a write of 0 to STATUS");
+    ring_write(16'h0102, 32'h1);
+    check_register(16'h0102, 32'h8, "a write of 1 to STATUS.saturated");
+    ring_write(16'h0104, 32'h0);
+    check_drops(0, 0, 0, 1'b1, "a write that clears DROP_X");
+    ring_write(16'h0102, 32'h8);
+    check_register(16'h0102, 32'h0, "a write of 1 to STATUS.dropped");
+
+    // a drop for Y alone: every grid point moves the run three rows down, past D = 1
+    want_grid[2] = grid_value(4, 0, 1, 8'hf0, 8'hf0);
+    want_ramp[2] = {16'h0, 8'd0, 8'd255};
+    want_scan = scan_value(2, 1, 1'b1, 1'b1);
+    apply_config();
+    for (int word = 8'hf1; word <= 8'hf3; word++) table_write(0, word, {32'h0300_0000, 32'h0300_0000});
+    check_drops(0, 0, 0, 1'b0, "before the drop for Y");
+    det_queue.push_back(rng.beat(2, 0, 1, 1'b1));
+    wait_drained(20000.0);
+    check_drops(0, 0, 1, 1'b1, "a drop for Y alone");
+    ring_write(16'h0105, 32'h0);
+    ring_write(16'h0102, 32'h8);
+    drop_config();
+
+    // a write that clears DROP_X, swept across the drop
+    for (int offset = DROP_FIRST; offset <= DROP_LAST; offset++) begin
+      drop_trial(offset, 16'h0104, 32'h0, "DROP_X sweep");
+      ring_read(16'h0104, count);
+      ring_read(16'h0102, status);
+      if (count > 1) fail($sformatf("DROP_X sweep at offset %0d: DROP_X %0d, expected 0 or 1", offset, count));
+      if (status != 32'h8) fail($sformatf("DROP_X sweep at offset %0d: STATUS %h, expected 8", offset, status));
+      counted[offset] = count[0];
+      ring_write(16'h0104, 32'h0);
+      ring_write(16'h0102, 32'h8);
+    end
+    coincident = DROP_FIRST - 1;
+    for (int offset = DROP_FIRST; offset < DROP_LAST; offset++) begin
+      if (counted[offset] && !counted[offset + 1])
+        fail($sformatf("DROP_X sweep: the step counts at offset %0d, not at %0d", offset, offset + 1));
+      if (!counted[offset] && counted[offset + 1]) coincident = offset;
+    end
+    if (coincident < DROP_FIRST) fail("bench: the DROP_X sweep did not reach the write's cycle");
+    $display("STATUS.dropped: a drop at offset %0d meets the write", coincident);
+
+    // a write of 1 to STATUS.dropped, swept across the drop
+    for (int offset = DROP_FIRST; offset <= DROP_LAST; offset++) begin
+      drop_trial(offset, 16'h0102, 32'h8, "STATUS sweep");
+      ring_read(16'h0104, count);
+      ring_read(16'h0102, status);
+      if (count != 1) fail($sformatf("STATUS sweep at offset %0d: DROP_X %0d, expected 1", offset, count));
+      if (status != (offset >= coincident ? 32'h8 : 32'h0))
+        fail($sformatf("STATUS sweep at offset %0d: STATUS %h, expected %h", offset, status, offset >= coincident ? 32'h8 : 32'h0));
+      ring_write(16'h0104, 32'h0);
+      ring_write(16'h0102, 32'h8);
+    end
+
+    // held across traffic without a drop, then cleared by rst_core_n in mid-traffic
+    det_queue.push_back(drop_x_beat(9));
+    wait_drained(20000.0);
+    for (int v = 1; v < 5; v++) begin
+      for (int b = 2; b < 10; b++) beats.push_back(rng.beat(b, 0, v, v == 4 && b == 9));
+    end
+    send(beats);
+    wait_drained(20000.0);
+    check_drops(0, 1, 0, 1'b1, "traffic without a drop");
+    beats.delete();
+    for (int v = 1; v < 13; v++) begin
+      for (int b = 2; b < 10; b++) beats.push_back(rng.beat(b, 0, v, v == 12 && b == 9));
+    end
+    send(beats);
+    wait_det_count(det_taken + 30, 20000.0);
+    fork
+      begin
+        core_assert();
+        #200.0;
+        core_release();
+      end
+      begin
+        while (det_edges_after_core < 3) @(posedge clk_det);
+        det_truncate = 1'b1;
+      end
+    join
+    wait_drained(40000.0);
+    check_drops(0, 0, 0, 1'b0, "rst_core_n in mid-traffic");
+    check_counters();
   endtask
 
   // random legal configurations and traffic
