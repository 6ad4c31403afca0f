`timescale 1ns/1ps

module tile_bank_tb #(
  parameter int LOW_POWER = 1
);

  localparam int WORDS = 128;
  localparam int RANDOM_BATCHES = 40;
  localparam int BATCH_OPERATIONS = 100;
  localparam logic [19:0] SUM_MAX = 20'hfffff;
  localparam logic [11:0] WEIGHT_MAX = 12'hfff;

  typedef enum int {NONE, UPDATE, CLEAR, SWEEP} kind_t;

  // ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic op_valid = 1'b0;
  logic op_clear = 1'b0;
  logic [6:0] op_word = '0;
  logic op_half = 1'b0;
  logic [15:0] op_contrib = '0;
  logic [7:0] op_weight = '0;
  wire clr_valid;
  wire [6:0] clr_word;
  wire [65:0] clr_data;
  wire sat_pulse;
  wire sweep_busy;

  tile_bank #(.LOW_POWER(LOW_POWER)) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .op_valid(op_valid),
    .op_clear(op_clear),
    .op_word(op_word),
    .op_half(op_half),
    .op_contrib(op_contrib),
    .op_weight(op_weight),
    .clr_valid(clr_valid),
    .clr_word(clr_word),
    .clr_data(clr_data),
    .sat_pulse(sat_pulse),
    .sweep_busy(sweep_busy)
  );

  wire read_enable = dut.u_ram.read_enable;
  wire write_enable = dut.u_ram.write_enable;

  // model of the accumulators and of the B2, report and saturation registers
  logic [31:0] memory [WORDS][2];
  kind_t merge_kind = NONE;
  logic [6:0] merge_word;
  logic merge_half;
  logic [15:0] merge_contrib;
  logic [7:0] merge_weight;
  logic report_valid = 1'b0;
  logic [6:0] report_word;
  logic [65:0] report_data;
  logic saturated = 1'b0;
  logic sweeping = 1'b0;
  int sweep_count = 0;
  logic live = 1'b0;

  int errors = 0;
  int cycles = 0;
  int operations = 0;
  int clears_issued = 0;
  int clears_checked = 0;
  int reads_skipped = 0;
  int writes_skipped = 0;
  int saturations = 0;
  int unchecked_cycles = 0;
  string sequence_name = "reset";
  int sequence_reads_skipped = 0;
  int sequence_writes_skipped = 0;
  int sequence_saturations = 0;

  function automatic void fail(string text);
    errors++;
    $error("%s, cycle %0d: %s", sequence_name, cycles, text);
  endfunction

  function automatic logic [32:0] report_half(logic [31:0] value);
    return {21'(value[31:12]) + 21'(value[11:1]), value[11:0]};
  endfunction

  function automatic logic [65:0] report_word_data(logic [6:0] word);
    return {report_half(memory[word][1]), report_half(memory[word][0])};
  endfunction

  // saturating add of one contribution, true on saturation of either field
  function automatic logic accumulate(logic [6:0] word, logic half, logic [15:0] contrib, logic [7:0] weight);
    logic [20:0] sum;
    logic [12:0] total;
    sum = 21'(memory[word][half][31:12]) + 21'(contrib);
    total = 13'(memory[word][half][11:0]) + 13'(weight);
    memory[word][half] = {sum[20] ? SUM_MAX : sum[19:0], total[12] ? WEIGHT_MAX : total[11:0]};
    return sum[20] | total[12];
  endfunction

  // the update in B1 takes its base from the forward register
  function automatic logic served();
    return merge_kind != NONE && merge_word == op_word && (merge_kind != UPDATE || merge_half == op_half);
  endfunction

  function automatic logic expect_read();
    if (!op_valid) return 1'b0;
    if (LOW_POWER == 0 || op_clear) return 1'b1;
    return !served();
  endfunction

  function automatic logic expect_write();
    if (merge_kind == NONE) return 1'b0;
    if (LOW_POWER == 0 || merge_kind != UPDATE) return 1'b1;
    return !(op_valid && !op_clear && op_word == merge_word && op_half == merge_half);
  endfunction

  // model step at the clock edge
  always @(posedge clk) begin
    if (rst) begin
      live = 1'b1;
      for (int word = 0; word < WORDS; word++) memory[word] = '{32'd0, 32'd0};
      merge_kind = NONE;
      report_valid = 1'b0;
      saturated = 1'b0;
      sweeping = 1'b1;
      sweep_count = 0;
    end else if (live) begin
      report_valid = merge_kind == CLEAR;
      report_word = merge_word;
      report_data = report_word_data(merge_word);
      saturated = 1'b0;
      case (merge_kind)
        UPDATE: saturated = accumulate(merge_word, merge_half, merge_contrib, merge_weight);
        CLEAR, SWEEP: memory[merge_word] = '{32'd0, 32'd0};
        default: ;
      endcase

      if (sweeping) begin
        merge_kind = SWEEP;
        merge_word = 7'(sweep_count);
        sweep_count++;
        if (sweep_count == WORDS) sweeping = 1'b0;
      end else if (op_valid) begin
        merge_kind = op_clear ? CLEAR : UPDATE;
        merge_word = op_word;
        merge_half = op_half;
        merge_contrib = op_contrib;
        merge_weight = op_weight;
      end else begin
        merge_kind = NONE;
      end
    end
  end

  // checks in the middle of the cycle
  always @(negedge clk) begin
    if (live) begin
      cycles++;
      if (op_valid && sweeping) fail("operation driven during the sweep");

      // an operation that meets the reset is dropped, so its enables are not checked
      if (rst && op_valid) begin
        unchecked_cycles++;
      end else begin
        if (read_enable !== expect_read())
          fail($sformatf("read enable %b, expected %b (B1 %s word %0d half %0d, B2 %s word %0d half %0d)",
                         read_enable, expect_read(), op_valid ? (op_clear ? "clear" : "update") : "idle",
                         op_word, op_half, merge_kind.name(), merge_word, merge_half));
        if (write_enable !== expect_write())
          fail($sformatf("write enable %b, expected %b (B2 %s word %0d half %0d, B1 %s word %0d half %0d)",
                         write_enable, expect_write(), merge_kind.name(), merge_word, merge_half,
                         op_valid ? (op_clear ? "clear" : "update") : "idle", op_word, op_half));
        if (op_valid && read_enable === 1'b0) begin
          reads_skipped++;
          sequence_reads_skipped++;
        end
        if (merge_kind != NONE && write_enable === 1'b0) begin
          writes_skipped++;
          sequence_writes_skipped++;
        end
      end

      if (clr_valid !== report_valid) begin
        fail($sformatf("clr_valid %b, expected %b", clr_valid, report_valid));
      end else if (report_valid) begin
        clears_checked++;
        if (clr_word !== report_word) fail($sformatf("clr_word %0d, expected %0d", clr_word, report_word));
        if (clr_data !== report_data)
          fail($sformatf("clr_data of word %0d is %h, expected %h", report_word, clr_data, report_data));
      end
      if (sat_pulse !== saturated) fail($sformatf("sat_pulse %b, expected %b", sat_pulse, saturated));
      if (sat_pulse === 1'b1) begin
        saturations++;
        sequence_saturations++;
      end
      if (sweep_busy !== sweeping) fail($sformatf("sweep_busy %b, expected %b", sweep_busy, sweeping));
    end
  end

  // stimulus
  task automatic tick();
    @(posedge clk);
    #0.25;
  endtask

  // fields stay at their last values while idle, as the crossbar's gated data registers leave them
  task automatic idle(int count = 1);
    op_valid = 1'b0;
    op_clear = 1'b0;
    repeat (count) tick();
  endtask

  task automatic update(logic [6:0] word, logic half, logic [15:0] contrib, logic [7:0] weight);
    op_valid = 1'b1;
    op_clear = 1'b0;
    op_word = word;
    op_half = half;
    op_contrib = contrib;
    op_weight = weight;
    if (!rst) operations++;
    tick();
  endtask

  task automatic clear(logic [6:0] word);
    op_valid = 1'b1;
    op_clear = 1'b1;
    op_word = word;
    op_half = 1'($urandom);
    op_contrib = 16'($urandom);
    op_weight = 8'($urandom);
    if (!rst) begin
      operations++;
      clears_issued++;
    end
    tick();
  endtask

  function automatic logic [15:0] any_contrib();
    return $urandom_range(0, 3) == 0 ? 16'($urandom) : 16'($urandom_range(0, 4095));
  endfunction

  function automatic logic [7:0] any_weight();
    return 8'($urandom_range(1, 255));
  endfunction

  task automatic update_any(logic [6:0] word, logic half);
    update(word, half, any_contrib(), any_weight());
  endtask

  task automatic begin_sequence(string name);
    sequence_name = name;
    sequence_reads_skipped = 0;
    sequence_writes_skipped = 0;
    sequence_saturations = 0;
    $display("sequence: %s", name);
  endtask

  // skips counted over the sequence at LOW_POWER = 1, none at LOW_POWER = 0
  task automatic end_sequence(int reads, int writes, int pulses = 0);
    idle(3);
    check_sequence(reads, writes, pulses);
  endtask

  function automatic void check_sequence(int reads, int writes, int pulses = 0);
    if (LOW_POWER == 0) begin
      reads = 0;
      writes = 0;
    end
    if (sequence_reads_skipped != reads || sequence_writes_skipped != writes)
      fail($sformatf("%0d reads and %0d writes skipped, expected %0d and %0d",
                     sequence_reads_skipped, sequence_writes_skipped, reads, writes));
    if (sequence_saturations != pulses)
      fail($sformatf("%0d saturation pulses, expected %0d", sequence_saturations, pulses));
  endfunction

  task automatic wait_sweep();
    int count = 0;
    while (sweep_busy !== 1'b0 && count < 2 * WORDS) begin
      tick();
      count++;
    end
    if (sweep_busy !== 1'b0) fail("the sweep does not end");
  endtask

  task automatic read_back_all();
    for (int word = 0; word < WORDS; word++) clear(7'(word));
  endtask

  function automatic logic [6:0] any_word();
    return 7'($urandom);
  endfunction

  // directed sequences
  task automatic check_runs();
    logic [6:0] word;
    logic half;

    word = any_word();
    half = 1'($urandom);
    begin_sequence("run of two hits");
    update_any(word, half);
    update_any(word, half);
    idle();
    clear(word);
    end_sequence(1, 1);

    word = any_word();
    begin_sequence("run of three hits");
    update_any(word, half);
    update_any(word, half);
    update_any(word, half);
    idle(2);
    clear(word);
    end_sequence(2, 2);

    word = any_word();
    begin_sequence("runs of two hits in each half");
    update_any(word, half);
    update_any(word, half);
    update_any(word, !half);
    update_any(word, !half);
    idle();
    clear(word);
    end_sequence(2, 2);

    word = any_word();
    begin_sequence("the other half, then the first half again");
    update_any(word, half);
    update_any(word, !half);
    update_any(word, half);
    idle();
    clear(word);
    end_sequence(0, 0);

    word = any_word();
    begin_sequence("a run that ends on a drain clear of its word");
    update_any(word, half);
    update_any(word, half);
    update_any(word, half);
    clear(word);
    idle();
    clear(word);
    end_sequence(2, 2);

    word = any_word();
    begin_sequence("a clear, then an update of its word");
    clear(word);
    update_any(word, half);
    idle();
    clear(word);
    end_sequence(1, 0);

    word = any_word();
    begin_sequence("a clear, then updates of both halves");
    clear(word);
    update_any(word, half);
    update_any(word, !half);
    update_any(word, !half);
    clear(word);
    end_sequence(2, 1);

    word = any_word();
    begin_sequence("two clears of one word");
    update_any(word, half);
    clear(word);
    clear(word);
    end_sequence(0, 0);

    word = any_word();
    begin_sequence("a one-cycle gap inside a run");
    update_any(word, half);
    idle();
    update_any(word, half);
    idle();
    update_any(word, half);
    update_any(word, half);
    idle(2);
    update_any(word, half);
    idle();
    clear(word);
    end_sequence(1, 1);

    word = any_word();
    begin_sequence("neighbouring words");
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      update_any(word, half);
      update_any(word ^ 7'(1 << bit_index), half);
    end
    idle();
    clear(word);
    for (int bit_index = 0; bit_index < 7; bit_index++) clear(word ^ 7'(1 << bit_index));
    end_sequence(0, 0);
  endtask

  task automatic check_saturation();
    logic [6:0] word;
    logic half;

    // 16 contributions of 0xffff fit in 20 bits and the 17th saturates
    word = any_word();
    half = 1'($urandom);
    begin_sequence("saturation of the sum inside a run");
    clear(word);
    idle();
    repeat (20) update(word, half, 16'hffff, 8'd1);
    update(word, half, 16'd0, 8'd1);
    update(word, half, 16'd5, 8'd2);
    idle();
    clear(word);
    end_sequence(21, 21, 5);

    // 16 weights of 255 fit in 12 bits and the 17th saturates
    word = any_word();
    begin_sequence("saturation of the weight inside a run");
    clear(word);
    idle();
    repeat (20) update(word, half, 16'd1, 8'd255);
    update(word, half, 16'd3, 8'd0);
    update(word, !half, 16'd3, 8'd255);
    idle();
    clear(word);
    end_sequence(20, 20, 4);
  endtask

  task automatic check_reset(logic meets_operation);
    logic [6:0] word;
    logic half;

    word = any_word();
    half = 1'($urandom);
    begin_sequence(meets_operation ? "a reset that meets an update of a run" : "a reset in the middle of a run");
    update_any(word, half);
    update_any(word, half);
    update_any(word, !half);
    update_any(word, !half);
    if (meets_operation) begin
      rst = 1'b1;
      update_any(word, !half);
    end else begin
      update_any(word, !half);
      rst = 1'b1;
    end
    idle(4);
    if (!meets_operation) check_sequence(3, 3);
    rst = 1'b0;
    wait_sweep();

    // the first update after the sweep takes the sweep's zeros from the forward register
    begin_sequence(meets_operation ? "read back after a reset that meets an update" : "read back after a reset");
    update_any(7'd127, half);
    update_any(7'd127, !half);
    idle();
    read_back_all();
    end_sequence(1, 0);
  endtask

  // random operations on a few words, each batch read back by clears
  task automatic check_random();
    logic [6:0] set [4];
    logic touched [WORDS];
    int size;
    int choice;
    logic hot;
    logic [6:0] word;
    logic half;

    begin_sequence("random");
    word = '0;
    half = 1'b0;
    for (int batch = 0; batch < RANDOM_BATCHES; batch++) begin
      // a hot batch runs large contributions into one word until it saturates
      hot = $urandom_range(0, 4) == 0;
      size = hot ? 1 : $urandom_range(1, 4);
      for (int index = 0; index < 4; index++) set[index] = any_word();
      for (int index = 0; index < WORDS; index++) touched[index] = 1'b0;
      for (int count = 0; count < BATCH_OPERATIONS; count++) begin
        choice = $urandom_range(0, 99);
        if (choice < 15) begin
          if ($urandom_range(0, 1)) begin
            op_word = any_word();
            op_half = 1'($urandom);
            op_contrib = 16'($urandom);
            op_weight = 8'($urandom);
          end
          idle();
        end else if (choice < 25) begin
          clear(hot || $urandom_range(0, 3) == 0 ? any_word() : set[$urandom_range(0, size - 1)]);
        end else begin
          if (choice >= 65) begin
            word = set[$urandom_range(0, size - 1)];
            half = 1'($urandom);
          end
          touched[word] = 1'b1;
          if (hot) update(word, half, 16'($urandom_range(32768, 65535)), 8'($urandom_range(128, 255)));
          else update_any(word, half);
        end
      end
      idle($urandom_range(0, 2));
      for (int index = 0; index < WORDS; index++) begin
        if (touched[index]) begin
          clear(7'(index));
          if ($urandom_range(0, 2) == 0) idle();
        end
      end
    end
    idle(3);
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

    repeat (3) tick();
    rst = 1'b0;
    wait_sweep();
    begin_sequence("read back after the first sweep");
    read_back_all();
    end_sequence(0, 0);

    check_runs();
    check_saturation();
    check_reset(1'b0);
    check_runs();
    check_reset(1'b1);
    check_random();

    sequence_name = "end";
    if (clears_checked != clears_issued)
      fail($sformatf("%0d clears reported for %0d issued", clears_checked, clears_issued));
    if (LOW_POWER != 0 && (reads_skipped < 500 || writes_skipped < 500))
      fail($sformatf("only %0d reads and %0d writes skipped", reads_skipped, writes_skipped));
    if (unchecked_cycles != 1) fail($sformatf("%0d cycles left unchecked, expected 1", unchecked_cycles));

    $display("unit: LOW_POWER %0d, %0d cycles, %0d operations, %0d reads skipped, %0d writes skipped, %0d clears checked, %0d saturations, %0d errors",
             LOW_POWER, cycles, operations, reads_skipped, writes_skipped, clears_checked, saturations, errors);
    if (errors == 0) $display("UNIT PASS");
    else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $fatal(1, "bank bench failed");
    end
    $finish(0);
  end

endmodule

module tile_bank_plain_tb;

  tile_bank_tb #(.LOW_POWER(0)) bench ();

endmodule
