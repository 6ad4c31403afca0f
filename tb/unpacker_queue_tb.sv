`timescale 1ns/1ps

module unpacker_queue_tb;

  localparam int LANES = 1;
  localparam int RANDOM_CYCLES = 4000;

  // ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic fifo_valid = 1'b0;
  logic [153:0] fifo_beat = '0;
  logic det_reset_event = 1'b0;
  logic beat_ready = 1'b0;
  wire fifo_pop;
  wire beat_valid;
  wire [127:0] beat_pixels;
  wire [4:0] beat_beamlet;
  wire [7:0] beat_u0;
  wire [11:0] beat_v;
  wire beat_tag;
  wire cnt_drop_beat;

  unpacker #(.LANES(LANES)) dut (
    .clk(clk),
    .rst(rst),
    .fifo_valid(fifo_valid),
    .fifo_pop(fifo_pop),
    .fifo_beat(fifo_beat),
    .det_reset_event(det_reset_event),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_pixels(beat_pixels),
    .beat_beamlet(beat_beamlet),
    .beat_u0(beat_u0),
    .beat_v(beat_v),
    .beat_tag(beat_tag),
    .trk_push(),
    .trk_lane(),
    .trk_line(),
    .trk_tag(),
    .trk_end(),
    .cnt_drop_beat(cnt_drop_beat)
  );

  int errors = 0;
  int cycles = 0;
  int serial = 0;
  int taken = 0;
  int dropped = 0;
  int drop_pulses = 0;
  int meets = 0;
  string check = "reset";

  // beats popped for the lane and not yet taken
  logic [153:0] expected [$];

  function automatic void fail(string text);
    errors++;
    $error("%s", text);
  endfunction

  function automatic logic [153:0] make_beat(logic [4:0] beamlet);
    logic [153:0] beat;
    serial++;
    beat[153] = 1'b0;
    beat[152:141] = 12'($urandom);
    beat[140:133] = 8'($urandom);
    beat[132:128] = beamlet;
    beat[127:0] = {$urandom, $urandom, $urandom, 32'(serial)};
    return beat;
  endfunction

  function automatic string describe(logic [153:0] beat);
    return $sformatf("beamlet %0d, beat %0d", beat[132:128], beat[31:0]);
  endfunction

  // lane and FIFO side at the clock edge
  always @(posedge clk) begin
    if (!rst) begin
      cycles++;
      if (cnt_drop_beat) drop_pulses++;
      if (beat_valid !== (expected.size() != 0))
        fail($sformatf("%s: beat_valid %b with %0d beats in the queue", check, beat_valid, expected.size()));
      if (fifo_pop && !fifo_valid) fail($sformatf("%s: pop without fifo_valid", check));
      if (fifo_valid && fifo_beat[132:128] >= 16 && !fifo_pop)
        fail($sformatf("%s: dropped beat of beamlet %0d not popped", check, fifo_beat[132:128]));
      if (beat_valid && beat_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("%s: beat taken from an empty queue (%s)", check, describe({beat_tag, beat_v, beat_u0, beat_beamlet, beat_pixels})));
        end else begin
          if ({beat_v, beat_u0, beat_beamlet, beat_pixels} !== expected[0][152:0])
            fail($sformatf("%s: lane took %s, expected %s", check,
                           describe({beat_tag, beat_v, beat_u0, beat_beamlet, beat_pixels}), describe(expected[0])));
          void'(expected.pop_front());
          taken++;
        end
      end
      if (fifo_pop) begin
        if (fifo_beat[132:128] >= 16) dropped++;
        else expected.push_back(fifo_beat);
      end
      if (expected.size() > 2) fail($sformatf("%s: %0d beats in a queue of two", check, expected.size()));
    end
  end

  task automatic cycle();
    @(posedge clk);
    #0.25;
  endtask

  task automatic drive(logic valid, logic [153:0] beat, logic ready);
    fifo_valid = valid;
    fifo_beat = beat;
    beat_ready = ready;
    cycle();
  endtask

  task automatic drain();
    fifo_valid = 1'b0;
    beat_ready = 1'b1;
    repeat (4) cycle();
    beat_ready = 1'b0;
    if (expected.size() != 0) fail($sformatf("%s: %0d beats left in the queue", check, expected.size()));
  endtask

  // take of the only beat in the cycle of a push
  task automatic check_take_meets_push(int stall);
    logic [153:0] first;
    logic [153:0] second;
    check = $sformatf("take of the only beat meets a push (stall %0d)", stall);
    first = make_beat(5'($urandom_range(0, 15)));
    second = make_beat(5'($urandom_range(0, 15)));
    drive(1'b0, first, 1'b0);
    drive(1'b1, first, 1'b0);
    if (!fifo_pop && fifo_valid) fail($sformatf("%s: first beat not popped into an empty queue", check));
    repeat (stall) drive(1'b0, second, 1'b0);
    fifo_valid = 1'b1;
    fifo_beat = second;
    beat_ready = 1'b1;
    #0.1;
    if (!(beat_valid && fifo_pop && expected.size() == 1))
      fail($sformatf("%s: the cycle does not take and push at once", check));
    else meets++;
    cycle();
    drive(1'b0, second, 1'b0);
    drive(1'b0, '0, 1'b1);
    drain();
  endtask

  // the same with dropped beats before and between
  task automatic check_take_meets_push_after_drop();
    logic [153:0] first;
    logic [153:0] second;
    check = "take of the only beat meets a push after dropped beats";
    first = make_beat(5'($urandom_range(0, 15)));
    second = make_beat(5'($urandom_range(0, 15)));
    drive(1'b1, make_beat(5'($urandom_range(16, 31))), 1'b0);
    drive(1'b1, first, 1'b0);
    drive(1'b1, make_beat(5'($urandom_range(16, 31))), 1'b0);
    fifo_valid = 1'b1;
    fifo_beat = second;
    beat_ready = 1'b1;
    #0.1;
    if (!(beat_valid && fifo_pop && expected.size() == 1))
      fail($sformatf("%s: the cycle does not take and push at once", check));
    else meets++;
    cycle();
    drain();
  endtask

  // random traffic with dropped beats
  task automatic check_random(int count, int valid_percent, int ready_percent, int drop_percent);
    logic [153:0] next;
    check = $sformatf("random traffic (valid %0d%%, ready %0d%%, drop %0d%%)", valid_percent, ready_percent, drop_percent);
    next = make_beat(5'($urandom_range(0, 99) < drop_percent ? $urandom_range(16, 31) : $urandom_range(0, 15)));
    repeat (count) begin
      fifo_valid = $urandom_range(0, 99) < valid_percent;
      fifo_beat = fifo_valid || $urandom_range(0, 1) ? next : make_beat(5'($urandom));
      beat_ready = $urandom_range(0, 99) < ready_percent;
      det_reset_event = $urandom_range(0, 99) < 2;
      #0.1;
      if (beat_valid && beat_ready && fifo_pop && fifo_beat[132:128] < 16 && expected.size() == 1) meets++;
      if (fifo_pop) next = make_beat(5'($urandom_range(0, 99) < drop_percent ? $urandom_range(16, 31) : $urandom_range(0, 15)));
      cycle();
    end
    det_reset_event = 1'b0;
    drain();
  endtask

  // run
  initial begin
    fork
      forever #0.5 clk = ~clk;
      begin
        #1000000.0;
        $display("watchdog: the run did not finish by 1 ms");
        $display("UNIT FAIL");
        $fatal(1, "watchdog");
      end
    join_none

    repeat (3) cycle();
    rst = 1'b0;
    cycle();

    for (int stall = 0; stall <= 3; stall++) check_take_meets_push(stall);
    check_take_meets_push_after_drop();
    check_random(RANDOM_CYCLES, 50, 50, 25);
    check_random(RANDOM_CYCLES, 90, 30, 10);
    check_random(RANDOM_CYCLES, 25, 80, 50);
    check_random(RANDOM_CYCLES, 100, 100, 0);

    check = "end";
    cycle();
    if (drop_pulses != dropped) fail($sformatf("%s: cnt_drop_beat rose %0d times for %0d dropped beats", check, drop_pulses, dropped));
    if (meets < 20) fail($sformatf("%s: only %0d cycles took the only beat in the cycle of a push", check, meets));

    $display("unit: %0d cycles, %0d beats taken, %0d dropped, %0d takes of the only beat in the cycle of a push, %0d errors",
             cycles, taken, dropped, meets, errors);
    if (errors == 0) $display("UNIT PASS");
    else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $fatal(1, "unpacker queue bench failed");
    end
    $finish(0);
  end

endmodule
