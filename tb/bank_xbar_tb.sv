`timescale 1ns/1ps

module bank_xbar_tb #(
  parameter int LANES = 1
);

  localparam int LOW_POWER = 1;
  localparam int LATENCY = 2;
  localparam int RANDOM_CYCLES = 4000;

  // ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [LANES-1:0] fp_valid = '0;
  logic [LANES*8-1:0] fp_mask = '0;
  logic [LANES*256-1:0] fp_upd = '0;
  logic [LANES*2-1:0] fp_col = '0;
  logic [LANES-1:0] fp_first = '0;
  logic [LANES-1:0] fp_last = '0;
  wire [LANES-1:0] fp_pop;
  logic [7:0] dr_req = '0;
  logic [8*7-1:0] dr_word = '0;
  logic dr_whole = 1'b0;
  wire [7:0] dr_grant;
  wire [LANES-1:0] land_last;
  wire [7:0] op_valid;
  wire [7:0] op_clear;
  wire [8*7-1:0] op_word;
  wire [7:0] op_half;
  wire [8*16-1:0] op_contrib;
  wire [8*8-1:0] op_weight;

  bank_xbar #(.LANES(LANES), .LOW_POWER(LOW_POWER)) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .fp_valid(fp_valid),
    .fp_mask(fp_mask),
    .fp_upd(fp_upd),
    .fp_col(fp_col),
    .fp_first(fp_first),
    .fp_last(fp_last),
    .fp_pop(fp_pop),
    .dr_req(dr_req),
    .dr_word(dr_word),
    .dr_whole(dr_whole),
    .dr_grant(dr_grant),
    .land_last(land_last),
    .op_valid(op_valid),
    .op_clear(op_clear),
    .op_word(op_word),
    .op_half(op_half),
    .op_contrib(op_contrib),
    .op_weight(op_weight)
  );

  // banks behind the crossbar
  wire [7:0] clr_valid;
  wire [8*7-1:0] clr_word;
  wire [8*66-1:0] clr_data;
  wire [7:0] sweep_busy;
  wire [7:0] bank_write;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    tile_bank #(.LOW_POWER(LOW_POWER)) u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .op_valid(op_valid[bank]),
      .op_clear(op_clear[bank]),
      .op_word(op_word[bank*7 +: 7]),
      .op_half(op_half[bank]),
      .op_contrib(op_contrib[bank*16 +: 16]),
      .op_weight(op_weight[bank*8 +: 8]),
      .clr_valid(clr_valid[bank]),
      .clr_word(clr_word[bank*7 +: 7]),
      .clr_data(clr_data[bank*66 +: 66]),
      .sat_pulse(),
      .sweep_busy(sweep_busy[bank])
    );

    assign bank_write[bank] = u_bank.u_ram.write_enable;
  end

  // operations granted in one cycle, as the banks must see them LATENCY cycles later
  typedef struct {
    logic [7:0] valid;
    logic [7:0] clear;
    logic [31:0] data [8];
    logic [LANES-1:0] last;
  } landing_t;

  landing_t pipe [LATENCY];
  landing_t granted;

  int errors = 0;
  int cycles = 0;
  int landed = 0;
  int clears_landed = 0;
  int lanes_granted = 0;
  int drain_granted = 0;
  int lanes_held = 0;
  int busy_cycles = 0;
  int quiet_cycles = 0;
  int bank_operations [8];
  int bank_writes [8];
  int last_pulses = 0;
  logic live = 1'b0;
  string sequence_name = "reset";

  function automatic void fail(string text);
    errors++;
    $error("%s, cycle %0d: %s", sequence_name, cycles, text);
  endfunction

  function automatic landing_t empty_landing();
    landing_t landing;
    landing.valid = '0;
    landing.clear = '0;
    for (int bank = 0; bank < 8; bank++) landing.data[bank] = '0;
    landing.last = '0;
    return landing;
  endfunction

  // lane grants by the arbiter's rules, where a meet at an even distance may hold either lane
  function automatic logic [LANES-1:0] expect_grant(output logic either);
    logic meet;
    logic [1:0] distance;
    either = 1'b0;
    if (dr_whole) return '0;
    if (LANES == 1) return fp_valid;
    meet = fp_valid[0] && fp_valid[LANES-1] && (fp_mask[7:0] & fp_mask[LANES*8-1 -: 8]) != 8'd0;
    if (!meet) return fp_valid;
    distance = fp_col[1:0] - fp_col[LANES*2-1 -: 2];
    if (distance == 2'd1) return LANES'(1);
    if (distance == 2'd3) return LANES'(2);
    either = 1'b1;
    return fp_pop;
  endfunction

  initial begin
    for (int stage = 0; stage < LATENCY; stage++) pipe[stage] = empty_landing();
    for (int bank = 0; bank < 8; bank++) begin
      bank_operations[bank] = 0;
      bank_writes[bank] = 0;
    end
  end

  // checks in the middle of the cycle
  always @(negedge clk) begin
    logic [LANES-1:0] grant;
    logic either;
    logic [7:0] used;
    landing_t arriving;

    if (live) begin
      cycles++;

      // grants of this cycle
      grant = expect_grant(either);
      if (fp_pop !== grant) fail($sformatf("fp_pop %b, expected %b", fp_pop, grant));
      if (either && !$onehot(fp_pop)) fail($sformatf("lanes meet and fp_pop is %b", fp_pop));
      used = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (fp_pop[lane]) used |= fp_mask[lane*8 +: 8];
      end
      if (dr_grant !== (dr_req & (dr_whole ? 8'hff : ~used)))
        fail($sformatf("dr_grant %b, expected %b", dr_grant, dr_req & (dr_whole ? 8'hff : ~used)));

      granted = empty_landing();
      for (int lane = 0; lane < LANES; lane++) begin
        if (fp_pop[lane] === 1'b1) begin
          lanes_granted++;
          granted.last[lane] = fp_last[lane];
          for (int bank = 0; bank < 8; bank++) begin
            if (fp_mask[lane*8 + bank]) begin
              granted.valid[bank] = 1'b1;
              granted.data[bank] = fp_upd[lane*256 + bank*32 +: 32];
            end
          end
        end else if (fp_valid[lane]) begin
          lanes_held++;
        end
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (dr_grant[bank] === 1'b1) begin
          drain_granted++;
          granted.valid[bank] = 1'b1;
          granted.clear[bank] = 1'b1;
          granted.data[bank] = {dr_word[bank*7 +: 7], 25'd0};
        end
      end

      // operations at the banks, from the grants LATENCY cycles ago
      arriving = pipe[LATENCY-1];
      if (op_valid !== arriving.valid) fail($sformatf("op_valid %b, expected %b", op_valid, arriving.valid));
      if (op_clear !== arriving.clear) fail($sformatf("op_clear %b, expected %b", op_clear, arriving.clear));
      if (land_last !== arriving.last) fail($sformatf("land_last %b, expected %b", land_last, arriving.last));
      if (|land_last) last_pulses++;
      for (int bank = 0; bank < 8; bank++) begin
        if (op_valid[bank] === 1'b1) begin
          landed++;
          bank_operations[bank]++;
          if (op_clear[bank]) clears_landed++;
        end
        if (bank_write[bank] === 1'b1) bank_writes[bank]++;
        if (arriving.valid[bank]) begin
          if (op_word[bank*7 +: 7] !== arriving.data[bank][31:25])
            fail($sformatf("bank %0d op_word %0d, expected %0d", bank, op_word[bank*7 +: 7], arriving.data[bank][31:25]));
          if (!arriving.clear[bank]) begin
            if (op_half[bank] !== arriving.data[bank][24])
              fail($sformatf("bank %0d op_half %b, expected %b", bank, op_half[bank], arriving.data[bank][24]));
            if (op_contrib[bank*16 +: 16] !== arriving.data[bank][23:8])
              fail($sformatf("bank %0d op_contrib %h, expected %h", bank, op_contrib[bank*16 +: 16], arriving.data[bank][23:8]));
            if (op_weight[bank*8 +: 8] !== arriving.data[bank][7:0])
              fail($sformatf("bank %0d op_weight %h, expected %h", bank, op_weight[bank*8 +: 8], arriving.data[bank][7:0]));
          end
        end
      end

      if (|fp_valid || |dr_req || |op_valid) busy_cycles++;
      else quiet_cycles++;

      // the reset empties both stages at the coming edge
      for (int stage = LATENCY - 1; stage > 0; stage--) pipe[stage] = rst ? empty_landing() : pipe[stage-1];
      pipe[0] = rst ? empty_landing() : granted;
    end
  end

  // stimulus
  task automatic tick();
    @(posedge clk);
    #0.25;
  endtask

  task automatic idle(int count = 1);
    fp_valid = '0;
    fp_first = '0;
    fp_last = '0;
    dr_req = '0;
    dr_whole = 1'b0;
    repeat (count) tick();
  endtask

  function automatic logic [31:0] operation(logic [6:0] word, logic half, logic [15:0] contrib, logic [7:0] weight);
    return {word, half, contrib, weight};
  endfunction

  // a footprint at column c covers banks c and c + 1 of both row parities
  function automatic logic [7:0] footprint_mask(logic [1:0] column, logic [3:0] keep);
    logic [7:0] mask;
    mask = '0;
    mask[{1'b0, column}] = keep[0];
    mask[{1'b0, 2'(column + 2'd1)}] = keep[1];
    mask[{1'b1, column}] = keep[2];
    mask[{1'b1, 2'(column + 2'd1)}] = keep[3];
    return mask;
  endfunction

  // lane head for one cycle
  task automatic set_head(int lane, logic [7:0] mask, logic [1:0] column, logic first, logic last);
    fp_valid[lane] = 1'b1;
    fp_mask[lane*8 +: 8] = mask;
    fp_col[lane*2 +: 2] = column;
    fp_first[lane] = first;
    fp_last[lane] = last;
    for (int bank = 0; bank < 8; bank++) fp_upd[lane*256 + bank*32 +: 32] = $urandom;
  endtask

  // operations and macro writes of each bank over a window
  int window_operations [8];
  int window_writes [8];
  int window_last;

  task automatic open_window(string name);
    sequence_name = name;
    $display("sequence: %s", name);
    for (int bank = 0; bank < 8; bank++) begin
      window_operations[bank] = bank_operations[bank];
      window_writes[bank] = bank_writes[bank];
    end
    window_last = last_pulses;
  endtask

  task automatic close_window_counts(int expected [8], int lasts, logic count_writes);
    int count;
    idle(LATENCY + 4);
    for (int bank = 0; bank < 8; bank++) begin
      count = bank_operations[bank] - window_operations[bank];
      if (count != expected[bank])
        fail($sformatf("bank %0d saw %0d operations, expected %0d", bank, count, expected[bank]));
      if (count_writes) begin
        count = bank_writes[bank] - window_writes[bank];
        if (count != expected[bank])
          fail($sformatf("bank %0d's macro wrote %0d times, expected %0d", bank, count, expected[bank]));
      end
    end
    if (last_pulses - window_last != lasts)
      fail($sformatf("land_last pulsed %0d times, expected %0d", last_pulses - window_last, lasts));
  endtask

  task automatic close_window(logic [7:0] banks, int each, int lasts, logic count_writes = 1'b0);
    int expected [8];
    for (int bank = 0; bank < 8; bank++) expected[bank] = banks[bank] ? each : 0;
    close_window_counts(expected, lasts, count_writes);
  endtask

  // expected operations of the banks in a mask
  function automatic void add_mask(ref int counts [8], input logic [7:0] mask);
    for (int bank = 0; bank < 8; bank++) counts[bank] += int'(mask[bank]);
  endfunction

  // an update through the crossbar into its bank writes the macro once and reads back alone
  task automatic check_chain();
    int bank;
    logic [6:0] word;
    logic half;
    logic [15:0] contrib;
    logic [7:0] weight;
    logic [32:0] expected;
    logic [65:0] report;
    logic seen;

    bank = $urandom_range(0, 7);
    word = 7'($urandom);
    half = 1'($urandom);
    contrib = 16'($urandom_range(1, 65535));
    weight = 8'($urandom_range(1, 255));
    open_window($sformatf("an isolated update through the crossbar into bank %0d", bank));
    set_head(0, 8'(1 << bank), 2'(bank), 1'b1, 1'b1);
    fp_upd[bank*32 +: 32] = operation(word, half, contrib, weight);
    tick();
    close_window(8'(1 << bank), 1, 1, 1'b1);

    open_window($sformatf("a drain clear of that word of bank %0d", bank));
    dr_req[bank] = 1'b1;
    dr_word[bank*7 +: 7] = word;
    tick();
    idle();
    seen = 1'b0;
    for (int count = 0; count < LATENCY + 4; count++) begin
      #0.5;
      if (clr_valid[bank] === 1'b1) begin
        seen = 1'b1;
        report = clr_data[bank*66 +: 66];
        if (clr_word[bank*7 +: 7] !== word) fail($sformatf("clr_word %0d, expected %0d", clr_word[bank*7 +: 7], word));
      end
      tick();
    end
    expected = {21'(contrib) + 21'(weight[7:1]), 4'd0, weight};
    if (!seen) fail("no clear reported");
    else if (report[(half ? 65 : 32) -: 33] !== expected || report[(half ? 32 : 65) -: 33] !== 33'd0)
      fail($sformatf("word read back as %h, expected half %0d %h and zeros", report, half, expected));
    close_window(8'(1 << bank), 1, 0, 1'b1);
  endtask

  task automatic check_isolated();
    logic [7:0] mask;
    logic [1:0] column;
    int lane;
    int counts [8];

    for (int bank = 0; bank < 8; bank++) begin
      lane = $urandom_range(0, LANES - 1);
      open_window($sformatf("an isolated update of lane %0d to bank %0d", lane, bank));
      set_head(lane, 8'(1 << bank), 2'(bank), 1'b1, 1'b1);
      tick();
      close_window(8'(1 << bank), 1, 1);
    end

    column = 2'($urandom);
    mask = footprint_mask(column, 4'hf);
    open_window("an isolated footprint of four banks");
    set_head(0, mask, column, 1'b0, 1'b0);
    tick();
    close_window(mask, 1, 0);

    for (int bank = 0; bank < 8; bank++) begin
      open_window($sformatf("an isolated drain clear of bank %0d", bank));
      dr_req[bank] = 1'b1;
      dr_word[bank*7 +: 7] = 7'($urandom);
      tick();
      close_window(8'(1 << bank), 1, 0);
    end

    column = 2'($urandom);
    mask = footprint_mask(column, 4'hf);
    open_window("a whole drain cycle that holds a footprint");
    dr_req = 8'hff;
    dr_whole = 1'b1;
    for (int bank = 0; bank < 8; bank++) dr_word[bank*7 +: 7] = 7'($urandom);
    set_head(0, mask, column, 1'b0, 1'b1);
    #0.1;
    if (fp_pop !== '0) fail("a lane granted in a whole drain cycle");
    tick();
    dr_req = '0;
    dr_whole = 1'b0;
    tick();
    counts = '{default: 1};
    add_mask(counts, mask);
    close_window_counts(counts, 1, 1'b0);

    for (int bank = 0; bank < 8; bank += 3) begin
      open_window($sformatf("back-to-back updates to bank %0d", bank));
      repeat (4) begin
        set_head(0, 8'(1 << bank), 2'(bank), 1'b0, 1'b0);
        tick();
      end
      set_head(0, 8'(1 << bank), 2'(bank), 1'b0, 1'b1);
      tick();
      close_window(8'(1 << bank), 5, 1);
    end

    open_window("an update, then a drain clear of the same bank");
    set_head(0, 8'h01, 2'd0, 1'b0, 1'b0);
    tick();
    fp_valid = '0;
    dr_req = 8'h01;
    dr_word[6:0] = 7'($urandom);
    tick();
    close_window(8'h01, 2, 0);

    if (LANES == 2) begin
      open_window("both lanes on disjoint banks");
      set_head(0, footprint_mask(2'd0, 4'hf), 2'd0, 1'b0, 1'b1);
      set_head(1, footprint_mask(2'd2, 4'hf), 2'd2, 1'b0, 1'b1);
      tick();
      close_window(8'hff, 1, 1);

      for (int distance = 1; distance <= 3; distance += 2) begin
        open_window($sformatf("both lanes meet at distance %0d", distance));
        set_head(0, footprint_mask(2'(distance), 4'hf), 2'(distance), 1'b0, 1'b0);
        set_head(1, footprint_mask(2'd0, 4'hf), 2'd0, 1'b0, 1'b0);
        #0.1;
        if (fp_pop !== (distance == 1 ? 2'b01 : 2'b10)) fail($sformatf("fp_pop %b", fp_pop));
        tick();
        if (distance == 1) fp_valid[0] = 1'b0;
        else fp_valid[1] = 1'b0;
        #0.1;
        if (fp_pop !== (distance == 1 ? 2'b10 : 2'b01)) fail($sformatf("held lane not granted, fp_pop %b", fp_pop));
        tick();
        counts = '{default: 0};
        add_mask(counts, footprint_mask(2'(distance), 4'hf));
        add_mask(counts, footprint_mask(2'd0, 4'hf));
        close_window_counts(counts, 0, 1'b0);
      end
    end
  endtask

  // random heads held until popped, drain requests held until granted, in busy and quiet stretches
  task automatic check_random();
    int stretch;
    int valid_percent;
    logic [1:0] column;
    logic [LANES-1:0] popped;
    logic [7:0] drained;

    sequence_name = "random";
    $display("sequence: random");
    stretch = 0;
    valid_percent = 0;
    popped = '0;
    drained = '0;
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      if (stretch == 0) begin
        stretch = $urandom_range(5, 60);
        valid_percent = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(20, 100);
      end
      stretch--;
      for (int lane = 0; lane < LANES; lane++) begin
        if (popped[lane] || !fp_valid[lane]) begin
          fp_valid[lane] = 1'b0;
          fp_first[lane] = 1'b0;
          fp_last[lane] = 1'b0;
          if ($urandom_range(0, 99) < valid_percent) begin
            column = 2'($urandom);
            set_head(lane, $urandom_range(0, 15) == 0 ? 8'd0 : footprint_mask(column, 4'($urandom_range(1, 15))),
                     column, $urandom_range(0, 15) == 0, $urandom_range(0, 15) == 0);
          end
        end
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (drained[bank] || !dr_req[bank]) begin
          dr_req[bank] = $urandom_range(0, 99) < valid_percent / 3;
          dr_word[bank*7 +: 7] = 7'($urandom);
        end
      end
      dr_whole = |dr_req && $urandom_range(0, 9) == 0;
      #0.5;
      popped = fp_pop;
      drained = dr_grant;
      tick();
    end
    idle(LATENCY + 4);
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

    @(posedge clk);
    live = 1'b1;
    #0.25;
    repeat (2) tick();
    rst = 1'b0;
    for (int count = 0; count < 200 && sweep_busy !== 8'd0; count++) tick();
    if (sweep_busy !== 8'd0) fail("the banks' sweep does not end");

    // the sweep writes its last word in the cycle after sweep_busy falls
    idle(2);

    check_chain();
    check_isolated();
    check_random();

    sequence_name = "end";
    if (landed == 0 || clears_landed == 0 || quiet_cycles < 200)
      fail($sformatf("%0d operations landed, %0d of them clears, in %0d quiet cycles", landed, clears_landed, quiet_cycles));

    $display("unit: LANES %0d, %0d cycles, %0d lane grants, %0d lanes held, %0d drain grants, %0d operations landed, %0d clears, %0d busy and %0d quiet cycles, %0d errors",
             LANES, cycles, lanes_granted, lanes_held, drain_granted, landed, clears_landed, busy_cycles, quiet_cycles, errors);
    if (errors == 0) $display("UNIT PASS");
    else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $fatal(1, "crossbar bench failed");
    end
    $finish(0);
  end

endmodule

module bank_xbar_two_lane_tb;

  bank_xbar_tb #(.LANES(2)) bench ();

endmodule
