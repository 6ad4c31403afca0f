`timescale 1ns/1ps

module bia_extra_tb;

  // ports
  logic clk_core = 1'b0;
  logic clk_det = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_det_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic det_valid = 1'b0;
  wire det_ready;
  logic [127:0] det_data = '0;
  logic [4:0] det_beamlet = '0;
  logic [7:0] det_start_x = '0;
  logic [11:0] det_start_y = '0;
  logic det_last = 1'b0;
  wire fs_valid;
  logic fs_ready = 1'b0;
  wire [127:0] fs_data;
  wire [15:0] fs_row;
  wire [1:0] fs_column;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  bia_slice dut (
    .clk_core(clk_core),
    .clk_det(clk_det),
    .clk_ring(clk_ring),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_det_n(rst_det_n),
    .rst_ring_n(rst_ring_n),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data),
    .det_beamlet(det_beamlet),
    .det_start_x(det_start_x),
    .det_start_y(det_start_y),
    .det_last(det_last),
    .fs_valid(fs_valid),
    .fs_ready(fs_ready),
    .fs_data(fs_data),
    .fs_row(fs_row),
    .fs_column(fs_column),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "tables";
  int errors = 0;
  bit checks_on = 1'b0;
  bia_model model;
  bia_random rng;
  real watchdog_ns = 200000.0;

  // in mode shift every domain runs on clk_scan, so the bench's own edges follow it too
  bit shift_clocks = 1'b0;
  real core_half = 0.5;
  real det_half = 2.002;
  real ring_half = 10.006;
  real scan_half = 5.0;

  function automatic void fail(string text);
    errors++;
    $error("%s", text);
  endfunction

  // detector driver
  bia_beat_t det_queue[$];
  int det_taken = 0;

  initial forever begin
    bit taken;
    @(posedge clk_det);
    taken = det_valid && det_ready;
    if (checks_on && $isunknown(det_ready)) fail("det_ready unknown");
    if (taken) begin
      model.accept(det_queue[0]);
      void'(det_queue.pop_front());
      det_taken++;
    end
    #0.101;
    if (det_valid && !taken) begin
      // hold the offered beat
    end else if (det_queue.size() > 0) begin
      det_valid = 1'b1;
      det_data = det_queue[0].data;
      det_beamlet = det_queue[0].beamlet;
      det_start_x = det_queue[0].start_x;
      det_start_y = det_queue[0].start_y;
      det_last = det_queue[0].last;
    end else begin
      det_valid = 1'b0;
    end
  end

  // frame-store monitor
  // fs_row carries the low 16 bits of the row, so a row is taken as the one nearest the pair that the model
  // expects next
  bit fs_hold = 1'b0;

  function automatic int full_row(int row);
    int expected;
    int full;
    expected = 0;
    if (model.pair_active) expected = model.pair_row;
    else if (model.scans.size() > 0) expected = model.scans[0].next_pair;
    full = row;
    while (full + 32768 < expected) full += 65536;
    return full;
  endfunction

  initial forever begin
    @(posedge clk_core);
    if (checks_on && rst_core_n && fs_valid && fs_ready) begin
      if ($isunknown({fs_row, fs_column, fs_data})) fail("fs beat has unknown bits");
      model.observe(full_row(int'(fs_row)), int'(fs_column), fs_data);
    end
    #0.101;
    fs_ready = !fs_hold;
  end

  // ring host
  byte unsigned ring_seen[$];

  initial forever begin
    @(posedge clk_ring);
    if (checks_on && $isunknown(ring_out_valid)) fail("ring_out_valid unknown");
    if (ring_out_valid === 1'b1) ring_seen.push_back(ring_out_data);
  end

  task automatic ring_frame(input byte unsigned hop, input byte unsigned command, input bit [15:0] address,
                            input bit [31:0] data, output byte unsigned status, output bit [31:0] read_data);
    byte unsigned bytes[9];
    bytes = '{hop, command, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    @(posedge clk_ring);
    ring_seen.delete();
    foreach (bytes[i]) begin
      #0.101;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      @(posedge clk_ring);
    end
    #0.101;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (2) @(posedge clk_ring);
    status = 8'h00;
    read_data = 32'h0;
    if (ring_seen.size() != 9) begin
      fail($sformatf("ring frame of hop %h command %h left as %0d bytes", hop, command, ring_seen.size()));
      return;
    end
    if (ring_seen[0] != 8'(hop - 8'd1)) fail($sformatf("ring hop %h forwarded as %h", hop, ring_seen[0]));
    status = ring_seen[8];
    read_data = {ring_seen[4], ring_seen[5], ring_seen[6], ring_seen[7]};
    repeat (3) @(posedge clk_ring);
  endtask

  task automatic ring_write(bit [15:0] address, bit [31:0] data);
    byte unsigned status;
    bit [31:0] unused;
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_frame(8'h00, 8'h01, address, data, status, unused);
      if (status == 8'h01) begin
        model.write(address, data);
        return;
      end
    end
    fail($sformatf("ring write of %h never accepted", address));
  endtask

  task automatic ring_read(bit [15:0] address, output bit [31:0] data);
    byte unsigned status;
    bit [31:0] unused;
    data = 32'h0;
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_frame(8'h00, 8'h02, address, 32'h0, status, unused);
      if (status == 8'h01) break;
    end
    if (status != 8'h01) begin
      fail($sformatf("ring read of %h never accepted", address));
      return;
    end
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_frame(8'h00, 8'h03, address, 32'h0, status, data);
      if (status == 8'h01) return;
    end
    fail($sformatf("ring read of %h never returned data", address));
  endtask

  task automatic check_read(bit [15:0] address);
    bit [31:0] data;
    bit [31:0] expected;
    ring_read(address, data);
    if (model.expect_read(address, expected) && data !== expected)
      fail($sformatf("ring read of %h returned %h, expected %h", address, data, expected));
  endtask

  task automatic check_counters();
    bit [31:0] value[5];
    for (int i = 0; i < 5; i++) ring_read(16'h0102 + 16'(i), value[i]);
    model.check_counters(value[0], value[1], value[2], value[3], value[4]);
  endtask

  // register values
  function automatic bit [31:0] scan_value(int line_step, int bound, bit warp, bit ramp_on);
    return {14'h0, ramp_on, warp, 4'h0, 4'(bound), 2'h0, 6'(line_step)};
  endfunction

  function automatic bit [31:0] grid_value(int su, int sv, int cw, int mask, int value);
    return {8'(value), 8'(mask), 5'h0, 3'(cw), 1'b0, 3'(sv), 1'b0, 3'(su)};
  endfunction

  function automatic bit [31:0] origin_value(int x, int y);
    return {16'(y), 8'h0, 8'(x)};
  endfunction

  task automatic table_write(int lane, int word, bit [63:0] value);
    ring_write(16'h8000 + 16'(lane * 512 + word * 2), value[31:0]);
    ring_write(16'h8000 + 16'(lane * 512 + word * 2 + 1), value[63:32]);
  endtask

  function automatic bia_beat_t beat(int b, int u0, int v, bit last);
    return rng.beat(b, u0, v, last);
  endfunction

  task automatic wait_output(real limit_ns);
    real start;
    start = $realtime;
    while (det_queue.size() > 0 || det_valid) begin
      @(posedge clk_det);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("detector beats not taken: %0d left", det_queue.size()));
        det_queue.delete();
        break;
      end
    end
    forever begin
      @(posedge clk_core);
      if (model.settled(1'b0)) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("frame-store rows missing: %s", model.pending_text()));
        model.abandon();
        break;
      end
    end
  endtask

  task automatic to_odd();
    longint ps;
    ps = longint'($realtime * 1000.0);
    if (ps % 2 == 0) #0.001;
  endtask

  task automatic start_run();
    #100.0;
    checks_on = 1'b1;
    #100.0;
    to_odd();
    rst_core_n = 1'b1;
    #3.0;
    rst_det_n = 1'b1;
    #7.0;
    rst_ring_n = 1'b1;
    #300.0;
  endtask

  // tests

  // every table address bit is tried in both directions, with distinct data in each word
  task automatic test_tables();
    int words[$];
    bit [63:0] value;
    bia_beat_t beats[$];
    words.push_back(0);
    words.push_back(255);
    for (int k = 0; k < 8; k++) begin
      words.push_back(1 << k);
      words.push_back(255 ^ (1 << k));
    end
    for (int l = 0; l < 2; l++) begin
      foreach (words[i]) begin
        value = {rng.word(), rng.word()};
        table_write(l, words[i], value);
      end
    end
    for (int l = 0; l < 2; l++) begin
      foreach (words[i]) begin
        check_read(16'h8000 + 16'(l * 512 + words[i] * 2));
        check_read(16'h8000 + 16'(l * 512 + words[i] * 2 + 1));
      end
    end

    // one pixel of each beamlet, whose fractions and ramp put a weight of 0 next to weights that round up
    // only when bit 0 of fy takes part in the product fx r fy
    ring_write(16'h0100, scan_value(2, 1, 1'b1, 1'b1));
    ring_write(16'h0101, 32'd4);
    ring_write(16'd8 * 1 + 0, origin_value(0, 4));
    ring_write(16'd8 * 1 + 1, grid_value(4, 0, 0, 8'hff, 8'h50));
    ring_write(16'd8 * 1 + 2, {16'h0, 8'd0, 8'd254});
    ring_write(16'd8 * 3 + 0, origin_value(32, 4));
    ring_write(16'd8 * 3 + 1, grid_value(4, 0, 0, 8'hff, 8'h51));
    ring_write(16'd8 * 3 + 2, {16'h0, 8'd0, 8'd253});
    table_write(1, 8'h50, {2{16'sd127, 16'sd2}});
    table_write(1, 8'h51, {2{16'sd219, 16'sd7}});
    beats.push_back(beat(1, 0, 0, 1'b0));
    beats.push_back(beat(3, 0, 0, 1'b1));
    foreach (beats[i]) beats[i].data[7:0] = 8'd200;
    foreach (beats[i]) det_queue.push_back(beats[i]);
    wait_output(20000.0);
    check_counters();
  endtask

  // rows beyond 65535 with the output stopped, so that the issue gate must hold the later lines
  task automatic test_high_rows();
    bia_beat_t beats[$];
    ring_write(16'h0100, scan_value(4, 1, 1'b0, 1'b0));
    ring_write(16'h0101, 32'd65530);
    ring_write(16'd8 * 1 + 0, origin_value(8, 65530));
    ring_write(16'd8 * 3 + 0, origin_value(40, 65530));
    fs_hold = 1'b1;
    for (int v = 0; v < 10; v++) begin
      beats.push_back(beat(1, 0, v, 1'b0));
      beats.push_back(beat(3, 0, v, v == 9));
    end
    foreach (beats[i]) det_queue.push_back(beats[i]);
    #4000.0;
    fs_hold = 1'b0;
    wait_output(40000.0);
    check_counters();
  endtask

  // the pair above the base must wait for every run that can reach it, also after the scan's last beat.
  // The next pair starts in the cycle that ends a pair only when the other column buffer has already been
  // sent, which needs the lanes to slow the last column, so line 1 is sent at 32 delays after line 0.
  task automatic test_late_retire();
    bia_beat_t beats[$];
    ring_write(16'h0100, scan_value(2, 2, 1'b1, 1'b0));
    ring_write(16'h0101, 32'd2);
    for (int b = 0; b < 6; b++) ring_write(16'(8 * b + 1), grid_value(4, 0, 0, 8'hff, 8'h30));
    ring_write(16'd8 * 0 + 0, origin_value(0, 2));
    ring_write(16'd8 * 1 + 0, origin_value(32, 2));
    ring_write(16'd8 * 3 + 0, origin_value(47, 2));
    ring_write(16'd8 * 5 + 0, origin_value(0, 2));
    ring_write(16'd8 * 2 + 0, origin_value(16, 2));
    for (int l = 0; l < 2; l++) table_write(l, 8'h30, {2{-16'sd256, 16'sd128}});
    fs_hold = 1'b0;
    for (int gap = 0; gap < 32; gap++) begin
      beats.delete();
      beats.push_back(beat(1, 0, 1, 1'b0));
      beats.push_back(beat(3, 0, 1, 1'b0));
      beats.push_back(beat(5, 0, 1, 1'b0));
      beats.push_back(beat(2, 0, 1, 1'b1));
      det_queue.push_back(beat(0, 0, 0, 1'b0));
      #(1.3 * gap);
      foreach (beats[i]) det_queue.push_back(beats[i]);
      wait_output(20000.0);
    end
    check_counters();
  endtask

  // mode shift: clk_scan drives every domain, so the latency of the core reset is exact in its cycles
  localparam int CORE_RELEASE_EDGES = 135;

  task automatic test_shift_mode();
    int edges;
    bia_beat_t beats[$];
    byte unsigned status;
    bit [31:0] data;
    #100.0;
    checks_on = 1'b1;
    rst_det_n = 1'b1;
    #20.0;
    rst_ring_n = 1'b1;
    #100.0;
    @(posedge clk_scan);
    #3.001;
    rst_core_n = 1'b1;
    edges = 0;
    while (edges < 400) begin
      @(posedge clk_scan);
      edges++;
      #0.101;
      if (det_ready === 1'b1) break;
    end
    $display("det_ready rose %0d clk_scan edges after rst_core_n", edges);
    if (edges != CORE_RELEASE_EDGES)
      fail($sformatf("det_ready rose %0d clk_scan edges after rst_core_n, expected %0d", edges, CORE_RELEASE_EDGES));

    // a frame for the next slice passes with its hop count decremented
    ring_frame(8'h05, 8'h01, 16'h0100, 32'h1234_5678, status, data);
    if (status != 8'h00 || data != 32'h1234_5678) fail("ring frame for another slice changed in mode shift");

    ring_write(16'h0100, scan_value(2, 0, 1'b0, 1'b0));
    ring_write(16'd8 * 1 + 0, origin_value(16, 0));
    check_read(16'h0100);
    check_read(16'd8 * 1);
    beats.push_back(beat(0, 0, 0, 1'b0));
    beats.push_back(beat(1, 0, 1, 1'b1));
    foreach (beats[i]) det_queue.push_back(beats[i]);
    wait_output(40000.0);
    check_counters();
  endtask

  // ring reset in the middle of a table write that waits for grid fetches
  localparam int RESET_ROUNDS = 24;
  localparam real RING_RESET_NS = 100.0;

  bit traffic_on = 1'b0;
  int traffic_lines = 0;

  // beamlets 0 and 1 on every line, so that each lane sets up a run, and fetches its grid, every 16 cycles
  task automatic traffic();
    int v;
    v = 0;
    while (traffic_on && v < 4000) begin
      if (det_queue.size() < 8) begin
        det_queue.push_back(beat(0, 0, v, 1'b0));
        det_queue.push_back(beat(1, 0, v, 1'b0));
        det_queue.push_back(beat(0, 16, v, 1'b0));
        det_queue.push_back(beat(1, 16, v, 1'b0));
        v++;
      end else begin
        @(posedge clk_det);
      end
    end
    det_queue.push_back(beat(0, 0, v, 1'b0));
    det_queue.push_back(beat(1, 0, v, 1'b0));
    det_queue.push_back(beat(0, 16, v, 1'b0));
    det_queue.push_back(beat(1, 16, v, 1'b1));
    traffic_lines = v + 1;
  endtask

  function automatic void add_frame(ref int stream[$], input byte unsigned command, input bit [15:0] address,
                                    input bit [31:0] data);
    byte unsigned bytes[9];
    bytes = '{8'h00, command, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    foreach (bytes[i]) stream.push_back(int'(bytes[i]));
  endfunction

  // seen[k] is what ring_out carried one cycle after stream[k] (-1 where ring_out_valid was low, and -1 in
  // stream for an idle cycle). With cut_ns above 0, rst_ring_n falls that long after the edge that takes the
  // last byte.
  task automatic ring_stream(input int stream[$], input real cut_ns, output int seen[$]);
    seen.delete();
    @(posedge clk_ring);
    foreach (stream[i]) begin
      #0.101;
      ring_in_valid = stream[i] >= 0;
      ring_in_data = stream[i] >= 0 ? 8'(stream[i]) : 8'h00;
      @(posedge clk_ring);
      if (i > 0) seen.push_back(ring_out_valid === 1'b1 ? int'(ring_out_data) : -1);
    end
    #0.101;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    if (cut_ns > 0.0) begin
      #(cut_ns - 0.101);
      rst_ring_n = 1'b0;
    end
    @(posedge clk_ring);
    seen.push_back(ring_out_valid === 1'b1 ? int'(ring_out_data) : -1);
  endtask

  // the frame at start must leave with its hop decremented and the other bytes unchanged, but for the
  // status and the data of an accepted fetch. A status of -1 expects no byte 8, as after a ring reset.
  function automatic void check_frame(string name, int stream[$], int seen[$], int start, int status,
                                      bit [31:0] data);
    int last;
    int want;
    last = status < 0 ? 7 : 8;
    for (int p = 0; p <= 8; p++) begin
      want = stream[start + p];
      if (p == 0) want = (want + 255) % 256;
      if (p == 8) want = status;
      if (stream[start + 1] == 3 && status == 1 && p >= 4 && p <= 7) want = int'(data[8 * (7 - p) +: 8]);
      if (p > last && seen[start + p] != -1) begin
        fail($sformatf("%s: byte %0d forwarded as %h during rst_ring_n", name, p, seen[start + p]));
      end else if (p <= last && seen[start + p] != want) begin
        if (p == 8) fail($sformatf("%s: status %0d, expected %0d", name, seen[start + p], want));
        else fail($sformatf("%s: byte %0d forwarded as %0d, expected %0d", name, p, seen[start + p], want));
      end
    end
  endfunction

  // one frame that must be accepted, after a gap that lets the previous access close
  task automatic exact_frame(string name, byte unsigned command, bit [15:0] address, bit [31:0] data,
                             bit [31:0] fetch_data);
    int stream[$];
    int seen[$];
    repeat (8) @(posedge clk_ring);
    add_frame(stream, command, address, data);
    ring_stream(stream, 0.0, seen);
    check_frame(name, stream, seen, 0, 1, fetch_data);
    if (command == 8'h01) model.write(address, data);
  endtask

  function automatic bit [15:0] table_address(int lane, int word, int half);
    return 16'h8000 + 16'(lane * 512 + word * 2 + half);
  endfunction

  task automatic test_ring_reset_table();
    int stream[$];
    int seen[$];
    int lane;
    bit [15:0] address_a;
    bit [15:0] address_b;
    bit [15:0] address_c;
    bit [31:0] data_a;
    bit [31:0] data_b;
    bit [31:0] data_c;
    bit [31:0] expected;
    string name;

    ring_write(16'h0100, scan_value(2, 1, 1'b1, 1'b0));
    ring_write(16'h0101, 32'd2);
    for (int b = 0; b < 2; b++) begin
      ring_write(16'(8 * b), origin_value(32 * b, 2));
      ring_write(16'(8 * b + 1), grid_value(4, 0, 0, 8'hff, 8'h30));
      table_write(b, 8'h30, 64'h0);
    end

    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    while (det_taken < 16) @(posedge clk_det);

    for (int round = 0; round < RESET_ROUNDS; round++) begin
      lane = round % 2;
      name = $sformatf("round %0d", round);

      // A, a table write cut by rst_ring_n after its last byte, while the core performs it
      address_a = table_address(lane, 8'h40 + round, 1);
      exact_frame({name, " staging of A"}, 8'h01, address_a - 16'd1, rng.word(), 32'h0);
      data_a = rng.word();
      stream.delete();
      add_frame(stream, 8'h01, address_a, data_a);
      repeat (8) @(posedge clk_ring);
      ring_stream(stream, 4.5 + 0.25 * (round % 12), seen);
      check_frame({name, " A"}, stream, seen, 0, -1, 32'h0);
      model.write(address_a, data_a);
      #(RING_RESET_NS);
      rst_ring_n = 1'b1;
      repeat (10) @(posedge clk_ring);

      // B and C back to back: B is accepted and C, sent while B is open, is refused
      stream.delete();
      data_b = rng.word();
      data_c = rng.word();
      case (round % 3)
        0: begin
          address_b = table_address(lane, 8'h60 + round, 0);
          address_c = address_b + 16'd1;
          add_frame(stream, 8'h01, address_b, data_b);
          stream.push_back(-1);
          add_frame(stream, 8'h01, address_c, data_c);
        end
        1: begin
          address_b = table_address(lane, 8'h60 + round, 1);
          address_c = address_a;
          add_frame(stream, 8'h01, address_b, data_b);
          stream.push_back(-1);
          add_frame(stream, 8'h02, address_c, 32'h0);
        end
        default: begin
          address_b = 16'(8 * (2 + round) + 2);
          address_c = address_b;
          add_frame(stream, 8'h01, address_b, data_b);
          stream.push_back(-1);
          add_frame(stream, 8'h02, address_c, 32'h0);
        end
      endcase
      ring_stream(stream, 0.0, seen);
      check_frame({name, " B"}, stream, seen, 0, 1, 32'h0);
      check_frame({name, " C"}, stream, seen, 10, 2, 32'h0);
      model.write(address_b, data_b);

      // C again, now accepted, and the fetch of a read
      if (round % 3 == 0) begin
        exact_frame({name, " C again"}, 8'h01, address_c, data_c, 32'h0);
      end else begin
        exact_frame({name, " C again"}, 8'h02, address_c, 32'h0, 32'h0);
        void'(model.expect_read(address_c, expected));
        exact_frame({name, " fetch of C"}, 8'h03, address_c, 32'h0, expected);
      end
    end

    traffic_on = 1'b0;
    wait_output(40000.0);

    for (int round = 0; round < RESET_ROUNDS; round++) begin
      for (int half = 0; half < 2; half++) begin
        check_read(table_address(round % 2, 8'h40 + round, half));
        if (round % 3 != 2) check_read(table_address(round % 2, 8'h60 + round, half));
      end
      if (round % 3 == 2) check_read(16'(8 * (2 + round) + 2));
    end
    for (int l = 0; l < 2; l++) begin
      check_read(table_address(l, 8'h30, 0));
      check_read(table_address(l, 8'h30, 1));
      check_read(16'(8 * l));
      check_read(16'(8 * l + 1));
    end
    check_read(16'h0100);
    check_read(16'h0101);
    check_counters();
    $display("run ring_reset_table: %0d lines of traffic, %0d rounds", traffic_lines, RESET_ROUNDS);
  endtask

  // main
  initial begin
    real period;
    int half_ps;
    if (!$value$plusargs("test=%s", test_name)) test_name = "tables";
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    half_ps = 2 * $rtoi(period * 250.0 + 0.5);
    core_half = half_ps / 1000.0;
    rng = new(7);
    model = new();
    shift_clocks = test_name == "shift_mode";
    scan_mode = shift_clocks;

    fork
      if (shift_clocks) begin
        forever begin
          #(scan_half);
          clk_scan = ~clk_scan;
          clk_core = clk_scan;
          clk_det = clk_scan;
          clk_ring = clk_scan;
        end
      end else begin
        fork
          forever #(core_half) clk_core = ~clk_core;
          begin
            #0.306;
            forever #(det_half) clk_det = ~clk_det;
          end
          begin
            #1.234;
            forever #(ring_half) clk_ring = ~clk_ring;
          end
        join
      end
      begin
        #(watchdog_ns);
        $display("watchdog: run %s did not finish by %0.0f ns", test_name, watchdog_ns);
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none

    #0.001;
    case (test_name)
      "tables": begin
        start_run();
        test_tables();
      end
      "high_rows": begin
        start_run();
        test_high_rows();
      end
      "late_retire": begin
        start_run();
        test_late_retire();
      end
      "shift_mode": test_shift_mode();
      "ring_reset_table": begin
        start_run();
        test_ring_reset_table();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s: %0d fs beats checked in %0d row pairs, %0d detector beats, time %0.1f ns", test_name,
             model.beats_checked, model.pairs_checked, det_taken, $realtime);
    if (model.table_misses > 0) fail($sformatf("%0d grid points read from unwritten table words", model.table_misses));
    if (errors + model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors + model.errors);
    $finish(0);
  end

endmodule
