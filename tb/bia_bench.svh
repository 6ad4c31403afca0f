  // ports
  logic clk_core = 1'b0;
  logic clk_det = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_det_n = 1'b1;
  logic rst_ring_n = 1'b1;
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

  // beamlets with a lane, and the workload's rows of one column, its origin_y_min and first line
  localparam int BEAMLETS = 16 * LANES;
  localparam int WORKLOAD_ROWS = 4 * LANES;
  localparam int WORKLOAD_MIN = LANES == 2 ? 4 : 0;
  localparam int WORKLOAD_FIRST_LINE = LANES == 2 ? 0 : 1;

  // run control
  string test_name = "workload";
  int seed = 1;
  // +start=minimum releases the first resets at their minimum lengths, for a run from a random start state
  bit minimum_start = 1'b0;
  int errors = 0;
  bit checks_on = 1'b0;
  bia_model model;
  bia_random rng;
  bia_grid grid;
  real watchdog_ns = 400000.0;

  // +dump prints the stream for the model comparison into the log, because the bench writes no files
  bit dump_on = 1'b0;
  longint det_cycles = 0;

  // clock edges fall on even picoseconds, stimulus and resets on odd ones
  real core_period = 1.0;
  real core_half = 0.5;
  real det_half = 2.002;
  // A run may lengthen one low phase of clk_det by this many picoseconds, an even count, to move every
  // later detector edge against clk_core. The generator clears it once used.
  longint det_stretch_ps = 0;
  real ring_half = 10.006;
  real ring_period = 20.012;
  longint core_cycles = 0;

  function automatic void fail(string text);
    errors++;
    $error("%s", text);
  endfunction

  // reset bookkeeping
  real core_assert_time = 0.0;
  real core_release_time = 0.0;
  real det_assert_time = 0.0;
  real ring_low_time = 0.0;
  int det_edges_after_core = 0;
  int reset_epoch = 0;
  real last_write_time = -1.0e9;
  bit [15:0] last_write_address = 16'h0;
  bit [15:0] uncertain_address[$];

  task automatic to_odd();
    longint ps;
    ps = longint'($realtime * 1000.0);
    if (ps % 2 == 0) #0.001;
  endtask

  task automatic core_assert();
    to_odd();
    rst_core_n = 1'b0;
    if (dump_on) $display("dump reset core");
    core_assert_time = $realtime;
    det_edges_after_core = 0;
    reset_epoch++;
    if ($realtime - last_write_time < 12.0 * ring_period) uncertain_address.push_back(last_write_address);
  endtask

  task automatic core_release();
    to_odd();
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic det_assert();
    to_odd();
    rst_det_n = 1'b0;
    if (dump_on) $display("dump reset det");
    det_assert_time = $realtime;
    model.det_reset();
    #0.010;
    if (checks_on && det_ready !== 1'b0) fail("det_ready did not fall with rst_det_n");
  endtask

  task automatic det_release_after(real length);
    #(det_assert_time + length - $realtime);
    det_release();
  endtask

  task automatic det_release();
    to_odd();
    rst_det_n = 1'b1;
  endtask

  task automatic ring_assert();
    to_odd();
    rst_ring_n = 1'b0;
    ring_low_time = $realtime;
    reset_epoch++;
  endtask

  task automatic ring_release();
    to_odd();
    rst_ring_n = 1'b1;
  endtask

  // detector driver
  bia_beat_t det_queue[$];
  bia_beat_t det_replacement[$];
  bit det_flush = 1'b0;
  bit det_truncate = 1'b0;
  int det_gap_percent = 0;
  int det_taken = 0;
  int det_discarded = 0;
  int det_stall_edges = 0;

  function automatic bit core_blocks_det();
    if (det_edges_after_core <= 3) return 1'b0;
    if (!rst_core_n) return 1'b1;
    return $realtime < core_release_time + 128.0 * core_period;
  endfunction

  // the beat that ends a scan cut short by rst_core_n
  function automatic bia_beat_t closing_beat(bia_beat_t head, bit have_head);
    if (!have_head) return rng.beat(0, 0, 1, 1'b1);
    return rng.beat(int'(head.beamlet) + 1, int'(head.start_x), int'(head.start_y), 1'b1);
  endfunction

  initial forever begin
    bit valid;
    bit ready;
    bit taken;
    bia_beat_t head;
    @(posedge clk_det);
    det_cycles++;
    valid = det_valid;
    ready = det_ready;
    if (det_edges_after_core < 1000) det_edges_after_core++;
    if (checks_on) begin
      if ($isunknown(det_ready)) fail("det_ready unknown");
      if (!rst_det_n && ready) fail("det_ready high while rst_det_n is asserted");
      if (core_blocks_det() && ready) fail("det_ready high during rst_core_n or the bank clear after it");
    end
    if (valid && !ready) det_stall_edges++;
    taken = valid && ready;
    if (taken) begin
      if (det_queue.size() == 0) begin
        fail("bench: detector transfer with an empty queue");
      end else begin
        if (det_edges_after_core <= 3) begin
          det_discarded++;
        end else begin
          model.accept(det_queue[0]);
          if (dump_on)
            $display("dump beat %0d %0d %0d %0d %0d %h", det_cycles, det_queue[0].beamlet, det_queue[0].start_x,
                     det_queue[0].start_y, det_queue[0].last, det_queue[0].data);
        end
        void'(det_queue.pop_front());
        det_taken++;
      end
    end
    #0.101;
    if (det_flush) begin
      det_queue = det_replacement;
      det_flush = 1'b0;
      det_valid = 1'b0;
    end else begin
      if (det_truncate) begin
        det_truncate = 1'b0;
        if (det_valid && !taken) begin
          head = det_queue[0];
          det_queue.delete();
          det_queue.push_back(head);
          if (!head.last) det_queue.push_back(closing_beat(head, 1'b1));
        end else begin
          det_queue.delete();
          det_queue.push_back(closing_beat(head, 1'b0));
        end
      end
      if (det_valid && !taken) begin
        // hold the offered beat
      end else if (det_queue.size() > 0 && rng.range(0, 99) >= det_gap_percent) begin
        head = det_queue[0];
        det_valid = 1'b1;
        det_data = head.data;
        det_beamlet = head.beamlet;
        det_start_x = head.start_x;
        det_start_y = head.start_y;
        det_last = head.last;
      end else begin
        det_valid = 1'b0;
      end
    end
  end

  // frame-store monitor and ready
  int fs_ready_percent = 100;
  bit fs_hold_low = 1'b0;
  real last_fs_time = 0.0;
  bit fs_prev_valid = 1'b0;
  bit fs_prev_taken = 1'b0;
  logic [145:0] fs_prev_beat = '0;
  bit core_reset_prev = 1'b0;
  bit core_reset_seen = 1'b1;

  initial forever begin
    bit valid;
    bit ready;
    bit reset_now;
    logic [145:0] beat;
    @(posedge clk_core);
    core_cycles++;
    valid = fs_valid;
    ready = fs_ready;
    reset_now = rst_core_n;
    beat = {fs_row, fs_column, fs_data};
    if (checks_on && core_reset_prev && $isunknown(fs_valid)) fail("fs_valid unknown");
    if (!core_reset_prev) begin
      if (checks_on && $isunknown(fs_valid)) fail("fs_valid unknown during rst_core_n");
      else if (checks_on && fs_valid) fail("fs_valid high during rst_core_n");
    end else if (checks_on) begin
      if (fs_prev_valid && !fs_prev_taken && reset_now) begin
        if (!valid) fail("fs_valid fell before its beat was taken");
        else if (beat !== fs_prev_beat) fail("fs beat changed while waiting for fs_ready");
      end
      if (valid && ready) begin
        if ($isunknown(beat)) fail("fs beat has unknown bits");
        last_fs_time = $realtime;
        if (dump_on) $display("dump out %0d %0d %0d %h", core_cycles, fs_row, fs_column, fs_data);
        model.observe(int'(fs_row), int'(fs_column), fs_data);
      end
    end
    fs_prev_valid = valid && core_reset_prev;
    fs_prev_taken = valid && ready;
    fs_prev_beat = beat;
    if (!reset_now && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      model.core_reset();
    end
    if (reset_now) core_reset_seen = 1'b0;
    core_reset_prev = reset_now;
    #0.101;
    fs_ready = !fs_hold_low && rng.range(0, 99) < fs_ready_percent;
  end

  // ring monitor: every burst leaves one cycle later, whole or not at all
  bit ring_prev_valid = 1'b0;
  byte unsigned ring_prev_data = 8'h0;
  int ring_prev_position = 0;
  bit ring_reset_prev = 1'b0;
  int burst_length = 0;
  int burst_forwarded = 0;
  bit burst_suppressed = 1'b0;
  bit burst_cut = 1'b0;
  bit burst_refuse = 1'b0;
  byte unsigned burst_in[64];
  byte unsigned burst_out[64];
  int ring_done = 0;
  int result_length = 0;
  int result_forwarded = 0;
  byte unsigned result_out[64];
  int ring_suppressed_count = 0;

  function automatic bit ring_reset_near();
    return !rst_ring_n || ring_low_time > $realtime - 5.5 * ring_period;
  endfunction

  function automatic bit core_refusing(real t);
    if (core_assert_time > t - 3.0 * ring_period) return 1'b0;
    if (!rst_core_n) return 1'b1;
    return core_release_time > t;
  endfunction

  function automatic void finish_burst();
    bit addressed;
    byte unsigned command;
    byte unsigned status;
    bit same;
    result_length = burst_length;
    result_forwarded = burst_forwarded;
    for (int i = 0; i < 64; i++) result_out[i] = burst_out[i];
    if (burst_suppressed) ring_suppressed_count++;
    if (burst_forwarded > 0) begin
      if (burst_out[0] != 8'(burst_in[0] - 8'd1))
        fail($sformatf("ring hop %h forwarded as %h", burst_in[0], burst_out[0]));
      addressed = burst_in[0] == 8'h00;
      command = burst_length > 1 ? burst_in[1] : 8'h00;
      status = burst_out[8];
      for (int p = 1; p < burst_forwarded; p++) begin
        same = 1'b1;
        if (addressed && (command == 8'h01 || command == 8'h02 || command == 8'h03)) begin
          if (p == 8) begin
            same = 1'b0;
            if (status != 8'h01 && status != 8'h02) fail($sformatf("ring status %h for command %h", status, command));
            if (command != 8'h03 && burst_refuse && status != 8'h02)
              fail($sformatf("ring command %h accepted while the core was in reset", command));
          end else if (command == 8'h03 && p >= 4 && p <= 7) begin
            same = burst_forwarded >= 9 && burst_length >= 9 && status == 8'h02;
          end
        end
        if (same && burst_out[p] != burst_in[p])
          fail($sformatf("ring byte %0d of a frame (hop %h command %h) changed from %h to %h",
                         p, burst_in[0], command, burst_in[p], burst_out[p]));
      end
    end
    ring_done++;
  endfunction

  initial forever begin
    bit in_valid;
    bit out_valid;
    byte unsigned in_data;
    byte unsigned out_data;
    @(posedge clk_ring);
    in_valid = ring_in_valid;
    in_data = ring_in_data;
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    if (!rst_ring_n) ring_low_time = $realtime;
    if (checks_on && $isunknown(ring_out_valid)) fail("ring_out_valid unknown");
    if (checks_on && !ring_reset_prev && ring_out_valid === 1'b1) fail("ring_out_valid high during rst_ring_n");
    if (ring_prev_valid) begin
      if (ring_prev_position == 0) begin
        burst_length = 0;
        burst_forwarded = 0;
        burst_cut = 1'b0;
        burst_refuse = 1'b0;
        burst_suppressed = !out_valid;
        if (!out_valid && !ring_reset_near()) fail("ring frame not forwarded");
      end else if (!burst_suppressed && !burst_cut && !out_valid) begin
        burst_cut = 1'b1;
        if (!ring_reset_near()) fail("ring_out_valid fell inside a burst");
      end else if ((burst_suppressed || burst_cut) && out_valid) begin
        fail("ring_out_valid restarted inside a burst");
      end
      if (ring_prev_position == 1) burst_refuse = core_refusing($realtime - ring_period);
      if (burst_length < 64) begin
        burst_in[burst_length] = ring_prev_data;
        burst_out[burst_length] = out_data;
      end
      burst_length++;
      if (out_valid && !burst_suppressed && !burst_cut) burst_forwarded = burst_length;
      if (!in_valid) finish_burst();
    end else if (checks_on && out_valid) begin
      fail("ring_out_valid without a byte one cycle earlier");
    end
    ring_prev_position = in_valid ? (ring_prev_valid ? ring_prev_position + 1 : 0) : 0;
    ring_prev_valid = in_valid;
    ring_prev_data = in_data;
    ring_reset_prev = rst_ring_n;
  end

  // ring host
  int ring_gap = 3;
  int retry_gap = 2;
  int ring_refusals = 0;
  int ring_lost = 0;
  int ring_accesses = 0;

  task automatic host_burst(input byte unsigned bytes[$], input bit now);
    int count_before;
    count_before = ring_done;
    foreach (bytes[i]) begin
      if (i > 0 || !now) @(posedge clk_ring);
      #0.101;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(posedge clk_ring);
    #0.101;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    while (ring_done == count_before) @(posedge clk_ring);
  endtask

  task automatic host_frame(input byte unsigned hop, input byte unsigned command, input bit [15:0] address,
                            input bit [31:0] data, input bit now, output byte unsigned status,
                            output bit [31:0] read_data);
    byte unsigned bytes[$];
    bytes.push_back(hop);
    bytes.push_back(command);
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
    bytes.push_back(data[31:24]);
    bytes.push_back(data[23:16]);
    bytes.push_back(data[15:8]);
    bytes.push_back(data[7:0]);
    bytes.push_back(8'h00);
    host_burst(bytes, now);
    status = result_forwarded >= 9 ? result_out[8] : 8'h00;
    read_data = {result_out[4], result_out[5], result_out[6], result_out[7]};
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  function automatic void written(bit [15:0] address, bit [31:0] data);
    model.write(address, data);
    if (dump_on) $display("dump write 0x%h 0x%h", address, data);
  endfunction

  task automatic host_write(bit [15:0] address, bit [31:0] data);
    byte unsigned status;
    bit [31:0] read_data;
    real start;
    start = $realtime;
    forever begin
      host_frame(8'h00, 8'h01, address, data, 1'b0, status, read_data);
      if (status == 8'h01) begin
        if (!rst_core_n || $realtime < core_release_time + 4.0 * ring_period) uncertain_address.push_back(address);
        written(address, data);
        last_write_time = $realtime;
        last_write_address = address;
        ring_accesses++;
        ring_idle(ring_gap);
        break;
      end
      if (status == 8'h02) ring_refusals++;
      else ring_lost++;
      if ($realtime - start > 40000.0) begin
        fail($sformatf("ring write of %h never accepted", address));
        break;
      end
      ring_idle(retry_gap);
    end
  endtask

  task automatic host_read(bit [15:0] address, output bit [31:0] data);
    byte unsigned status;
    bit [31:0] read_data;
    real start;
    int epoch;
    bit done;
    start = $realtime;
    data = 32'h0;
    done = 1'b0;
    while (!done) begin
      epoch = reset_epoch;
      host_frame(8'h00, 8'h02, address, 32'h0, 1'b0, status, read_data);
      if (status == 8'h01) begin
        ring_idle(ring_gap);
        for (int i = 0; i < 60 && !done; i++) begin
          host_frame(8'h00, 8'h03, address, 32'h0, 1'b0, status, read_data);
          if (status == 8'h01) begin
            if (epoch == reset_epoch) begin
              data = read_data;
              done = 1'b1;
            end
            break;
          end
          if (epoch != reset_epoch) break;
          ring_idle(retry_gap);
        end
        if (!done && epoch == reset_epoch) fail($sformatf("ring read of %h never returned data", address));
      end else begin
        if (status == 8'h02) ring_refusals++;
        else ring_lost++;
        // a read cut short earlier may have left data waiting
        ring_idle(retry_gap);
        host_frame(8'h00, 8'h03, address, 32'h0, 1'b0, status, read_data);
      end
      if ($realtime - start > 40000.0) begin
        fail($sformatf("ring read of %h never completed", address));
        break;
      end
      if (!done) ring_idle(retry_gap);
    end
    ring_accesses++;
    ring_idle(ring_gap);
  endtask

  // the host serves one request at a time, so its frame and retry code exists once
  localparam int HOST_WRITE = 0;
  localparam int HOST_READ = 1;
  localparam int HOST_FRAME = 2;
  localparam int HOST_BURST = 3;
  int host_op = 0;
  byte unsigned host_hop = 8'h0;
  byte unsigned host_command = 8'h0;
  bit [15:0] host_address = 16'h0;
  bit [31:0] host_data = 32'h0;
  bit host_now = 1'b0;
  byte unsigned host_bytes[$];
  int host_requested = 0;
  int host_served = 0;
  event host_done;
  byte unsigned host_status = 8'h0;
  bit [31:0] host_result = 32'h0;

  initial forever begin
    wait (host_requested != host_served);
    case (host_op)
      HOST_WRITE: host_write(host_address, host_data);
      HOST_READ: host_read(host_address, host_result);
      HOST_FRAME: host_frame(host_hop, host_command, host_address, host_data, host_now, host_status, host_result);
      default: host_burst(host_bytes, host_now);
    endcase
    host_served++;
    ->host_done;
  end

  task automatic host_call(int op, byte unsigned hop, byte unsigned command, bit [15:0] address, bit [31:0] data,
                           bit now);
    int ticket;
    host_op = op;
    host_hop = hop;
    host_command = command;
    host_address = address;
    host_data = data;
    host_now = now;
    host_requested++;
    ticket = host_requested;
    while (host_served != ticket) @(host_done);
  endtask

  task automatic ring_write(bit [15:0] address, bit [31:0] data);
    host_call(HOST_WRITE, 8'h0, 8'h0, address, data, 1'b0);
  endtask

  task automatic ring_read(bit [15:0] address, output bit [31:0] data);
    host_call(HOST_READ, 8'h0, 8'h0, address, 32'h0, 1'b0);
    data = host_result;
    if (dump_on) $display("dump read 0x%h 0x%h", address, data);
  endtask

  task automatic ring_frame(input byte unsigned hop, input byte unsigned command, input bit [15:0] address,
                            input bit [31:0] data, input bit now, output byte unsigned status,
                            output bit [31:0] read_data);
    host_call(HOST_FRAME, hop, command, address, data, now);
    status = host_status;
    read_data = host_result;
  endtask

  task automatic ring_burst(input byte unsigned bytes[$], input bit now);
    host_bytes = bytes;
    host_call(HOST_BURST, 8'h0, 8'h0, 16'h0, 32'h0, now);
  endtask

  task automatic check_read(bit [15:0] address);
    bit [31:0] data;
    bit [31:0] expected;
    ring_read(address, data);
    if (model.expect_read(address, expected) && data !== expected)
      fail($sformatf("ring read of %h returned %h, expected %h", address, data, expected));
  endtask

  task automatic table_write(int lane, int word, bit [63:0] value);
    ring_write(16'h8000 + 16'(lane * 512 + word * 2), value[31:0]);
    ring_write(16'h8000 + 16'(lane * 512 + word * 2 + 1), value[63:32]);
  endtask

  task automatic table_read(int lane, int word, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    ring_read(16'h8000 + 16'(lane * 512 + word * 2), low);
    ring_read(16'h8000 + 16'(lane * 512 + word * 2 + 1), high);
    value = {high, low};
  endtask

  // a table that the slice does not have reads 0
  task automatic check_table(int lane, int word, bit [63:0] value);
    bit [63:0] data;
    table_read(lane, word, data);
    if (data != (lane < LANES ? value : 64'h0)) fail($sformatf("table word %0d of lane %0d reads %h", word, lane, data));
  endtask

  task automatic check_counters();
    bit [31:0] status;
    bit [31:0] drop_beat;
    bit [31:0] drop_x;
    bit [31:0] drop_y;
    bit [31:0] pixels;
    ring_read(16'h0102, status);
    ring_read(16'h0103, drop_beat);
    ring_read(16'h0104, drop_x);
    ring_read(16'h0105, drop_y);
    ring_read(16'h0106, pixels);
    model.check_counters(status, drop_beat, drop_x, drop_y, pixels);
  endtask

  task automatic clear_counters();
    ring_write(16'h0102, 32'h1);
    ring_write(16'h0104, 32'h0);
    ring_write(16'h0105, 32'h0);
    ring_write(16'h0106, 32'h0);
  endtask

  // configuration wanted by a test
  bit [31:0] want_origin[32];
  bit [31:0] want_grid[32];
  bit [31:0] want_ramp[32];
  bit [31:0] want_scan = 32'h0;
  bit [31:0] want_origin_min = 32'h0;

  localparam int PATTERN_SMOOTH = 0;
  localparam int PATTERN_EDGES = 1;
  localparam int PATTERN_SLOPES = 2;
  localparam int PATTERN_RANDOM = 3;

  function automatic bit [31:0] scan_value(int line_step, int bound, bit warp, bit ramp_on);
    return {14'h0, ramp_on, warp, 4'h0, 4'(bound), 2'h0, 6'(line_step)};
  endfunction

  function automatic bit [31:0] grid_value(int su, int sv, int cw, int mask, int value);
    return {8'(value), 8'(mask), 5'h0, 3'(cw), 1'b0, 3'(sv), 1'b0, 3'(su)};
  endfunction

  task automatic apply_config();
    bit [31:0] expected;
    for (int b = 0; b < BEAMLETS; b++) begin
      if (model.origin[b] != (want_origin[b] & 32'hffff00ff)) ring_write(16'(8 * b), want_origin[b]);
      if (model.grid[b] != (want_grid[b] & 32'hffff0777)) ring_write(16'(8 * b + 1), want_grid[b]);
      if (model.ramp[b] != (want_ramp[b] & 32'h0000ffff)) ring_write(16'(8 * b + 2), want_ramp[b]);
    end
    if (model.scan_reg != (want_scan & 32'h00030f3f)) ring_write(16'h0100, want_scan);
    if (model.origin_min != (want_origin_min & 32'hffff)) ring_write(16'h0101, want_origin_min);

    // a write that may have landed after a core reset is written again
    while (uncertain_address.size() > 0) begin
      bit [15:0] address;
      address = uncertain_address.pop_front();
      if (address >= 16'h8000 && address < 16'h8400) begin
        model.table_known[address[9]][address[8:1]] = 1'b0;
      end else if (model.expect_read(address, expected)) begin
        ring_write(address, expected);
      end else begin
        ring_write(address, address == 16'h0102 ? 32'h1 : 32'h0);
      end
    end
  endtask

  task automatic prepare_tables(ref bia_beat_t beats[$]);
    bit needed[2][256];
    int list[$];
    bit [63:0] value;
    grid.bound = model.bound();
    for (int l = 0; l < 2; l++) for (int a = 0; a < 256; a++) needed[l][a] = 1'b0;
    foreach (beats[i]) model.needed_words(beats[i], list);
    foreach (list[i]) needed[list[i] / 256][list[i] % 256] = 1'b1;
    for (int l = 0; l < 2; l++) begin
      for (int a = 0; a < 256; a++) begin
        if (needed[l][a]) begin
          value = grid.word(l, a);
          if (!model.table_known[l][a] || model.table_word[l][a] != value) table_write(l, a, value);
        end
      end
    end
  endtask

  // The reference workload: 4 columns of 8 beamlets, or of 4 with one lane. Its lines are counted
  // from its first line, which keeps the first line's reach at row 0 or below.
  task automatic workload_config();
    for (int b = 0; b < 32; b++) begin
      want_origin[b] = b < BEAMLETS ? {16'(b % WORKLOAD_ROWS + WORKLOAD_MIN), 8'h0, 8'(16 * (b / WORKLOAD_ROWS))} : 32'h0;
      want_grid[b] = grid_value(4, 3, 2, 0, 0);
      want_ramp[b] = 32'h0;
    end
    want_scan = scan_value(WORKLOAD_ROWS, 4, 1'b1, 1'b0);
    want_origin_min = 32'(WORKLOAD_MIN);
    grid.pattern = PATTERN_SMOOTH;
  endtask

  task automatic add_workload_lines(ref bia_beat_t beats[$], input int first, input int last, input bit close);
    for (int v = first; v <= last; v++) begin
      for (int b = 0; b < BEAMLETS; b++)
        beats.push_back(rng.beat(b, 0, v + WORKLOAD_FIRST_LINE, close && v == last && b == BEAMLETS - 1));
    end
  endtask

  task automatic send(ref bia_beat_t beats[$]);
    foreach (beats[i]) det_queue.push_back(beats[i]);
  endtask

  task automatic wait_det_count(int count, real limit_ns);
    real start;
    start = $realtime;
    while (det_taken < count) begin
      @(posedge clk_core);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("detector stalled at %0d of %0d beats", det_taken, count));
        break;
      end
    end
  endtask

  task automatic wait_drained(real limit_ns);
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
      if (model.settled($realtime - last_fs_time > 3000.0 * core_period)) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("frame-store rows missing: %s", model.pending_text()));
        model.abandon();
        break;
      end
    end
  endtask

  task automatic wait_det_transfer();
    int count_before;
    count_before = det_taken;
    while (det_taken == count_before) begin
      @(posedge clk_det);
      #0.05;
    end
  endtask

  task automatic start_run();
    rst_core_n = 1'b0;
    rst_det_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_low_time = $realtime;
    if (minimum_start) begin
      #20.0;
      checks_on = 1'b1;
      #44.0;
      det_release();
      #16.0;
      ring_release();
      #20.0;
      core_release();
    end else begin
      #100.0;
      checks_on = 1'b1;
      #100.0;
      core_release();
      #3.0;
      det_release();
      #7.0;
      ring_release();
    end
    #300.0;
    fs_ready_percent = 100;
  endtask

  task automatic finish_run();
    int total;
    total = errors + model.errors;
    $display("run %s seed %0d: %0d fs beats checked in %0d row pairs, %0d detector beats (%0d discarded by rst_core_n), %0d ring accesses (%0d refused, %0d lost, %0d bursts not forwarded), %0d core cycles, time %0.1f ns",
             test_name, seed, model.beats_checked, model.pairs_checked, det_taken, det_discarded, ring_accesses,
             ring_refusals, ring_lost, ring_suppressed_count, core_cycles, $realtime);
    if (model.table_misses > 0) begin
      $display("bench: %0d grid points read from unwritten table words", model.table_misses);
      total++;
    end
    if (dump_on) $display("dump end");
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total);
    $finish(0);
  endtask

  // tests

  task automatic test_workload();
    bia_beat_t beats[$];
    longint cycles_start;
    longint cycles_end;
    int taken_start;
    int taken_end;
    real rate;
    longint traffic_start;
    realtime steady_start;
    realtime steady_end;
    workload_config();
    apply_config();
    add_workload_lines(beats, 0, 23, 1'b1);
    add_workload_lines(beats, 0, 11, 1'b1);
    prepare_tables(beats);
    det_gap_percent = 0;
    traffic_start = core_cycles;
    send(beats);

    // steady state inside the first scan
    wait_det_count(BEAMLETS * 4, 20000.0);
    cycles_start = core_cycles;
    taken_start = det_taken;
    steady_start = $realtime;
    wait_det_count(BEAMLETS * 20, 40000.0);
    cycles_end = core_cycles;
    taken_end = det_taken;
    steady_end = $realtime;
    rate = 16.0 * (taken_end - taken_start) / real'(cycles_end - cycles_start);
    wait_drained(40000.0);
    $display("FIGURE pixels_per_cycle %.3f", rate);
    $display("FIGURE cycles %0d", core_cycles - traffic_start);
    // the window of sustained traffic, which gives the activity for power
    $display("FIGURE steady_start_ns %.1f", steady_start);
    $display("FIGURE steady_end_ns %.1f", steady_end);
    if (model.highest_row < 90 * LANES) fail("workload: the first scan's rows did not all leave");
    check_counters();
  endtask

  task automatic test_det_reset();
    bia_beat_t beats[$];
    bia_beat_t next[$];
    workload_config();
    apply_config();
    add_workload_lines(beats, 8, 30, 1'b0);
    add_workload_lines(next, 2, 20, 1'b0);
    add_workload_lines(next, 0, 6, 1'b0);
    prepare_tables(beats);
    prepare_tables(next);
    next.delete();
    fs_ready_percent = 90;
    send(beats);

    // first reset in mid-line, second one near a line boundary
    for (int round = 0; round < 2; round++) begin
      wait_det_count(det_taken + BEAMLETS * 6 + (round == 0 ? rng.range(3, 28) : rng.range(0, 2)), 20000.0);
      #(rng.range(0, 3999) * 0.001);
      det_assert();
      @(posedge clk_det);
      next.delete();
      if (round == 0) add_workload_lines(next, 2, 20, 1'b0);
      else add_workload_lines(next, 0, 6, 1'b1);
      det_replacement = next;
      det_flush = 1'b1;
      det_release_after(200.0 + rng.range(0, 100));
      if (!det_valid) fail("bench: no beat offered in the first cycle after rst_det_n");
    end
    wait_drained(60000.0);
    check_counters();
  endtask

  task automatic test_core_reset();
    bia_beat_t beats[$];
    byte unsigned status;
    bit [31:0] data;
    workload_config();
    apply_config();
    add_workload_lines(beats, 0, 30, 1'b1);
    prepare_tables(beats);
    fs_ready_percent = 95;
    send(beats);
    wait_det_count(BEAMLETS * 8 + rng.range(0, 31), 20000.0);
    @(posedge clk_ring);
    #(rng.range(0, 19000) * 0.001);

    fork
      begin
        core_assert();
        #600.0;
        core_release();
      end
      begin
        while (det_edges_after_core < 3) @(posedge clk_det);
        det_truncate = 1'b1;
      end
      begin
        // refused while the core is in reset, and fetch finds nothing
        ring_idle(4);
        ring_frame(8'h00, 8'h01, 16'd8 * 20, 32'h0055_0012, 1'b0, status, data);
        if (status != 8'h02) fail($sformatf("write during rst_core_n returned status %h", status));
        ring_idle(1);
        ring_frame(8'h00, 8'h03, 16'h0000, 32'h1234_5678, 1'b0, status, data);
        if (status != 8'h02 || data != 32'h1234_5678) fail($sformatf("fetch during rst_core_n returned %h with %h", status, data));
        // a write in the first ring cycle after the release, written again below whatever its status
        while ($realtime + ring_period < core_assert_time + 600.0) @(posedge clk_ring);
        ring_frame(8'h00, 8'h01, 16'd8 * 9 + 2, 32'h0000_2233, 1'b1, status, data);
        ring_idle(ring_gap);
      end
    join
    if (core_release_time - core_assert_time < 599.0) fail("bench: core reset shorter than planned");

    // the rest of the scan arrives with the cleared configuration
    wait_drained(40000.0);
    ring_write(16'd8 * 9 + 2, 32'h0000_2233);
    check_read(16'h0100);
    check_read(16'h0101);
    check_read(16'd8 * 20);
    check_read(16'd8 * 3);
    check_read(16'd8 * 3 + 1);
    check_read(16'd8 * 9 + 2);
    check_counters();

    // configure again and run a scan
    workload_config();
    want_ramp[9] = 32'h0000_2233;
    apply_config();
    beats.delete();
    add_workload_lines(beats, 3, 12, 1'b1);
    prepare_tables(beats);
    send(beats);
    wait_drained(40000.0);
    check_counters();
  endtask

  task automatic test_ring_reset();
    bia_beat_t beats[$];
    byte unsigned status;
    bit [31:0] data;
    workload_config();
    apply_config();
    add_workload_lines(beats, 0, 44, 1'b1);
    prepare_tables(beats);
    fs_ready_percent = 95;
    det_gap_percent = 30;
    send(beats);
    wait_det_count(BEAMLETS * 2, 20000.0);

    for (int round = 0; round < 4; round++) begin
      // reads and same-value writes while the scan runs
      check_read(16'd8 * (3 + round));
      ring_write(16'd8 * (5 + round) + 1, want_grid[5 + round]);
      table_write(round & 1, 1, model.table_word[round & 1][1]);

      // a ring reset inside a frame or its handshake
      fork
        begin
          case (round)
            0: ring_frame(8'h00, 8'h02, 16'd8 * 6, 32'h0, 1'b0, status, data);
            1: ring_frame(8'h00, 8'h01, 16'h0107, 32'h0bad_0bad, 1'b0, status, data);
            2: ring_frame(8'h00, 8'h01, 16'h8003, model.table_word[0][1][63:32], 1'b0, status, data);
            default: begin
              ring_frame(8'h00, 8'h02, 16'd8 * 7, 32'h0, 1'b0, status, data);
              ring_idle(3);
              ring_frame(8'h00, 8'h03, 16'd8 * 7, 32'h0, 1'b0, status, data);
            end
          endcase
        end
        begin
          @(posedge clk_ring);
          case (round)
            0: ring_idle(4);
            1: ring_idle(9);
            2: ring_idle(11);
            default: ring_idle(12);
          endcase
          #(rng.range(0, 19000) * 0.001);
          ring_assert();
          #(150.0 + rng.range(0, 60));
          ring_release();
        end
      join

      // an access in the first ring cycle after the release
      ring_frame(8'h00, 8'h02, 16'h0100, 32'h0, 1'b1, status, data);
      if (status == 8'h01) begin
        ring_idle(3);
        for (int i = 0; i < 30; i++) begin
          ring_frame(8'h00, 8'h03, 16'h0100, 32'h0, 1'b0, status, data);
          if (status == 8'h01) break;
          ring_idle(2);
        end
        if (status == 8'h01 && data != model.scan_reg) fail($sformatf("SCAN read after rst_ring_n returned %h", data));
      end
      ring_idle(ring_gap);
      check_read(16'h0100);
      check_read(16'd8 * 6);
      check_read(16'h0107);
      check_read(16'h8003);
    end

    wait_drained(60000.0);
    for (int b = 0; b < 32; b += 5) check_read(16'(8 * b));
    check_read(16'h0101);
    check_counters();
  endtask

  task automatic test_backpressure();
    bia_beat_t beats[$];
    int taken_before;

    // the workload with its seam ramp: field_last 15, slope 64
    workload_config();
    for (int b = 0; b < 32; b++) want_ramp[b] = {16'h0, 8'd15, 8'd64};
    want_scan = scan_value(8, 4, 1'b1, 1'b1);
    apply_config();
    add_workload_lines(beats, 0, 19, 1'b1);
    prepare_tables(beats);
    send(beats);
    wait_det_count(BEAMLETS * 4, 20000.0);

    // several line times without the frame store
    fs_hold_low = 1'b1;
    repeat (1500) @(posedge clk_core);
    taken_before = det_taken;
    det_stall_edges = 0;
    repeat (1200) @(posedge clk_core);
    if (det_taken != taken_before)
      fail($sformatf("detector kept taking beats (%0d) with fs_ready low for %0d cycles", det_taken - taken_before, 2700));
    // the window holds 300 detector edges at 1.0 ns and 250 at 0.833 ns
    if (det_stall_edges < 250.0 * core_period) fail("det_ready did not stay low while the frame store stalled");
    fs_hold_low = 1'b0;

    // uneven frame store afterwards
    repeat (800) @(posedge clk_core);
    fs_ready_percent = 40;
    wait_drained(60000.0);
    fs_ready_percent = 100;
    check_counters();
  endtask

  task automatic test_edges();
    bia_beat_t beats[$];
    bit [31:0] status;

    // negative offsets at the west edge, positive ones at the east edge
    workload_config();
    for (int b = 0; b < 8; b++) want_grid[b] = grid_value(4, 3, 2, 8'h80, 8'h80);
    grid.pattern = PATTERN_EDGES;
    apply_config();
    add_workload_lines(beats, 0, 6, 1'b1);
    prepare_tables(beats);
    send(beats);
    wait_drained(40000.0);
    check_counters();
    clear_counters();

    // both accumulators saturate: forty hits on one row
    for (int b = 0; b < 32; b++) begin
      want_origin[b] = b < 2 ? {16'd1, 16'h0} : 32'h0;
      want_grid[b] = 32'h0;
    end
    want_scan = scan_value(0, 1, 1'b0, 1'b0);
    want_origin_min = 32'd1;
    apply_config();
    beats.delete();
    for (int v = 0; v < 20; v++) begin
      for (int b = 0; b < 2; b++) begin
        bia_beat_t beat;
        beat = rng.beat(b, 0, v, 1'b0);
        for (int i = 0; i < 8; i++) beat.data[8*i +: 8] = 8'd255;
        for (int i = 8; i < 12; i++) beat.data[8*i +: 8] = 8'd10;
        beats.push_back(beat);
        if (v < 10) begin
          beat = rng.beat(b, 16, v, 1'b0);
          for (int i = 0; i < 16; i++) beat.data[8*i +: 8] = 8'(200 + i);
          beats.push_back(beat);
        end
      end
    end
    beats[beats.size() - 1].last = 1'b1;
    send(beats);
    wait_drained(40000.0);
    if (!model.cnt_sat) fail("bench: the saturation case did not saturate");
    check_counters();
    if (!model.cnt_dropped) fail("bench: no drop before the saturation case");
    ring_write(16'h0102, 32'h8);
    ring_read(16'h0102, status);
    if (!status[0]) fail("STATUS.saturated cleared by a write of 1 to STATUS.dropped");
    if (status[3]) fail("STATUS.dropped did not clear on a write of 1");
    ring_write(16'h0102, 32'h1);
    ring_read(16'h0102, status);
    if (status[0]) fail("STATUS.saturated did not clear on a write of 1");
    clear_counters();

    // rows above 4095
    workload_config();
    apply_config();
    beats.delete();
    add_workload_lines(beats, 1016 / LANES, 1028 / LANES, 1'b1);
    prepare_tables(beats);
    send(beats);
    wait_drained(40000.0);
    if (model.highest_row < 4100) fail("bench: rows above 4095 were not reached");
    check_counters();
    clear_counters();

    test_top_edge();
  endtask

  // origin_y_min below D, so that runs of line 0 reach rows above the mosaic's top. The scan runs
  // past row 31 to drain the storage that rows -2 and -1 would wrap to.
  task automatic test_top_edge();
    bia_beat_t beats[$];
    int dropped;
    for (int b = 0; b < 32; b++) begin
      want_origin[b] = {16'(1 + b % 3), 8'h0, 8'(8 + 16 * (b % 3))};
      want_grid[b] = grid_value(4, 3, 2, 0, 0);
      want_ramp[b] = 32'h0;
    end
    want_scan = scan_value(2, 3, 1'b1, 1'b0);
    want_origin_min = 32'd1;
    grid.pattern = PATTERN_RANDOM;
    grid.random_dx = 96;
    apply_config();
    for (int v = 0; v < 18; v++) begin
      for (int b = 0; b < 6; b++) beats.push_back(rng.beat(b, 0, v, v == 17 && b == 5));
    end
    prepare_tables(beats);
    dropped = model.cnt_drop_y_negative;
    send(beats);
    wait_drained(40000.0);
    dropped = model.cnt_drop_y_negative - dropped;
    $display("top edge: %0d footprint pixels above row 0 dropped", dropped);
    if (dropped == 0) fail("bench: no footprint pixel reached a row above row 0");
    check_counters();
  endtask

  task automatic test_ring();
    byte unsigned status;
    byte unsigned bytes[$];
    bit [31:0] data;
    bit [31:0] expected;

    check_register(16'h0102, 32'h0, "after reset, before any drop");

    // field masks
    ring_write(16'd8 * 5, 32'hffff_ffff);
    ring_write(16'd8 * 5 + 1, 32'hffff_ffff);
    ring_write(16'd8 * 5 + 2, 32'hffff_ffff);
    ring_write(16'd8 * 5 + 3, 32'hffff_ffff);
    ring_write(16'h0100, 32'hffff_ffff);
    ring_write(16'h0101, 32'hffff_ffff);
    for (int r = 0; r < 8; r++) check_read(16'(8 * 5 + r));
    check_read(16'h0100);
    check_read(16'h0101);
    ring_write(16'h0100, 32'h0);

    // unused addresses
    ring_write(16'h0107, 32'hdead_beef);
    ring_write(16'h4000, 32'hdead_beef);
    ring_write(16'h8400, 32'hdead_beef);
    ring_write(16'hffff, 32'hdead_beef);
    check_read(16'h0107);
    check_read(16'h4000);
    check_read(16'h8400);
    check_read(16'hffff);
    check_read(16'h0000);

    // back-to-back writes
    ring_gap = 1;
    retry_gap = 1;
    for (int b = 10; b < 18; b++) ring_write(16'(8 * b), {16'(b), 8'h0, 8'(3 * b)});
    ring_gap = 5;
    retry_gap = 2;
    for (int b = 10; b < 18; b++) check_read(16'(8 * b));
    if (ring_refusals == 0) $display("note: no back-to-back write was refused");

    // fetch with nothing waiting
    ring_frame(8'h00, 8'h03, 16'h0000, 32'hcafe_f00d, 1'b0, status, data);
    if (status != 8'h02 || data != 32'hcafe_f00d) fail($sformatf("fetch with nothing waiting returned %h with %h", status, data));

    // a read keeps the access open until it is fetched
    ring_frame(8'h00, 8'h02, 16'd8 * 12, 32'h0, 1'b0, status, data);
    if (status != 8'h01) fail($sformatf("read on an idle ring returned status %h", status));
    ring_idle(8);
    ring_frame(8'h00, 8'h02, 16'd8 * 13, 32'h0, 1'b0, status, data);
    if (status != 8'h02) fail($sformatf("read while read data waits returned status %h", status));
    ring_idle(1);
    ring_frame(8'h00, 8'h01, 16'd8 * 13, 32'h7777_7777, 1'b0, status, data);
    if (status != 8'h02) fail($sformatf("write while read data waits returned status %h", status));
    ring_idle(1);
    ring_frame(8'h00, 8'h03, 16'h0000, 32'h0, 1'b0, status, data);
    void'(model.expect_read(16'd8 * 12, expected));
    if (status != 8'h01 || data != expected) fail($sformatf("fetch returned %h with %h, expected 01 with %h", status, data, expected));
    ring_idle(1);
    ring_frame(8'h00, 8'h03, 16'h0000, 32'h5a5a_a5a5, 1'b0, status, data);
    if (status != 8'h02 || data != 32'h5a5a_a5a5) fail($sformatf("second fetch returned %h with %h", status, data));
    ring_idle(ring_gap);
    check_read(16'd8 * 13);

    // tables through the staging register
    table_write(0, 10, 64'h1111_2222_3333_4444);
    ring_write(16'h8000 + 16'd20, 32'haaaa_bbbb);
    check_read(16'h8000 + 16'd20);
    check_read(16'h8000 + 16'd21);
    ring_write(16'h8000 + 16'd21, 32'hcccc_dddd);
    check_table(0, 10, 64'hcccc_dddd_aaaa_bbbb);
    table_write(1, 20, 64'h0101_0202_0303_0404);
    table_write(1, 21, 64'h0505_0606_0707_0808);
    ring_write(16'h8200 + 16'd40, 32'h1357_9bdf);
    ring_write(16'h8200 + 16'd43, 32'h2468_ace0);
    check_table(1, 21, 64'h2468_ace0_1357_9bdf);
    check_table(1, 20, 64'h0101_0202_0303_0404);
    ring_write(16'h8000 + 16'd60, 32'heeee_0000);
    ring_write(16'h8200 + 16'd60, 32'hffff_0000);
    ring_write(16'h8000 + 16'd61, 32'h0000_eeee);
    ring_write(16'h8200 + 16'd61, 32'h0000_ffff);
    check_table(0, 30, 64'h0000_eeee_eeee_0000);
    check_table(1, 30, 64'h0000_ffff_ffff_0000);
    check_read(16'h8400);

    // broken frames: forwarded as they came, nothing done
    bytes = '{8'h00, 8'h01, 8'h00, 8'd48};
    ring_burst(bytes, 1'b0);
    if (result_forwarded != 4 || result_length != 4) fail("broken write frame not forwarded whole");
    ring_idle(2);
    bytes = '{8'h00, 8'h01, 8'h00, 8'd48, 8'h12, 8'h34, 8'h56, 8'h78};
    ring_burst(bytes, 1'b0);
    ring_idle(2);
    bytes = '{8'h00, 8'h02, 8'h00, 8'd48, 8'h00, 8'h00, 8'h00};
    ring_burst(bytes, 1'b0);
    ring_idle(2);
    bytes = '{8'h00};
    ring_burst(bytes, 1'b0);
    ring_idle(4);
    ring_frame(8'h00, 8'h03, 16'h0000, 32'h0f0f_0f0f, 1'b0, status, data);
    if (status != 8'h02 || data != 32'h0f0f_0f0f) fail($sformatf("fetch after a broken read returned %h with %h", status, data));
    ring_idle(ring_gap);
    check_read(16'd48);

    // bytes after the ninth pass unchanged and the frame still counts
    bytes = '{8'h00, 8'h01, 8'h00, 8'd56, 8'h00, 8'h07, 8'h00, 8'h21, 8'h00, 8'h99, 8'h98, 8'h97};
    ring_burst(bytes, 1'b0);
    if (result_forwarded != 12) fail("long frame not forwarded whole");
    if (result_out[8] == 8'h01) written(16'd56, 32'h0007_0021);
    else fail($sformatf("long write frame returned status %h", result_out[8]));
    ring_idle(ring_gap);
    check_read(16'd56);

    // frames for other slices and unknown commands
    ring_frame(8'h01, 8'h01, 16'd64, 32'h0044_0044, 1'b0, status, data);
    ring_frame(8'h80, 8'h01, 16'd64, 32'h0044_0044, 1'b0, status, data);
    bytes = '{8'h00, 8'h07, 8'h00, 8'd64, 8'h11, 8'h22, 8'h33, 8'h44, 8'h5a};
    ring_burst(bytes, 1'b0);
    if (result_out[8] != 8'h5a) fail("unknown command had its status changed");
    ring_idle(ring_gap);
    check_read(16'd64);

    // a read that completed before rst_core_n stays waiting through it
    ring_frame(8'h00, 8'h02, 16'd8 * 11, 32'h0, 1'b0, status, data);
    if (status != 8'h01) fail($sformatf("read before the core reset returned status %h", status));
    ring_idle(12);
    void'(model.expect_read(16'd8 * 11, expected));
    fork
      begin
        core_assert();
        #700.0;
        core_release();
      end
      begin
        ring_idle(4);
        ring_frame(8'h00, 8'h01, 16'd8 * 14 + 2, 32'h0000_4321, 1'b0, status, data);
        if (status != 8'h02) fail($sformatf("write during rst_core_n returned status %h", status));
        ring_idle(1);
        ring_frame(8'h00, 8'h03, 16'h0000, 32'h0, 1'b0, status, data);
        if (status != 8'h01 || data != expected)
          fail($sformatf("fetch of data read before rst_core_n returned %h with %h, expected 01 with %h", status, data, expected));
        ring_idle(1);
        ring_frame(8'h00, 8'h02, 16'd8 * 11, 32'h0, 1'b0, status, data);
        if (status != 8'h02) fail($sformatf("read during rst_core_n returned status %h", status));
        ring_idle(1);
        ring_frame(8'h00, 8'h03, 16'h0000, 32'h3c3c_3c3c, 1'b0, status, data);
        if (status != 8'h02 || data != 32'h3c3c_3c3c) fail($sformatf("empty fetch during rst_core_n returned %h with %h", status, data));
      end
    join
    repeat (300) @(posedge clk_core);
    check_read(16'd8 * 14 + 2);
    check_read(16'd8 * 11);
    check_read(16'd8 * 5);
    check_read(16'h0101);

    // counters after a reset, and their clears
    check_counters();
    ring_write(16'h0102, 32'hffff_ffff);
    ring_write(16'h0103, 32'hffff_ffff);
    check_counters();

    test_dropped();
  endtask

  // STATUS.dropped

  // Sweep offsets count core cycles after the frame's first edge. The ring side raises its request on
  // the edge that takes the frame's ninth byte, so the sweep is placed from that edge, 25 to 19 cycles
  // before it (155 to 161 at 1.0 ns, where write and drop meet at 158).
  localparam int FRAME_RING_EDGES = 9;
  localparam int DROP_FIRST_BEFORE = 25;
  localparam int DROP_LAST_BEFORE = 19;
  localparam int DROP_LEAD = 7;
  longint request_ps = 0;
  int request_cycles = 0;
  int drop_first = 0;
  int drop_last = 0;
  longint drop_gap_ps = 0;
  longint det_edge_ps = 0;

  initial forever begin
    @(posedge clk_det);
    det_edge_ps = now_ps();
  end

  // through a variable, since one simulator casts $realtime to whole nanoseconds inside the expression
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // core edges up to and including time t
  function automatic longint core_edges(longint t);
    longint half;
    half = longint'(core_half * 1000.0);
    return (t - half) / (2 * half) + 1;
  endfunction

  // where t falls in its core cycle, 0 at the rising edge
  function automatic real core_phase(longint t);
    longint half;
    half = longint'(core_half * 1000.0);
    return real'((t - half) % (2 * half)) / real'(2 * half);
  endfunction

  task automatic check_register(bit [15:0] address, bit [31:0] expected, string when);
    bit [31:0] data;
    ring_read(address, data);
    if (data !== expected) fail($sformatf("%s: read of %h returned %h, expected %h", when, address, data, expected));
  endtask

  task automatic check_drops(bit [31:0] beat, bit [31:0] x, bit [31:0] y, bit dropped, string when);
    check_register(16'h0102, {28'h0, dropped, 3'h0}, when);
    check_register(16'h0103, beat, when);
    check_register(16'h0104, x, when);
    check_register(16'h0105, y, when);
  endtask

  // Beamlet 0 drops one pixel of its run for X at u = 16, which origin_x 48 puts at X = 64. Its ramp
  // gives every later pixel weight 0, so the run at u0 = 16 - p drops its pixel p alone. Beamlets 2 to
  // 9 land every pixel.
  task automatic drop_config();
    for (int b = 0; b < 32; b++) begin
      want_origin[b] = 32'h0;
      want_grid[b] = 32'h0;
      want_ramp[b] = b < 10 ? {16'h0, 8'd255, 8'd255} : 32'h0;
    end
    want_origin[0] = {16'h0, 8'h0, 8'd48};
    want_ramp[0] = {16'h0, 8'd16, 8'd255};
    want_scan = scan_value(2, 1, 1'b0, 1'b1);
    want_origin_min = 32'h0;
    apply_config();
  endtask

  // the beat is taken at least DROP_LEAD cycles ahead of the sweep's first offset
  function automatic void plan_drop_sweep();
    longint period;
    period = longint'(core_half * 1000.0) * 2;
    request_ps = FRAME_RING_EDGES * longint'(ring_period * 1000.0);
    request_cycles = int'((request_ps + period / 2) / period);
    drop_first = request_cycles - DROP_FIRST_BEFORE;
    drop_last = request_cycles - DROP_LAST_BEFORE;
    drop_gap_ps = (drop_first - DROP_LEAD) * period;
    $display("drop sweep: offsets %0d to %0d, request %0d core cycles after the frame's first edge",
             drop_first, drop_last, request_cycles);
  endfunction

  function automatic bia_beat_t drop_x_beat(int position);
    return rng.beat(0, 16 - position, 1, 1'b1);
  endfunction

  // A write and a beat whose dropped pixel is offset core cycles later than the frame's first edge, up
  // to a constant of the design that the sweeps find. Every synchronizer samples on the first core edge
  // after its source edge, so the frame's edge, its request edge and the beat's edge are taken at least
  // 0.15 core cycles away from a core edge, and the drift of the ring and detector clocks cannot move
  // them across one. Every trial has the same count of core edges between frame and request. With
  // whole_beat the trial drops a beat of beamlet 20 at its pop instead, which has no pixel to shift the
  // drop by, so the frame edge is waited for until the beat's own edge gives the offset.
  task automatic drop_trial(int offset, bit [15:0] address, bit [31:0] data, string when, bit whole_beat = 1'b0);
    longint period;
    longint frame;
    longint take;
    longint took;
    longint gap;
    int position;
    int taken;
    int tries;
    bit planned;
    byte unsigned status;
    bit [31:0] read_data;
    period = longint'(2000.0 * det_half);
    planned = 1'b0;
    tries = 0;
    while (!planned) begin
      if (++tries > (whole_beat ? 2000 : 400)) begin
        fail($sformatf("bench: %s: no frame edge found for offset %0d", when, offset));
        return;
      end
      @(posedge clk_ring);
      frame = now_ps();
      if (core_phase(frame) < 0.15 || core_phase(frame) > 0.85) continue;
      if (core_phase(frame + request_ps) < 0.15 || core_phase(frame + request_ps) > 0.85) continue;
      if (core_edges(frame + request_ps) - core_edges(frame) != request_cycles) continue;
      gap = whole_beat ? (offset - 6) * longint'(core_half * 2000.0) : drop_gap_ps;
      take = det_edge_ps + period * ((frame + gap - det_edge_ps + period - 1) / period);
      for (int k = 0; k < 5 && !planned; k++) begin
        position = offset - int'(core_edges(take) - core_edges(frame));
        if (position >= 0 && position < (whole_beat ? 1 : 16) && core_phase(take) >= 0.15 && core_phase(take) <= 0.85)
          planned = 1'b1;
        else take += period;
      end
    end
    taken = det_taken;
    fork
      ring_frame(8'h00, 8'h01, address, data, 1'b1, status, read_data);
      begin
        #((take - period - frame) * 0.001 + 0.05);
        det_queue.push_back(whole_beat ? rng.beat(20, 0, 1, 1'b1) : drop_x_beat(position));
        while (det_taken == taken) begin
          @(posedge clk_det);
          #0.05;
        end
        took = now_ps() - 50;
      end
    join
    if (status != 8'h01) fail($sformatf("%s: the write of %h to %h returned status %h", when, data, address, status));
    if (took != take) fail($sformatf("bench: %s: the beat was taken at %0d ps, planned at %0d ps", when, took, take));
    wait_drained(20000.0);
  endtask

  // every beat of this run has a lane, so DROP_BEAT must stay 0
  task automatic test_dropped();
    bia_beat_t beats[$];
    bit [31:0] count;
    bit [31:0] status;
    bit counted[int];
    int coincident;
    det_gap_percent = 0;
    fs_ready_percent = 100;
    plan_drop_sweep();
    drop_config();

    // a drop for X alone
    check_drops(0, 0, 0, 1'b0, "before the drop for X");
    det_queue.push_back(drop_x_beat(5));
    wait_drained(20000.0);
    check_drops(0, 1, 0, 1'b1, "a drop for X alone");

    // writes that leave the flag, then the one that clears it
    ring_write(16'h0102, 32'h0);
    check_register(16'h0102, 32'h8, "a write of 0 to STATUS");
    ring_write(16'h0102, 32'h1);
    check_register(16'h0102, 32'h8, "a write of 1 to STATUS.saturated");
    ring_write(16'h0104, 32'h0);
    check_drops(0, 0, 0, 1'b1, "a write that clears DROP_X");
    ring_write(16'h0102, 32'h8);
    check_register(16'h0102, 32'h0, "a write of 1 to STATUS.dropped");

    // a drop for Y alone: every grid point moves the run three rows down, past D = 1
    want_grid[2] = grid_value(4, 0, 1, 8'hf0, 8'hf0);
    want_ramp[2] = {16'h0, 8'd0, 8'd255};
    want_scan = scan_value(2, 1, 1'b1, 1'b1);
    apply_config();
    for (int word = 8'hf1; word <= 8'hf3; word++) table_write(0, word, {32'h0300_0000, 32'h0300_0000});
    check_drops(0, 0, 0, 1'b0, "before the drop for Y");
    det_queue.push_back(rng.beat(2, 0, 1, 1'b1));
    wait_drained(20000.0);
    check_drops(0, 0, 1, 1'b1, "a drop for Y alone");
    ring_write(16'h0105, 32'h0);
    ring_write(16'h0102, 32'h8);
    drop_config();

    // a write that clears DROP_X, swept across the drop
    for (int offset = drop_first; offset <= drop_last; offset++) begin
      drop_trial(offset, 16'h0104, 32'h0, "DROP_X sweep");
      ring_read(16'h0104, count);
      ring_read(16'h0102, status);
      if (count > 1) fail($sformatf("DROP_X sweep at offset %0d: DROP_X %0d, expected 0 or 1", offset, count));
      if (status != 32'h8) fail($sformatf("DROP_X sweep at offset %0d: STATUS %h, expected 8", offset, status));
      counted[offset] = count[0];
      ring_write(16'h0104, 32'h0);
      ring_write(16'h0102, 32'h8);
    end
    coincident = drop_first - 1;
    for (int offset = drop_first; offset < drop_last; offset++) begin
      if (counted[offset] && !counted[offset + 1])
        fail($sformatf("DROP_X sweep: the step counts at offset %0d, not at %0d", offset, offset + 1));
      if (!counted[offset] && counted[offset + 1]) coincident = offset;
    end
    if (coincident < drop_first) fail("bench: the DROP_X sweep did not reach the write's cycle");
    $display("STATUS.dropped: a drop at offset %0d meets the write", coincident);

    // a write of 1 to STATUS.dropped, swept across the drop
    for (int offset = drop_first; offset <= drop_last; offset++) begin
      drop_trial(offset, 16'h0102, 32'h8, "STATUS sweep");
      ring_read(16'h0104, count);
      ring_read(16'h0102, status);
      if (count != 1) fail($sformatf("STATUS sweep at offset %0d: DROP_X %0d, expected 1", offset, count));
      if (status != (offset >= coincident ? 32'h8 : 32'h0))
        fail($sformatf("STATUS sweep at offset %0d: STATUS %h, expected %h", offset, status, offset >= coincident ? 32'h8 : 32'h0));
      ring_write(16'h0104, 32'h0);
      ring_write(16'h0102, 32'h8);
    end

    // held across traffic without a drop, then cleared by rst_core_n in mid-traffic
    det_queue.push_back(drop_x_beat(9));
    wait_drained(20000.0);
    for (int v = 1; v < 5; v++) begin
      for (int b = 2; b < 10; b++) beats.push_back(rng.beat(b, 0, v, v == 4 && b == 9));
    end
    send(beats);
    wait_drained(20000.0);
    check_drops(0, 1, 0, 1'b1, "traffic without a drop");
    beats.delete();
    for (int v = 1; v < 13; v++) begin
      for (int b = 2; b < 10; b++) beats.push_back(rng.beat(b, 0, v, v == 12 && b == 9));
    end
    send(beats);
    wait_det_count(det_taken + 30, 20000.0);
    fork
      begin
        core_assert();
        #200.0;
        core_release();
      end
      begin
        while (det_edges_after_core < 3) @(posedge clk_det);
        det_truncate = 1'b1;
      end
    join
    wait_drained(40000.0);
    check_drops(0, 0, 0, 1'b0, "rst_core_n in mid-traffic");
    check_counters();
  endtask

  // random legal configurations and traffic
  task automatic random_config(output int first_line);
    int bound;
    int step;
    int spread;
    int low;
    bit [31:0] grids[2];
    bound = rng.range(1, 4);
    step = rng.range(0, 8);
    spread = rng.range(0, 30 - step - 2 * bound);
    if (spread > 12) spread = 12;
    low = rng.range(bound, bound + 40);

    // two grids per run keep the table writes few
    grids[0] = grid_value(rng.range(4, 5), rng.range(3, 5), rng.range(2, 3), rng.range(1, 3) << 6,
                          rng.range(0, 255));
    grids[1] = grid_value(rng.range(4, 5), rng.range(3, 5), rng.range(2, 3), 8'hc0, rng.range(0, 255));
    for (int b = 0; b < 32; b++) begin
      want_origin[b] = {16'(low + rng.range(0, spread)), 8'h0, 8'(rng.range(-8, 56))};
      want_grid[b] = grids[rng.range(0, 1)];
      want_ramp[b] = {16'h0, 8'(rng.range(30, 255)), 8'(rng.range(1, 80))};
    end
    want_scan = scan_value(step, bound, rng.range(0, 9) > 1, rng.range(0, 1));
    want_origin_min = 32'(low);
    grid.pattern = PATTERN_RANDOM;
    grid.random_dx = rng.range(0, 3) * 256 + 128;
    first_line = rng.range(0, 20);
  endtask

  task automatic random_scan(ref bia_beat_t beats[$], input int first_line, input int lines);
    int v;
    int used[int];
    int count;
    int b;
    int u0;
    v = first_line;
    for (int line = 0; line < lines; line++) begin
      if (line == 0 || beats[beats.size() - 1].start_y != v[11:0]) used.delete();
      count = rng.range(2, 14);
      for (int i = 0; i < count; i++) begin
        b = rng.range(0, 31);
        u0 = rng.range(0, 3) * 16 + (rng.range(0, 3) == 0 ? rng.range(0, 15) : 0);
        if (!used.exists(b * 256 + u0)) begin
          used[b * 256 + u0] = 1;
          beats.push_back(rng.beat(b, u0, v, 1'b0));
        end
      end
      v += rng.range(0, 9) < 7 ? 1 : rng.range(0, 2);
    end
    beats[beats.size() - 1].last = 1'b1;
  endtask

  task automatic test_random();
    bia_beat_t beats[$];
    int first_line;
    for (int round = 0; round < 2; round++) begin
      random_config(first_line);
      apply_config();
      beats.delete();
      random_scan(beats, first_line, rng.range(8, 14));
      random_scan(beats, first_line + rng.range(0, 4), rng.range(4, 10));
      prepare_tables(beats);
      fs_ready_percent = rng.range(30, 100);
      det_gap_percent = rng.range(0, 60);
      send(beats);
      while (det_queue.size() > 0) begin
        check_read(16'(8 * rng.range(0, 31) + rng.range(0, 2)));
      end
      wait_drained(60000.0);
      check_counters();
      clear_counters();
    end
  endtask

  // minimal configuration for the reset sweeps: every origin 0, no grid
  task automatic sweep_config();
    for (int b = 0; b < 32; b++) begin
      want_origin[b] = 32'h0;
      want_grid[b] = 32'h0;
      want_ramp[b] = 32'h0;
    end
    want_scan = scan_value(2, 1, 1'b0, 1'b0);
    want_origin_min = 32'h0;
  endtask

  task automatic sweep_scan(ref bia_beat_t beats[$], input int first_line, input int lines);
    int used[int];
    int b;
    int u0;
    for (int line = 0; line < lines; line++) begin
      used.delete();
      for (int i = 0; i < 4; i++) begin
        b = rng.range(0, 27) % BEAMLETS;
        u0 = 16 * i + (rng.range(0, 4) == 0 ? rng.range(1, 15) : 0);
        beats.push_back(rng.beat(b, u0, first_line + line, 1'b0));
      end
    end
    beats[beats.size() - 1].last = 1'b1;
  endtask

  // after rst_core_n: let the zero-configuration tail drain, then configure again
  task automatic recover_core();
    while (!rst_core_n) @(posedge clk_core);
    wait_drained(40000.0);
    sweep_config();
    apply_config();
  endtask

  task automatic test_reset_min();
    bia_beat_t beats[$];
    bia_beat_t next[$];
    byte unsigned status;
    bit [31:0] data;
    bit [63:0] old_word;
    bit [63:0] new_word;
    bit [63:0] word;
    bit [31:0] value;
    int started;
    sweep_config();
    apply_config();
    det_gap_percent = 20;
    fs_ready_percent = 80;

    // rst_det_n alone across a FIFO transfer
    for (int phase = 0; phase < 10; phase++) begin
      beats.delete();
      sweep_scan(beats, 30 + rng.range(0, 10), 12);
      started = det_taken;
      send(beats);
      wait_det_count(started + 10 + rng.range(0, 6), 20000.0);
      wait_det_transfer();
      #(0.011 + 0.75 * core_period * phase);
      det_assert();
      @(posedge clk_det);
      next.delete();
      sweep_scan(next, 1 + rng.range(0, 8), 3);
      det_replacement = next;
      det_flush = 1'b1;
      det_release_after(64.0);
      wait_drained(40000.0);
    end

    // rst_core_n alone across a FIFO transfer
    for (int phase = 0; phase < 10; phase++) begin
      beats.delete();
      sweep_scan(beats, 20 + rng.range(0, 10), 12);
      started = det_taken;
      send(beats);
      wait_det_count(started + 8 + rng.range(0, 6), 20000.0);
      wait_det_transfer();
      #(0.011 + 0.75 * core_period * phase);
      fork
        begin
          core_assert();
          #100.0;
          core_release();
        end
        begin
          while (det_edges_after_core < 3) @(posedge clk_det);
          det_truncate = 1'b1;
        end
      join
      recover_core();
    end

    // rst_ring_n alone across a table write and its handshake
    beats.delete();
    sweep_scan(beats, 10, 200);
    det_gap_percent = 90;
    send(beats);
    for (int phase = 0; phase < 14; phase++) begin
      old_word = {rng.word(), rng.word()};
      new_word = {rng.word(), rng.word()};
      table_write(phase % LANES, 100 + phase, old_word);
      ring_write(16'h8000 + 16'((phase % LANES) * 512 + (100 + phase) * 2), new_word[31:0]);
      fork
        ring_frame(8'h00, 8'h01, 16'h8000 + 16'((phase % LANES) * 512 + (100 + phase) * 2 + 1), new_word[63:32],
                   1'b0, status, data);
        begin
          @(posedge clk_ring);
          #(phase * ring_period + 0.5 * ring_period);
          ring_assert();
          #80.0;
          ring_release();
        end
      join
      ring_frame(8'h00, 8'h02, 16'h0100, 32'h0, 1'b1, status, data);
      if (status == 8'h01) begin
        ring_idle(4);
        ring_frame(8'h00, 8'h03, 16'h0100, 32'h0, 1'b0, status, data);
      end
      ring_idle(ring_gap);
      table_read(phase % LANES, 100 + phase, word);
      if (word != old_word && word != new_word)
        fail($sformatf("table word torn by rst_ring_n at phase %0d: %h, old %h, new %h", phase, word, old_word, new_word));
      ring_write(16'h8000 + 16'((phase % LANES) * 512 + (100 + phase) * 2 + 1), new_word[63:32]);
      table_read(phase % LANES, 100 + phase, word);
      if (word != new_word) fail($sformatf("table word %h after the retried write, expected %h", word, new_word));
      if (phase > 0) begin
        table_read((phase - 1) % LANES, 99 + phase, word);
        if (!model.table_known[(phase - 1) % LANES][99 + phase] || word != model.table_word[(phase - 1) % LANES][99 + phase])
          fail($sformatf("neighbour table word changed to %h at phase %0d", word, phase));
      end
    end

    // rst_ring_n while a read crosses or its data waits
    for (int phase = 0; phase < 4; phase++) begin
      fork
        ring_frame(8'h00, 8'h02, 16'd8 * 28, 32'h0, 1'b0, status, data);
        begin
          @(posedge clk_ring);
          #((8 + 3 * phase) * ring_period + 0.5 * ring_period);
          ring_assert();
          #80.0;
          ring_release();
        end
      join
      ring_idle(3);
      check_read(16'd8 * 28);
    end
    wait_drained(60000.0);
    det_gap_percent = 20;

    // rst_core_n across a register write
    for (int phase = 0; phase < 8; phase++) begin
      value = {rng.word() & 32'hffff00ff};
      ring_write(16'd8 * 29, 32'h0013_0017);
      ring_write(16'd8 * 30, 32'h0);
      beats.delete();
      sweep_scan(beats, 20, 10);
      send(beats);
      wait_det_count(det_taken + 6, 20000.0);
      fork
        ring_frame(8'h00, 8'h01, 16'd8 * 30, value, 1'b0, status, data);
        begin
          @(posedge clk_ring);
          #(2 * phase * ring_period + 0.5 * ring_period);
          fork
            begin
              core_assert();
              #100.0;
              core_release();
            end
            begin
              while (det_edges_after_core < 3) @(posedge clk_det);
              det_truncate = 1'b1;
            end
          join
        end
      join
      while (!rst_core_n) @(posedge clk_core);
      repeat (200) @(posedge clk_core);
      ring_read(16'd8 * 30, data);
      if (data != 32'h0 && data != value) fail($sformatf("ORIGIN of beamlet 30 holds %h after rst_core_n, expected 0 or %h", data, value));
      ring_read(16'd8 * 29, data);
      if (data != 32'h0) fail($sformatf("ORIGIN of beamlet 29 holds %h after rst_core_n", data));
      ring_write(16'd8 * 30, 32'h0);
      uncertain_address.delete();
      recover_core();
    end

    // all three resets together
    for (int phase = 0; phase < 6; phase++) begin
      beats.delete();
      sweep_scan(beats, 20, 12);
      started = det_taken;
      send(beats);
      wait_det_count(started + 10, 20000.0);
      fork
        ring_frame(8'h00, 8'h01, 16'd8 * 30, 32'h0000_0005, 1'b0, status, data);
        begin
          wait_det_transfer();
          #(0.011 + 1.3 * phase + 7.0 * (phase % 3));
          fork
            begin
              core_assert();
              #100.0;
              core_release();
            end
            begin
              #(0.2 * phase);
              det_assert();
              @(posedge clk_det);
              next.delete();
              next.push_back(rng.beat(0, 0, 1, 1'b1));
              det_replacement = next;
              det_flush = 1'b1;
              det_release_after(64.0);
            end
            begin
              #(0.4 * phase);
              ring_assert();
              #80.0;
              ring_release();
            end
          join
        end
      join
      ring_read(16'd8 * 30, data);
      if (data != 32'h0 && data != 32'h0000_0005) fail($sformatf("ORIGIN of beamlet 30 holds %h after every reset", data));
      ring_write(16'd8 * 30, 32'h0);
      uncertain_address.delete();
      recover_core();
    end
    wait_drained(40000.0);
    check_counters();
  endtask

  // short run for the four-state check
  task automatic test_xcheck();
    bia_beat_t beats[$];
    want_scan = scan_value(2, 1, 1'b0, 1'b0);
    apply_config();
    sweep_scan(beats, 5, 4);
    send(beats);
    wait_drained(20000.0);
    check_read(16'h0100);
  endtask

  // main
  initial begin
    real period;
    int half_ps;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    minimum_start = $test$plusargs("start=minimum");
    dump_on = $test$plusargs("dump");
    if (dump_on) $display("dump run %s %0d", test_name, seed);
    period = 1.0;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    half_ps = 2 * $rtoi(core_period * 250.0 + 0.5);
    core_half = half_ps / 1000.0;
    core_period = 2.0 * core_half;
    rng = new(seed);
    grid = new(seed);
    model = new(LANES);
    for (int b = 0; b < 32; b++) begin
      want_origin[b] = 32'h0;
      want_grid[b] = 32'h0;
      want_ramp[b] = 32'h0;
    end
    case (test_name)
      "reset_min": watchdog_ns = 600000.0;
      "random": watchdog_ns = 500000.0;
      default: watchdog_ns = 400000.0;
    endcase

    fork
      forever #(core_half) clk_core = ~clk_core;
      begin
        #0.306;
        forever begin
          #(det_half) clk_det = ~clk_det;
          if (!clk_det && det_stretch_ps > 0) begin
            #(det_stretch_ps * 0.001);
            det_stretch_ps = 0;
          end
        end
      end
      begin
        #1.234;
        forever #(ring_half) clk_ring = ~clk_ring;
      end
      begin
        #(watchdog_ns);
        $display("watchdog: run %s did not finish by %0.0f ns", test_name, watchdog_ns);
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none

    #0.001;
    start_run();
    case (test_name)
      "workload": test_workload();
      "det_reset": test_det_reset();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "reset_min": test_reset_min();
      "backpressure": test_backpressure();
      "edges": test_edges();
      "top_edge": test_top_edge();
      "ring": test_ring();
      "random": test_random();
      "xcheck": test_xcheck();
      default: run_test();
    endcase
    finish_run();
  end
