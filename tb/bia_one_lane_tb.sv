`timescale 1ns/1ps

module bia_one_lane_tb;

  localparam int LANES = 1;

  `include "tb/bia_bench.svh"

  bia_slice_one_lane dut (.*);

  // Beamlets 16 to 31 one at a time, each in a scan of its own between runs of beamlets that land
  // every footprint pixel. With the grid off every pixel sits on a whole row and column, so no
  // footprint pixel is dropped and only the beat can set STATUS.dropped. The flag is cleared before
  // each beat.
  task automatic test_drop_beat();
    bia_beat_t beats[$];
    int line;
    workload_config();
    want_scan = scan_value(WORKLOAD_ROWS, 4, 1'b0, 1'b0);
    apply_config();
    check_drops(0, 0, 0, 1'b0, "before the first dropped beat");

    for (int b = 16; b < 32; b++) begin
      line = b - 16 + WORKLOAD_FIRST_LINE;
      beats.delete();
      beats.push_back(rng.beat(b - 16, 0, line, 1'b0));
      beats.push_back(rng.beat(31 - b, 0, line, 1'b0));
      // the dropped beat comes first, in the middle or last with det_last
      case (b % 3)
        0: beats.push_front(rng.beat(b, 0, line, 1'b0));
        1: beats.insert(1, rng.beat(b, 0, line, 1'b0));
        default: beats.push_back(rng.beat(b, 0, line, 1'b1));
      endcase
      beats[beats.size() - 1].last = 1'b1;
      send(beats);
      wait_drained(20000.0);
      check_drops(b - 15, 0, 0, 1'b1, $sformatf("a dropped beat of beamlet %0d", b));
      ring_write(16'h0102, 32'h8);
      check_register(16'h0102, 32'h0, $sformatf("STATUS cleared after beamlet %0d", b));
    end

    // a dropped beat ahead of three lines of runs, then a write that clears DROP_BEAT and leaves the flag
    beats.delete();
    beats.push_back(rng.beat(31, 0, 20 + WORKLOAD_FIRST_LINE, 1'b0));
    add_workload_lines(beats, 20, 22, 1'b1);
    send(beats);
    wait_drained(20000.0);
    check_drops(17, 0, 0, 1'b1, "a dropped beat ahead of three lines");
    ring_write(16'h0103, 32'h0000_1234);
    check_drops(0, 0, 0, 1'b1, "a write that clears DROP_BEAT");
    check_counters();
    ring_write(16'h0102, 32'h8);
    beat_meets_clear();
  endtask

  // A write to DROP_BEAT against a dropped beat, searched over the offsets at which the counter goes
  // from cleared to counted. Every trial must leave STATUS.dropped set, the trial at the last offset
  // that leaves the counter at 0 included, where the drop meets the write.
  task automatic beat_meets_clear();
    int low;
    int high;
    int middle;
    bit counted[int];
    plan_drop_sweep();
    low = request_cycles - 24;
    high = request_cycles + 24;
    beat_clear_trial(low, counted);
    beat_clear_trial(high, counted);
    if (counted[low] || !counted[high]) begin
      fail($sformatf("bench: DROP_BEAT search: offsets %0d to %0d do not hold the write's cycle", low, high));
      return;
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      beat_clear_trial(middle, counted);
      if (counted[middle]) high = middle;
      else low = middle;
    end
    $display("STATUS.dropped: a dropped beat at offset %0d meets the write to DROP_BEAT", low);
  endtask

  task automatic beat_clear_trial(int offset, ref bit counted[int]);
    bit [31:0] count;
    bit [31:0] status;
    drop_trial(offset, 16'h0103, 32'h0, "DROP_BEAT search", 1'b1);
    ring_read(16'h0103, count);
    ring_read(16'h0102, status);
    if (count > 1) fail($sformatf("DROP_BEAT search at offset %0d: DROP_BEAT %0d, expected 0 or 1", offset, count));
    if (status != 32'h8) fail($sformatf("DROP_BEAT search at offset %0d: STATUS %h, expected 8", offset, status));
    counted[offset] = count[0];
    ring_write(16'h0103, 32'h0);
    ring_write(16'h0102, 32'h8);
  endtask

  // Scans that end on dropped beats, each queued behind the one before, so that every next scan
  // starts on rows that an earlier one held. The first ends on beamlet 20 with det_last, as a readout
  // of 32 beamlets cut short would. Two scans of dropped beats alone, on one line and on two, send no
  // row.
  task automatic test_last_dropped();
    bia_beat_t beats[$];
    int line;
    workload_config();
    apply_config();
    for (int v = 0; v < 6; v++) begin
      for (int b = 0; b < 32; b++) begin
        if (v < 5 || b <= 20) beats.push_back(rng.beat(b, 0, v + WORKLOAD_FIRST_LINE, v == 5 && b == 20));
      end
    end
    add_workload_lines(beats, 2, 9, 1'b1);
    beats.push_back(rng.beat(20, 0, 10 + WORKLOAD_FIRST_LINE, 1'b1));
    add_workload_lines(beats, 3, 6, 1'b1);
    for (int b = 16; b < 32; b++) begin
      line = (b < 24 ? 7 : 11) + WORKLOAD_FIRST_LINE;
      beats.push_back(rng.beat(b, 0, line, b == 31));
    end
    add_workload_lines(beats, 2, 5, 1'b1);
    prepare_tables(beats);
    fs_ready_percent = 90;
    send(beats);
    wait_drained(40000.0);
    if (model.pairs_checked < 60) fail($sformatf("bench: only %0d row pairs left in six scans", model.pairs_checked));
    check_counters();
  endtask

  // Scans whose first or last line holds dropped beats alone, each followed by a normal scan. Dropped
  // beats never reach the drain, so the first scan's B0 comes from its first line of runs and the second
  // scan ends at the pair holding its top. No row of zeros leaves for the dropped lines.
  task automatic test_dropped_lines();
    bia_beat_t beats[$];
    workload_config();
    apply_config();
    for (int b = 16; b < 32; b += 3) beats.push_back(rng.beat(b, 0, 4 + WORKLOAD_FIRST_LINE, 1'b0));
    add_workload_lines(beats, 6, 9, 1'b1);
    add_workload_lines(beats, 3, 5, 1'b1);
    add_workload_lines(beats, 4, 8, 1'b0);
    for (int b = 16; b < 32; b++) beats.push_back(rng.beat(b, 0, 12 + WORKLOAD_FIRST_LINE, b == 31));
    add_workload_lines(beats, 3, 6, 1'b1);
    prepare_tables(beats);
    send(beats);
    wait_drained(40000.0);
    if (model.pairs_checked < 50) fail($sformatf("bench: only %0d row pairs left in four scans", model.pairs_checked));
    take_meets_push_sweep();
    check_counters();
  endtask

  // take of the queue's only beat against a push
  localparam int MEET_LINE = 2;
  localparam int MEET_FIRST = 13;
  localparam int MEET_LAST = 34;

  // Scans of one line, each a beat of beamlet 0, one of beamlet 5, dropped beats and one of beamlet 10
  // with det_last. The lane takes beamlet 5, the queue's only beat, on the last pixel of beamlet 0.
  // Beamlet 10 crosses the detector port offset core cycles after beamlet 0, so its push moves over the
  // 16 pixels of beamlet 0 and three cycles on either side, and one scan pushes it in the cycle of that
  // take. At clk_core 1.0 ns a detector clock of 4.004 ns puts two beats 4n or 4n + 1 core cycles apart,
  // so the bench lengthens one low phase of clk_det to reach the other cycles.
  task automatic take_meets_push_sweep();
    bia_beat_t beats[$];
    int pairs;
    workload_config();
    apply_config();
    for (int b = 0; b < BEAMLETS; b++) beats.push_back(rng.beat(b, 0, MEET_LINE + WORKLOAD_FIRST_LINE, 1'b0));
    prepare_tables(beats);
    pairs = model.pairs_checked;
    for (int offset = MEET_FIRST; offset <= MEET_LAST; offset++) take_meets_push(offset);
    $display("take meets push: beamlet 10 at %0d to %0d core cycles after beamlet 0, %0d row pairs",
             MEET_FIRST, MEET_LAST, model.pairs_checked - pairs);
  endtask

  task automatic take_meets_push(int offset);
    bia_beat_t beats[$];
    int line;
    int fill;
    int taken;
    longint cycle;
    longint period;
    longint first;
    longint stretch;
    line = MEET_LINE + WORKLOAD_FIRST_LINE;
    cycle = longint'(core_half * 2000.0);
    period = longint'(det_half * 2000.0);
    fill = int'(offset * cycle / period) - 2;
    stretch = offset * cycle - (fill + 2) * period;
    beats.push_back(rng.beat(0, 0, line, 1'b0));
    beats.push_back(rng.beat(5, 0, line, 1'b0));
    for (int i = 0; i < fill; i++) beats.push_back(rng.beat(16 + i % 16, 0, line, 1'b0));
    beats.push_back(rng.beat(10, 0, line, 1'b1));

    // first beat in the middle of a core cycle
    @(posedge clk_det);
    #0.05;
    first = det_edge_ps + period;
    det_stretch_ps = ((longint'(core_half * 1000.0) + cycle / 2 - first) % cycle + cycle) % cycle;
    first += det_stretch_ps;
    taken = det_taken;
    send(beats);

    // the stretch after beamlet 5 places beamlet 10
    while (det_taken < taken + 2) begin
      @(posedge clk_det);
      #0.05;
    end
    det_stretch_ps = stretch;
    while (det_taken < taken + beats.size()) begin
      @(posedge clk_det);
      #0.05;
    end
    if (det_taken != taken + beats.size() || det_edge_ps != first + offset * cycle)
      fail($sformatf("bench: take meets push at offset %0d: beamlet 10 taken at %0d ps, planned at %0d ps",
                     offset, det_edge_ps, first + offset * cycle));
    wait_drained(20000.0);
  endtask

  // Accesses to beamlets 16 to 31 and to the table of lane 1 complete, change nothing and read 0.
  // Every value written there would move beamlet b - 16 or its grid if it landed.
  task automatic test_config_high();
    bia_beat_t beats[$];
    int list[$];
    bit [63:0] value;
    workload_config();
    for (int b = 0; b < 16; b++) want_ramp[b] = {16'h0, 8'd15, 8'd96};
    want_scan = scan_value(WORKLOAD_ROWS, 4, 1'b1, 1'b1);
    apply_config();
    add_workload_lines(beats, 0, 7, 1'b1);
    prepare_tables(beats);

    // beamlet registers: beamlet 4 read back after a write to beamlet 20
    for (int b = 16; b < 32; b++) begin
      ring_write(16'(8 * b), {16'(b % 4 + 13), 8'h0, 8'(16 * (b % 4) + 5)});
      ring_write(16'(8 * b + 1), grid_value(5, 1, 0, 8'hff, 8'(b)));
      ring_write(16'(8 * b + 2), {16'h0, 8'd7, 8'd3});
      for (int r = 3; r < 8; r++) ring_write(16'(8 * b + r), 32'hffff_ffff);
      if (b == 20) for (int r = 0; r < 3; r++) check_read(16'(8 * 4 + r));
    end
    for (int b = 0; b < 32; b++) begin
      for (int r = 0; r < 3; r++) check_read(16'(8 * b + r));
    end

    // the table of lane 1, and its staging register, over the words that the scan reads
    foreach (beats[i]) model.needed_words(beats[i], list);
    list.sort();
    list = list.unique();
    foreach (list[i]) begin
      value = model.table_word[0][list[i]];
      table_write(1, list[i], ~value);
      ring_write(16'h8000 + 16'(2 * list[i]), value[31:0]);
      ring_write(16'h8200 + 16'(2 * list[i]), ~value[31:0]);
      ring_write(16'h8000 + 16'(2 * list[i] + 1), value[63:32]);
      check_table(0, list[i], value);
      check_table(1, list[i], ~value);
    end
    check_read(16'h83ff);
    check_read(16'h8200);

    send(beats);
    wait_drained(40000.0);
    check_counters();
  endtask

  // the runs of the one-lane slice alone
  task automatic run_test();
    case (test_name)
      "drop_beat": test_drop_beat();
      "last_dropped": test_last_dropped();
      "dropped_lines": test_dropped_lines();
      "config_high": test_config_high();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
