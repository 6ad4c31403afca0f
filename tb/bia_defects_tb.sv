`timescale 1ns/1ps

module bia_defects_tb;

`ifdef ONE_LANE
  localparam int LANES = 1;
`else
  localparam int LANES = 2;
`endif

  `include "tb/bia_bench.svh"

`ifdef ONE_LANE
  bia_slice_one_lane dut (.*);
`else
  bia_slice dut (.*);
`endif

  // A hang must end in BENCH FAIL well before the bench's own watchdog, which sign-off's time budget
  // does not allow for.
  localparam real DEFECTS_WATCHDOG_NS = 150000.0;

  initial begin
    #(DEFECTS_WATCHDOG_NS);
    $display("watchdog: run %s did not finish by %0.0f ns", test_name, DEFECTS_WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish(0);
  end

  // frame-store beats in arrival order, as 4 x row + column
  int fs_order[$];

  initial forever begin
    @(posedge clk_core);
    if (rst_core_n && fs_valid === 1'b1 && fs_ready) fs_order.push_back(4 * int'(fs_row) + int'(fs_column));
  end

  // rows first to last leave as whole pairs in ascending order, each pair's eight beats in any order
  task automatic check_rows(string name, int first, int last);
    int beat;
    bit [7:0] seen;
    for (int pair = first; pair < last; pair += 2) begin
      seen = 8'h00;
      for (int i = 0; i < 8; i++) begin
        if (fs_order.size() == 0) begin
          fail($sformatf("%s: rows %0d to %0d missing", name, pair, last));
          return;
        end
        beat = fs_order.pop_front();
        if (beat / 8 != pair / 2 || seen[beat % 8]) begin
          fail($sformatf("%s: row %0d column %0d where pair %0d was expected", name, beat / 4, beat % 4, pair));
          fs_order.delete();
          return;
        end
        seen[beat % 8] = 1'b1;
      end
    end
  endtask

  task automatic check_no_more_rows(string name);
    if (fs_order.size() > 0)
      fail($sformatf("%s: %0d more beats, the first of row %0d", name, fs_order.size(), fs_order[0] / 4));
    fs_order.delete();
  endtask

  task automatic uniform_config(int origin_y, int origin_min, int line_step, int bound);
    for (int b = 0; b < 32; b++) begin
      want_origin[b] = {16'(origin_y), 8'h0, 8'h0};
      want_grid[b] = 32'h0;
      want_ramp[b] = 32'h0;
    end
    want_scan = scan_value(line_step, bound, 1'b0, 1'b0);
    want_origin_min = 32'(origin_min);
    apply_config();
  endtask

  // Every beat of scans B and C is popped while the window of the scan ahead is still open. Scan B's
  // line 12 reaches B0 + 32, so it waits at the issue gate for pair 142 to retire, which needs the bound
  // taken from line 12 once line 10 has landed. Scan C's line 15 reaches B0 + 47, so it waits also at a
  // gate that admits yhi = B + 32, until pair 156 has retired, which needs a bound from line 13 or later:
  // the line popped last for scan B would not do.
  // The drain keeps one popped line for each of the eight scan numbers, and a round takes three, so
  // eight rounds give scan C every number.
  task automatic test_stale_newest();
    bia_beat_t beats[$];
    uniform_config(105, 101, 5, 8);
    for (int round = 0; round < 8; round++) begin
      beats.delete();
      beats.push_back(rng.beat(1, 0, 1, 1'b1));
      beats.push_back(rng.beat(1, 0, 10, 1'b0));
      beats.push_back(rng.beat(1, 0, 12, 1'b1));
      beats.push_back(rng.beat(1, 0, 10, 1'b0));
      beats.push_back(rng.beat(1, 0, 15, 1'b1));
      send(beats);
      wait_drained(20000.0);
      check_rows($sformatf("round %0d, scan A", round), 98, 119);
      check_rows($sformatf("round %0d, scan B", round), 142, 175);
      check_rows($sformatf("round %0d, scan C", round), 142, 189);
      check_no_more_rows($sformatf("round %0d, after scan C", round));
      if (errors + model.errors > 0) break;
    end
    check_counters();
  endtask

  // half 1 of a table word written while rst_core_n asserts
  localparam int STAGING_WORD = 42;
  localparam int STAGING_OFFSETS = 13;

  task automatic test_staging_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < STAGING_OFFSETS; k++) staging_round(lane, k);
    end
  endtask

  // rst_core_n falls k + 0.5 ring cycles after byte 0 of the half-1 frame is driven
  task automatic staging_round(int lane, int k);
    int word;
    bit [15:0] address;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] unused;
    bit [63:0] value;
    byte unsigned status;
    bit refused;
    string name;
    word = STAGING_WORD + k;
    address = 16'h8000 + 16'(512 * lane + 2 * word);
    low = {16'h1236, 8'(lane), 8'(word - 40)};
    high = {16'h5a5a, 8'(word - 40), 8'(2 + lane)};
    name = $sformatf("lane %0d word %0d, rst_core_n %0d.5 ring cycles after byte 0 of half 1", lane, word, k);

    ring_frame(8'h00, 8'h01, address, low, 1'b0, status, unused);
    if (status != 8'h01) fail($sformatf("%s: half 0 write returned status %h", name, status));
    ring_idle(12);
    #0.101;
    fork
      ring_frame(8'h00, 8'h01, address + 16'd1, high, 1'b1, status, unused);
      begin
        #((k + 0.5) * ring_period - 0.101);
        core_assert();
        #100.0;
        core_release();
      end
    join

    // With k below 3 the reset asserts before byte 1 is forwarded, so the write may be refused. The host
    // then writes the word again after the bank clear.
    refused = status == 8'h02 && k < 3;
    if (status != 8'h01 && !refused) fail($sformatf("%s: half 1 write returned status %h", name, status));

    // the bank clear holds det_ready low
    @(posedge clk_det);
    while (det_ready !== 1'b1) @(posedge clk_det);

    if (refused) begin
      $display("%s: half 1 refused, written again", name);
      table_write(lane, word, {high, low});
    end
    table_read(lane, word, value);
    if (value != {high, low}) fail($sformatf("%s: word reads %h, expected %h", name, value, {high, low}));
  endtask

  // With line_step 0 and 2D + 2 = 32 a run reaches B0 + 32, since B0 is rounded down to even.
  task automatic test_step_zero();
    bia_beat_t beats[$];
    uniform_config(32, 32, 0, 15);
    beats.push_back(rng.beat(0, 0, 3, 1'b1));
    send(beats);
    wait_drained(20000.0);
    check_rows("one beat at origin_y 32", 16, 49);
    check_no_more_rows("after the first scan");

    // a stuck window would fail every later scan as well
    if (errors + model.errors > 0) return;

    // several runs on one line
    beats.delete();
    for (int b = 0; b < 4; b++) begin
      beats.push_back(rng.beat(b, 0, 7, 1'b0));
      beats.push_back(rng.beat(b, 16, 7, b == 3));
    end
    send(beats);
    wait_drained(20000.0);
    check_rows("eight beats on line 7", 16, 49);
    check_no_more_rows("after the second scan");

    // one row lower, within the window as B0 rounds
    uniform_config(31, 31, 0, 15);
    beats.delete();
    beats.push_back(rng.beat(0, 0, 3, 1'b1));
    send(beats);
    wait_drained(20000.0);
    check_rows("one beat at origin_y 31", 16, 47);
    check_no_more_rows("after the third scan");
    check_counters();
  endtask

  // Every grid point of beamlet 0 moves it 4.5 rows down with D = 4, so half of each footprint lands on
  // yhi. A run that waits at the issue gate starts on the step of B and ends before the next one, so
  // beamlet 2, a run without offset on the same line, goes first. Beamlet 0 then issues some 20 cycles
  // after B has reached 56, and B moves on to 58 while it issues. Beamlet 4 opens the window at B0 = 38
  // and sends nothing (ramp weight 0), so a fault in the first issue after reset cannot add to DROP_Y.
  localparam int TOP_ROW_WORD = 8'h20;
  localparam int TOP_ROW_FLAT = 8'h21;

  task automatic test_top_row();
    bia_beat_t beats[$];
    bia_scan scan;
    bit [31:0] drop_y;
    int taken;
    int top;
    for (int b = 0; b < 32; b++) begin
      want_origin[b] = b < 6 && b % 2 == 0 ? {16'd33, 16'h0} : 32'h0;
      want_grid[b] = grid_value(4, 3, 2, 8'hff, b == 0 ? TOP_ROW_WORD : TOP_ROW_FLAT);
      want_ramp[b] = b < 4 ? {16'h0, 8'd255, 8'd255} : 32'h0;
    end
    want_scan = scan_value(10, 4, 1'b1, 1'b1);
    want_origin_min = 32'd33;
    apply_config();
    table_write(0, TOP_ROW_WORD, {32'h0480_0000, 32'h0480_0000});
    table_write(0, TOP_ROW_FLAT, 64'h0);

    beats.push_back(rng.beat(4, 0, 1, 1'b0));
    beats.push_back(rng.beat(2, 16, 5, 1'b0));
    beats.push_back(rng.beat(0, 0, 5, 1'b1));
    taken = det_taken;
    send(beats);
    wait_det_count(taken + 3, 20000.0);

    // The model has no window, so beamlet 0's footprints on row 88 are taken out of its frame and
    // counted as drops. No pair may have left by then.
    top = 33 + 5 * 10 + 4 + 1;
    scan = model.scans.size() == 1 ? model.scans[0] : null;
    if (scan == null || scan.next_pair != scan.b0 || model.pair_active) begin
      fail("bench: rows left before the top row was taken out of the model");
      return;
    end
    for (int i = 0; i < 16; i++) scan.running.acc.delete(top * 64 + i);
    scan.running.drop_y += 16;

    wait_drained(20000.0);
    check_rows("lines 1 and 5", 38, 89);
    check_no_more_rows("after the scan");
    ring_read(16'h0105, drop_y);
    $display("top row: DROP_Y %0d of the 16 footprint pixels on row %0d", drop_y, top);
    if (drop_y == 0) fail("bench: beamlet 0 issued after B had left 56, so no footprint met the top row");
    check_counters();
  endtask

  // settings of dropped_scans
  localparam int DROPPED_MIN = 8;
  localparam int DROPPED_STEP = 4;
  localparam int DROPPED_BOUND = 2;

  task automatic dropped_config();
    for (int b = 0; b < 32; b++) begin
      want_origin[b] = b < 4 || b >= 16 ? {16'(DROPPED_MIN + b % 2), 8'h0, 8'(b < 4 ? 16 * b : 0)} : 32'h0;
      want_grid[b] = 32'h0;
      want_ramp[b] = 32'h0;
    end
    want_scan = scan_value(DROPPED_STEP, DROPPED_BOUND, 1'b0, 1'b0);
    want_origin_min = 32'(DROPPED_MIN);
    apply_config();
  endtask

  // At LANES = 1 the one-beat scans are dropped whole and send no row. The drain numbers scans modulo 8,
  // so 7, 15 or 23 of them would hand scan C the number of scan A, which still drains, if each took one.
  task automatic test_dropped_scans();
    int counts[4] = '{7, 8, 15, 23};
    bia_beat_t beats[$];
    bit [31:0] drop_y;
    bit [31:0] drop_beat;
    int expected_beats;
    int base;
    string name;
    dropped_config();

    foreach (counts[round]) begin
      name = $sformatf("round %0d, %0d one-beat scans", round, counts[round]);
      beats.delete();

      // scan A
      for (int v = 10; v <= 13; v++) begin
        for (int b = 0; b < 4; b++) beats.push_back(rng.beat(b, 0, v, v == 13 && b == 3));
      end

      // one-beat scans on lines 0 up
      for (int i = 0; i < counts[round]; i++) beats.push_back(rng.beat(16 + i % 16, 16 * (i % 4), i, 1'b1));

      // scan C
      for (int b = 0; b < 4; b++) beats.push_back(rng.beat(b, 16, 3, b == 3));

      send(beats);
      wait_drained(20000.0);
      check_rows($sformatf("%s, scan A", name), 46, 65);
      if (LANES == 2) begin
        for (int i = 0; i < counts[round]; i++) begin
          base = DROPPED_MIN + i * DROPPED_STEP;
          check_rows($sformatf("%s, one-beat scan %0d", name, i), (base - DROPPED_BOUND) & ~1,
                     (base + i % 2 + DROPPED_BOUND + 1) | 1);
        end
      end
      check_rows($sformatf("%s, scan C", name), 18, 25);
      check_no_more_rows($sformatf("%s, after scan C", name));

      ring_read(16'h0105, drop_y);
      ring_read(16'h0103, drop_beat);
      expected_beats = LANES == 1 ? counts[round] : 0;
      if (drop_y != 0) fail($sformatf("%s: DROP_Y %0d, expected 0", name, drop_y));
      if (drop_beat != expected_beats)
        fail($sformatf("%s: DROP_BEAT %0d, expected %0d", name, drop_beat, expected_beats));
      check_counters();
      if (errors + model.errors > 0) break;
      ring_write(16'h0103, 32'h0);
    end
  endtask

  task automatic run_test();
    case (test_name)
      "stale_newest": test_stale_newest();
      "staging_reset": test_staging_reset();
      "step_zero": test_step_zero();
      "top_row": test_top_row();
      "dropped_scans": test_dropped_scans();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
