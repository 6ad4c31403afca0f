--- /dev/null
+++ b/tb/cfg_regs_dropped_tb.sv
@@ -0,0 +1,382 @@
+`timescale 1ns/1ps
+
+module cfg_regs_dropped_tb;
+
+  localparam int LANES = 2;
+
+  localparam logic [15:0] STATUS = 16'h0102;
+  localparam logic [15:0] DROP_BEAT = 16'h0103;
+  localparam logic [15:0] DROP_X = 16'h0104;
+  localparam logic [15:0] DROP_Y = 16'h0105;
+
+  typedef enum int {KIND_BEAT, KIND_X, KIND_Y, KIND_EVERY} drop_kind_t;
+
+  // ports
+  logic clk = 1'b0;
+  logic rst = 1'b1;
+  logic acc_valid = 1'b0;
+  logic acc_we = 1'b0;
+  logic [15:0] acc_addr = '0;
+  logic [31:0] acc_wdata = '0;
+  wire acc_done;
+  wire [31:0] acc_rdata;
+  logic cnt_drop_beat = 1'b0;
+  logic [LANES*3-1:0] cnt_drop_x = '0;
+  logic [LANES*3-1:0] cnt_drop_y = '0;
+  logic [7:0] sat_pulse = '0;
+  logic scan_active = 1'b0;
+  logic clear_busy = 1'b0;
+
+  cfg_regs #(.LANES(LANES)) dut (
+    .clk(clk),
+    .rst(rst),
+    .scan_en(1'b0),
+    .acc_valid(acc_valid),
+    .acc_we(acc_we),
+    .acc_addr(acc_addr),
+    .acc_wdata(acc_wdata),
+    .acc_done(acc_done),
+    .acc_rdata(acc_rdata),
+    .tab_req(),
+    .tab_we(),
+    .tab_addr(),
+    .tab_wdata(),
+    .tab_ack('0),
+    .tab_rdata('0),
+    .cfg_origin_x(),
+    .cfg_origin_y(),
+    .cfg_grid(),
+    .cfg_ramp(),
+    .line_step(),
+    .dist_bound(),
+    .warp_enable(),
+    .ramp_enable(),
+    .origin_y_min(),
+    .cnt_drop_beat(cnt_drop_beat),
+    .cnt_pixel('0),
+    .cnt_drop_x(cnt_drop_x),
+    .cnt_drop_y(cnt_drop_y),
+    .sat_pulse(sat_pulse),
+    .scan_active(scan_active),
+    .clear_busy(clear_busy)
+  );
+
+  int errors = 0;
+  longint slots = 0;
+  int issued = 0;
+  logic [31:0] responses [$];
+
+  function automatic void fail(string text);
+    errors++;
+    $error("%s", text);
+  endfunction
+
+  function automatic string kind_name(drop_kind_t kind);
+    case (kind)
+      KIND_BEAT: return "beat";
+      KIND_X: return "X";
+      KIND_Y: return "Y";
+      default: return "every kind";
+    endcase
+  endfunction
+
+  function automatic logic [15:0] counter_address(drop_kind_t kind);
+    case (kind)
+      KIND_BEAT: return DROP_BEAT;
+      KIND_X: return DROP_X;
+      default: return DROP_Y;
+    endcase
+  endfunction
+
+  // lanes holds lane 1's count in bits 5:3 and lane 0's in bits 2:0
+  function automatic int step_of(drop_kind_t kind, logic [5:0] lanes);
+    return kind == KIND_BEAT ? 1 : int'(lanes[5:3]) + int'(lanes[2:0]);
+  endfunction
+
+  // slots and accesses
+
+  // Stimulus changes on the falling edge and is taken on the next rising edge. acc_valid and
+  // cnt_drop_* each pass one register before they act, so a write and a drop driven in one slot meet.
+  task automatic next_slot();
+    @(negedge clk);
+    slots++;
+    if (acc_done === 1'b1) responses.push_back(acc_rdata);
+    acc_valid = 1'b0;
+    cnt_drop_beat = 1'b0;
+    cnt_drop_x = '0;
+    cnt_drop_y = '0;
+    sat_pulse = '0;
+  endtask
+
+  // the write takes acc_wdata in the slot after acc_valid, so the data stays until the next write
+  task automatic issue(logic we, logic [15:0] address, logic [31:0] data);
+    acc_valid = 1'b1;
+    acc_we = we;
+    acc_addr = address;
+    if (we) acc_wdata = data;
+    issued++;
+  endtask
+
+  task automatic set_drop(drop_kind_t kind, logic [5:0] lanes);
+    if (kind == KIND_BEAT || kind == KIND_EVERY) cnt_drop_beat = 1'b1;
+    if (kind == KIND_X || kind == KIND_EVERY) cnt_drop_x = lanes;
+    if (kind == KIND_Y || kind == KIND_EVERY) cnt_drop_y = lanes;
+  endtask
+
+  task automatic start_trace();
+    responses.delete();
+    issued = 0;
+  endtask
+
+  task automatic flush(string check);
+    for (int i = 0; i < 8 && responses.size() < issued; i++) next_slot();
+    if (responses.size() != issued) begin
+      fail($sformatf("%s: %0d of %0d accesses answered", check, responses.size(), issued));
+      while (responses.size() < issued) responses.push_back('x);
+    end
+  endtask
+
+  task automatic read(logic [15:0] address, output logic [31:0] data, input string check);
+    start_trace();
+    issue(1'b0, address, '0);
+    next_slot();
+    flush(check);
+    data = responses[0];
+  endtask
+
+  task automatic write(logic [15:0] address, logic [31:0] data);
+    start_trace();
+    issue(1'b1, address, data);
+    next_slot();
+    flush($sformatf("write of %h to %h", data, address));
+  endtask
+
+  task automatic idle(int count);
+    repeat (count) next_slot();
+  endtask
+
+  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string check);
+    logic [31:0] data;
+    read(address, data, check);
+    if (data !== expected) fail($sformatf("%s: read of %h returned %h, expected %h", check, address, data, expected));
+  endtask
+
+  task automatic expect_counters(logic [15:0] beat, logic [15:0] x, logic [15:0] y, string check);
+    expect_read(DROP_BEAT, {16'h0, beat}, check);
+    expect_read(DROP_X, {16'h0, x}, check);
+    expect_read(DROP_Y, {16'h0, y}, check);
+  endtask
+
+  // reads of one register in the drop's slot and in the next one
+  task automatic trace_drop(drop_kind_t kind, logic [5:0] lanes, logic [15:0] address,
+                            logic [31:0] old_value, logic [31:0] new_value, string check);
+    start_trace();
+    issue(1'b0, address, '0);
+    set_drop(kind, lanes);
+    next_slot();
+    issue(1'b0, address, '0);
+    next_slot();
+    flush(check);
+    if (responses[0] !== old_value)
+      fail($sformatf("%s: read of %h in the slot of the drop returned %h, expected %h", check, address, responses[0], old_value));
+    if (responses[1] !== new_value)
+      fail($sformatf("%s: read of %h in the slot after the drop returned %h, expected %h", check, address, responses[1], new_value));
+  endtask
+
+  task automatic core_reset();
+    rst = 1'b1;
+    scan_active = 1'b0;
+    clear_busy = 1'b0;
+    idle(3);
+    rst = 1'b0;
+    idle(2);
+    expect_read(STATUS, 32'h0, "reset");
+    expect_counters(16'h0, 16'h0, 16'h0, "reset");
+  endtask
+
+  // checks
+
+  task automatic check_read_back();
+    core_reset();
+    scan_active = 1'b1;
+    idle(2);
+    expect_read(STATUS, 32'h2, "read back");
+    scan_active = 1'b0;
+    clear_busy = 1'b1;
+    idle(2);
+    expect_read(STATUS, 32'h4, "read back");
+    clear_busy = 1'b0;
+    sat_pulse = 8'h40;
+    idle(3);
+    expect_read(STATUS, 32'h1, "read back");
+    scan_active = 1'b1;
+    clear_busy = 1'b1;
+    idle(2);
+    expect_read(STATUS, 32'h7, "read back");
+
+    // Drop every kind at once and read in the next slot, so that a flag that ignores a kind or does
+    // not hold still reads 1 here.
+    trace_drop(KIND_EVERY, 6'o10, STATUS, 32'h7, 32'hf, "read back");
+    core_reset();
+    trace_drop(KIND_EVERY, 6'o10, STATUS, 32'h0, 32'h8, "read back");
+  endtask
+
+  task automatic check_alone(drop_kind_t kind);
+    string check;
+    logic [15:0] counts [3];
+    int first;
+    check = $sformatf("drop alone (%s)", kind_name(kind));
+    first = step_of(kind, 6'o10);
+    core_reset();
+    trace_drop(kind, 6'o10, STATUS, 32'h0, 32'h8, check);
+    trace_drop(kind, 6'o34, counter_address(kind), 32'(first), 32'(first + step_of(kind, 6'o34)), check);
+    counts = '{16'h0, 16'h0, 16'h0};
+    counts[kind] = 16'(first + step_of(kind, 6'o34));
+    expect_counters(counts[KIND_BEAT], counts[KIND_X], counts[KIND_Y], check);
+
+    check = $sformatf("held (%s)", kind_name(kind));
+    idle(40);
+    expect_read(STATUS, 32'h8, check);
+    idle(40);
+    expect_read(STATUS, 32'h8, check);
+    expect_counters(counts[KIND_BEAT], counts[KIND_X], counts[KIND_Y], check);
+  endtask
+
+  task automatic check_clear(drop_kind_t kind);
+    string name;
+    name = kind_name(kind);
+    core_reset();
+    sat_pulse = 8'h01;
+    set_drop(kind, 6'o02);
+    idle(4);
+    expect_read(STATUS, 32'h9, $sformatf("flag and saturated set (%s)", name));
+    write(STATUS, 32'h0);
+    expect_read(STATUS, 32'h9, $sformatf("write of 0 to STATUS (%s)", name));
+    write(STATUS, 32'h1);
+    expect_read(STATUS, 32'h8, $sformatf("write of 1 to STATUS bit 0 (%s)", name));
+    write(STATUS, 32'hffff_fff7);
+    expect_read(STATUS, 32'h8, $sformatf("write of 1 to every STATUS bit but 3 (%s)", name));
+    write(DROP_BEAT, 32'h0);
+    write(DROP_X, 32'h0);
+    write(DROP_Y, 32'h0);
+    expect_read(STATUS, 32'h8, $sformatf("writes to the drop counters (%s)", name));
+    sat_pulse = 8'h80;
+    idle(3);
+    write(STATUS, 32'h8);
+    expect_read(STATUS, 32'h1, $sformatf("write of 1 to STATUS bit 3 (%s)", name));
+    idle(40);
+    expect_read(STATUS, 32'h1, $sformatf("write of 1 to STATUS bit 3 (%s)", name));
+    write(STATUS, 32'hffff_ffff);
+    expect_read(STATUS, 32'h0, $sformatf("write of ffffffff to STATUS (%s)", name));
+  endtask
+
+  // 65534 beats, one a cycle, or 4681 cycles of seven pixels in each lane, bring a counter to fffe
+  task automatic check_saturated(drop_kind_t kind);
+    string check;
+    logic [15:0] address;
+    check = $sformatf("saturated (%s)", kind_name(kind));
+    address = counter_address(kind);
+    core_reset();
+    repeat (kind == KIND_BEAT ? 65534 : 4681) begin
+      set_drop(kind, 6'o77);
+      next_slot();
+    end
+    idle(2);
+    expect_read(address, 32'hfffe, check);
+    write(STATUS, 32'h8);
+    expect_read(STATUS, 32'h0, check);
+    trace_drop(kind, 6'o77, address, 32'hfffe, 32'hffff, check);
+    expect_read(STATUS, 32'h8, check);
+
+    write(STATUS, 32'h8);
+    expect_read(STATUS, 32'h0, check);
+    trace_drop(kind, 6'o01, STATUS, 32'h0, 32'h8, check);
+    expect_read(address, 32'hffff, check);
+    repeat (20) begin
+      set_drop(kind, 6'o77);
+      next_slot();
+    end
+    idle(2);
+    expect_read(address, 32'hffff, check);
+  endtask
+
+  // offset is the drop's slot less the write's, 0 where the two meet
+  task automatic meet(drop_kind_t kind, int offset, logic [15:0] address, logic [31:0] data, logic [5:0] lanes,
+                     string check);
+    start_trace();
+    for (int slot = -2; slot <= 2; slot++) begin
+      if (slot == 0) issue(1'b1, address, data);
+      if (slot == offset) set_drop(kind, lanes);
+      next_slot();
+    end
+    flush(check);
+  endtask
+
+  task automatic check_clear_meets(drop_kind_t kind);
+    string check;
+    logic [31:0] count;
+    core_reset();
+    for (int offset = -2; offset <= 2; offset++) begin
+      check = $sformatf("clear meets drop (%s, offset %0d)", kind_name(kind), offset);
+      write(STATUS, 32'h8);
+      expect_read(STATUS, 32'h0, check);
+      read(counter_address(kind), count, check);
+      meet(kind, offset, STATUS, 32'h8, 6'o21, check);
+      expect_read(STATUS, offset >= 0 ? 32'h8 : 32'h0, check);
+      expect_read(counter_address(kind), count + 32'(step_of(kind, 6'o21)), check);
+    end
+  endtask
+
+  task automatic check_counter_clear_meets(drop_kind_t kind);
+    string check;
+    core_reset();
+    for (int offset = -2; offset <= 2; offset++) begin
+      check = $sformatf("counter clear meets drop (%s, offset %0d)", kind_name(kind), offset);
+      write(STATUS, 32'h8);
+      write(counter_address(kind), 32'h0);
+      expect_read(STATUS, 32'h0, check);
+      expect_read(counter_address(kind), 32'h0, check);
+      meet(kind, offset, counter_address(kind), 32'h0, 6'o21, check);
+      expect_read(counter_address(kind), offset > 0 ? 32'(step_of(kind, 6'o21)) : 32'h0, check);
+      expect_read(STATUS, 32'h8, check);
+    end
+  endtask
+
+  task automatic check_reset();
+    core_reset();
+    set_drop(KIND_EVERY, 6'o11);
+    idle(3);
+    expect_read(STATUS, 32'h8, "reset with the flag set");
+    core_reset();
+    idle(40);
+    expect_read(STATUS, 32'h0, "reset with the flag set");
+  endtask
+
+  // run
+  initial begin
+    fork
+      forever #0.5 clk = ~clk;
+      begin
+        #1000000.0;
+        $display("watchdog: the run did not finish by 1 ms");
+        $display("UNIT FAIL");
+        $finish(0);
+      end
+    join_none
+
+    next_slot();
+    check_read_back();
+    for (int kind = KIND_BEAT; kind <= KIND_Y; kind++) check_alone(drop_kind_t'(kind));
+    for (int kind = KIND_BEAT; kind <= KIND_Y; kind++) check_clear(drop_kind_t'(kind));
+    for (int kind = KIND_BEAT; kind <= KIND_Y; kind++) check_clear_meets(drop_kind_t'(kind));
+    for (int kind = KIND_BEAT; kind <= KIND_Y; kind++) check_counter_clear_meets(drop_kind_t'(kind));
+    for (int kind = KIND_BEAT; kind <= KIND_Y; kind++) check_saturated(drop_kind_t'(kind));
+    check_reset();
+
+    $display("unit: %0d slots, %0d errors", slots, errors);
+    if (errors == 0) $display("UNIT PASS");
+    else $display("UNIT FAIL (%0d errors)", errors);
+    $finish(0);
+  end
+
+endmodule
