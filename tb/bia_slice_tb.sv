`timescale 1ns/1ps

module bia_slice_tb;

  localparam int LANES = 2;

  `include "tb/bia_bench.svh"

  bia_slice dut (.*);

  task automatic test_equal_origins();
    bia_beat_t beats[$];
    longint cycles_start;
    int taken_start;
    real rate;

    // the reference workload with beamlets 2k and 2k + 1 on one origin, so both lanes start every run at one X
    workload_config();
    for (int b = 0; b < 32; b++) want_origin[b] = {16'(4 + 2 * ((b % 8) / 2)), 8'h0, 8'(16 * (b / 8))};
    apply_config();
    add_workload_lines(beats, 0, 23, 1'b1);
    prepare_tables(beats);
    send(beats);
    wait_det_count(32 * 4, 20000.0);
    cycles_start = core_cycles;
    taken_start = det_taken;
    wait_det_count(32 * 20, 40000.0);
    rate = 16.0 * (det_taken - taken_start) / real'(core_cycles - cycles_start);
    $display("FIGURE equal_origins_pixels_per_cycle %.3f", rate);
    if (rate < 1.5) fail($sformatf("two lanes on equal origins run at %.3f pixels a cycle, below 1.5", rate));
    wait_drained(40000.0);
    check_counters();
  endtask

  task automatic test_word_distance();
    bia_beat_t beats[$];
    // per lane and region: the change of dx from one grid point to the next
    grid.slope_step[0][0] = -4096;
    grid.slope_step[1][0] = -2048;
    grid.slope_step[0][1] = -2731;
    grid.slope_step[1][1] = 12288;
    grid.slope_step[0][2] = -3072;
    grid.slope_step[1][2] = -4096;
    grid.slope_step[0][3] = 0;
    grid.slope_step[1][3] = 0;
    for (int b = 0; b < 32; b++) begin
      want_origin[b] = 32'h0;
      want_grid[b] = grid_value(4, 3, 2, 8'hc0, (b / 2) << 6);
      want_ramp[b] = 32'h0;
    end
    for (int b = 0; b < 4; b++) want_origin[b] = {16'd2, 8'h0, 8'd8};
    want_origin[4] = {16'd6, 8'h0, 8'd20};
    want_origin[5] = {16'd6, 8'h0, 8'd20};
    want_scan = scan_value(8, 1, 1'b1, 1'b0);
    want_origin_min = 32'd2;
    grid.pattern = PATTERN_SLOPES;
    apply_config();
    for (int v = 0; v < 14; v++) begin
      for (int b = 0; b < 6; b++) beats.push_back(rng.beat(b, 0, v, v == 13 && b == 5));
    end
    prepare_tables(beats);
    send(beats);
    wait_drained(40000.0);

    // the same with a slow frame store
    beats.delete();
    for (int v = 20; v < 30; v++) begin
      for (int b = 5; b >= 0; b--) beats.push_back(rng.beat(b, 0, v, v == 29 && b == 0));
    end
    prepare_tables(beats);
    fs_ready_percent = 60;
    det_gap_percent = 20;
    send(beats);
    wait_drained(40000.0);
    check_counters();
  endtask

  // the runs of the two-lane slice alone
  task automatic run_test();
    case (test_name)
      "equal_origins": test_equal_origins();
      "word_distance": test_word_distance();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
