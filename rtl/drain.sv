module drain #(
  parameter int LANES      = 2,
  parameter int WAIT_LIMIT = 32,
  parameter int GATE_IDLE  = 24
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                trk_push,
  input  logic                trk_lane,
  input  logic [11:0]         trk_line,
  input  logic                trk_tag,
  input  logic                trk_end,
  input  logic [LANES-1:0]    run_issue,
  input  logic [LANES*20-1:0] run_yhi,
  output logic [19:0]         win_base,
  output logic                win_tag,
  output logic [LANES-1:0]    win_open,
  input  logic [15:0]         origin_y_min,
  input  logic [5:0]          line_step,
  input  logic [3:0]          dist_bound,
  output logic                scan_active,
  output logic [7:0]          dr_req,
  output logic [8*7-1:0]      dr_word,
  output logic                dr_whole,
  input  logic [7:0]          dr_grant,
  input  logic [LANES-1:0]    land_last,
  input  logic [7:0]          clr_valid,
  input  logic [8*7-1:0]      clr_word,
  input  logic [8*66-1:0]     clr_data,
  output logic                fs_valid,
  input  logic                fs_ready,
  output logic [127:0]        fs_data,
  output logic [15:0]         fs_row,
  output logic [1:0]          fs_column
);

  localparam int WAIT_BITS = $clog2(WAIT_LIMIT + 2);

  logic [2:0] push_scan;
  logic [2:0] open_scan;
  logic       window_live;
  logic       scan_ended;

  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] head_current;
  logic [LANES-1:0] next_valid;
  logic [LANES-1:0] next_current;
  logic [11:0]      head_line [LANES];
  logic [2:0]       head_scan [LANES];
  logic [2:0]       next_scan [LANES];
  logic             flying;

  logic [11:0]        newest_line;
  logic [11:0]        popped_line [8];
  logic [11:0]        opening_line;
  logic [11:0]        first_line;
  logic [11:0]        oldest_line;
  logic signed [20:0] top;
  logic signed [20:0] top_next;

  logic               flush;
  logic               open_now;
  logic               skip_now;
  logic               close_now;
  logic [11:0]        bound_line;
  logic [17:0]        bound_product;
  logic signed [20:0] bound;
  logic [2:0]         bound_valid;

  logic [19:0]        base;
  logic signed [20:0] base_signed;
  logic               retire_current;
  logic               retire_next;

  logic [1:0]         column;
  logic               column_active;
  logic [1:0]         bank_count [8];
  logic [1:0]         count_after [8];
  logic [1:0]         count_next [8];
  logic               column_done;
  logic               start;
  logic [1:0]         column_next;
  logic [19:0]        base_next;
  logic               active_next;

  logic                 pending;
  logic [WAIT_BITS-1:0] wait_count;
  logic [4:0]           idle_count [LANES];
  logic               gate_wait;
  logic               hurry;

  logic [1:0]         buffer_busy;
  logic [15:0]        buffer_row [2];
  logic [1:0]         buffer_column [2];
  logic [15:0]        filled [2];
  logic [1:0]         sent [2];
  logic [15:0]        slot [2][16];
  logic [1:0]         beat_ready [2];
  logic               out_buffer;
  logic               pick_valid;
  logic               pick_beat;
  logic               load;
  logic [127:0]       beat_data;

  logic [7:0]         norm_valid;
  logic [1:0]         norm_slot [8];
  logic [15:0]        norm_pixels [8];

  logic               output_clock;

  // trk_tag always equals push_scan[0], and the upper bits of clr_word repeat the grant, so neither is read
  logic unused_inputs;
  assign unused_inputs = trk_tag ^ (^clr_word);

  // scan sequence, counted at each scan end
  always_ff @(posedge clk) begin
    if (rst) begin
      push_scan <= 3'd0;
    end else if (trk_end) begin
      push_scan <= push_scan + 3'd1;
    end
  end

  assign scan_ended = push_scan != open_scan;

  // an eighth scan ended ahead of the open one would read as the open scan unended
  always_ff @(posedge clk) begin
    if (!rst && trk_end && !(skip_now || close_now)) begin
      assert (push_scan + 3'd1 != open_scan)
        else $error("drain scan numbers wrap");
    end
  end

  // runs in flight, per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_push;

    if (LANES == 1) begin : g_single
      logic unused_lane;

      assign unused_lane = trk_lane;
      assign lane_push   = trk_push;
    end else begin : g_steered
      assign lane_push = trk_push & (trk_lane == lane[0]);
    end

    run_queue u_runs (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push       (lane_push),
      .push_line  (trk_line),
      .push_scan  (push_scan),
      .issue      (run_issue[lane]),
      .land       (land_last[lane]),
      .head_valid (head_valid[lane]),
      .head_line  (head_line[lane]),
      .head_scan  (head_scan[lane]),
      .next_valid (next_valid[lane]),
      .next_scan  (next_scan[lane])
    );

    assign head_current[lane] = head_valid[lane] & (head_scan[lane] == open_scan);
    assign next_current[lane] = next_valid[lane] & (next_scan[lane] == open_scan);

    always_ff @(posedge clk) begin
      if (rst | run_issue[lane]) begin
        idle_count[lane] <= 5'd0;
      end else if (idle_count[lane] != 5'd31) begin
        idle_count[lane] <= idle_count[lane] + 5'd1;
      end
    end
  end

  assign flying = |head_current;

  // oldest line in flight, and first line of the scan
  always_comb begin
    first_line  = 12'hfff;
    oldest_line = newest_line;
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_current[lane] && head_line[lane] < first_line) begin
        first_line = head_line[lane];
      end
      if (head_current[lane] && head_line[lane] < oldest_line) begin
        oldest_line = head_line[lane];
      end
    end
  end

  // lowest reachable row in three stages
  // a bound that lags the queues is only lower, so no pair retires early
  always_ff @(posedge clk) begin
    if (rst) begin
      bound_valid <= 3'd0;
    end else begin
      bound_valid[0] <= (window_live | flying) & ~flush;
      bound_valid[1] <= bound_valid[0] & ~flush;
      bound_valid[2] <= bound_valid[1] & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    bound_line    <= window_live ? oldest_line : first_line;
    bound_product <= bound_line * line_step;
    bound         <= $signed({5'd0, origin_y_min}) + $signed({3'd0, bound_product}) - $signed({17'd0, dist_bound});
  end

  // retire decisions for the pair at the base and the pair above it
  assign base_signed = $signed({1'b0, base});

  always_comb begin
    retire_current = 1'b0;
    retire_next    = 1'b0;
    if (bound_valid[2] && base_signed + 21'sd2 <= bound) begin
      retire_current = 1'b1;
    end
    if (bound_valid[2] && base_signed + 21'sd4 <= bound) begin
      retire_next = 1'b1;
    end
    if (scan_ended && !flying && base_signed <= top) begin
      retire_current = 1'b1;
    end
    if (scan_ended && !flying && base_signed + 21'sd2 <= top) begin
      retire_next = 1'b1;
    end
    retire_current = retire_current & window_live;
    retire_next    = retire_next & window_live;
  end

  // highest row reached by the runs of the scan
  always_comb begin
    top_next = top;
    for (int lane = 0; lane < LANES; lane++) begin
      if (run_issue[lane] && $signed({run_yhi[lane*20+19], run_yhi[lane*20 +: 20]}) > top_next) begin
        top_next = $signed({run_yhi[lane*20+19], run_yhi[lane*20 +: 20]});
      end
    end
  end

  // newest line popped for each scan
  // a scan's beats can all be popped before its window opens, while the previous scan drains
  for (genvar number = 0; number < 8; number++) begin : g_popped
    always_ff @(posedge clk) begin
      if (trk_push && push_scan == 3'(number)) begin
        popped_line[number] <= trk_line;
      end
    end
  end

  assign opening_line = trk_push && push_scan == open_scan ? trk_line : popped_line[open_scan];

  // window open and close
  assign open_now  = ~window_live & flying & bound_valid[2];
  assign skip_now  = ~window_live & ~flying & scan_ended;
  assign close_now = window_live & scan_ended & ~flying & ~retire_current & ~column_active & (column == 2'd0);
  assign flush     = open_now | close_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_live <= 1'b0;
      open_scan   <= 3'd0;
      base        <= 20'd0;
      newest_line <= 12'd0;
      top         <= -21'sd1;
    end else if (open_now) begin
      window_live <= 1'b1;
      base        <= bound < 0 ? 20'd0 : {bound[19:1], 1'b0};
      newest_line <= opening_line;
      top         <= -21'sd1;
    end else if (skip_now | close_now) begin
      window_live <= 1'b0;
      open_scan   <= open_scan + 3'd1;
    end else if (window_live) begin
      base <= base_next;
      top  <= top_next;
      if (trk_push && push_scan == open_scan) begin
        newest_line <= trk_line;
      end
    end
  end

  assign win_base    = base;
  assign win_tag     = open_scan[0];
  assign win_open    = {LANES{window_live}} & next_current;
  assign scan_active = window_live | (|head_valid);

  // column issue
  // two words of each bank make the two beats of one column. The base moves with the last grant of a pair,
  // before the clears reach the banks, because any footprint to the freed storage is granted later and takes
  // the same stages.
  always_comb begin
    column_done = column_active;
    for (int bank = 0; bank < 8; bank++) begin
      count_after[bank] = bank_count[bank] + {1'b0, dr_grant[bank]};
      column_done       = column_done & (count_after[bank] == 2'd2);
    end
  end

  always_comb begin
    column_next = column;
    base_next   = base;
    start       = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      count_next[bank] = column_done ? 2'd0 : count_after[bank];
    end
    if (column_done) begin
      column_next = column + 2'd1;
      if (column == 2'd3) begin
        base_next = base + 20'd2;
      end
      start = ~buffer_busy[~column[0]] & ((column != 2'd3) | retire_next);
    end else if (!column_active) begin
      start = window_live & ~buffer_busy[column[0]] & ((column != 2'd0) | retire_current);
    end
    active_next = start | (column_active & ~column_done);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column        <= 2'd0;
      column_active <= 1'b0;
      dr_req        <= 8'd0;
      dr_whole      <= 1'b0;
      for (int bank = 0; bank < 8; bank++) begin
        bank_count[bank] <= 2'd0;
      end
    end else begin
      column        <= column_next;
      column_active <= active_next;
      dr_whole      <= active_next & hurry;
      for (int bank = 0; bank < 8; bank++) begin
        bank_count[bank] <= count_next[bank];
        dr_req[bank]     <= active_next & (count_next[bank] != 2'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      dr_word[bank*7 +: 7] <= {base_next[4:1], column_next, count_next[bank][0]};
    end
  end

  // whole cycles
  // a lane whose next run has not issued for GATE_IDLE cycles is taken to wait at the issue gate
  assign pending = window_live & (column_active | (column != 2'd0) | retire_current);

  always_comb begin
    gate_wait = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      gate_wait = gate_wait | (next_current[lane] & (idle_count[lane] >= 5'(GATE_IDLE)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      hurry      <= 1'b0;
    end else begin
      if (!pending) begin
        wait_count <= '0;
      end else if (wait_count != '1) begin
        wait_count <= wait_count + 1'b1;
      end
      hurry <= pending & ((wait_count > WAIT_BITS'(WAIT_LIMIT)) | gate_wait);
    end
  end

  // normalization, one word of each bank a cycle
  for (genvar bank = 0; bank < 8; bank++) begin : g_norm
    word_normalizer u_normalizer (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .in_valid   (clr_valid[bank]),
      .in_slot    (clr_word[bank*7 +: 2]),
      .in_data    (clr_data[bank*66 +: 66]),
      .out_valid  (norm_valid[bank]),
      .out_slot   (norm_slot[bank]),
      .out_pixels (norm_pixels[bank])
    );
  end

  // column buffers, selected by word[1], slot index {row parity, word parity, bank column}
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar index = 0; index < 16; index++) begin : g_slot
      localparam int BANK = (index / 8) * 4 + index % 4;
      localparam int PAIR = (index / 4) % 2;
      logic        write;
      logic        slot_clock;
      logic [15:0] stored;

      assign write = norm_valid[BANK] & (norm_slot[BANK] == {buffer[0], PAIR[0]});

      clk_gate u_gate (
        .clk         (clk),
        .enable      (write | rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        stored <= norm_pixels[BANK];
      end

      assign slot[buffer][index] = stored;

      always_ff @(posedge clk) begin
        if (rst || (start && column_next[0] == buffer[0])) begin
          filled[buffer][index] <= 1'b0;
        end else if (write) begin
          filled[buffer][index] <= 1'b1;
        end
      end
    end

    assign beat_ready[buffer] = {&filled[buffer][15:8], &filled[buffer][7:0]};

    always_ff @(posedge clk) begin
      if (start && column_next[0] == buffer[0]) begin
        buffer_row[buffer]    <= base_next[15:0];
        buffer_column[buffer] <= column_next;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_busy[buffer] <= 1'b0;
        sent[buffer]        <= 2'd0;
      end else if (start && column_next[0] == buffer[0]) begin
        buffer_busy[buffer] <= 1'b1;
        sent[buffer]        <= 2'd0;
      end else if (load && out_buffer == buffer[0]) begin
        sent[buffer][pick_beat] <= 1'b1;
        if (sent[buffer][~pick_beat]) begin
          buffer_busy[buffer] <= 1'b0;
        end
      end
    end
  end

  // output register, taken from the oldest buffer
  always_comb begin
    pick_valid = 1'b0;
    pick_beat  = 1'b0;
    if (buffer_busy[out_buffer] && beat_ready[out_buffer][0] && !sent[out_buffer][0]) begin
      pick_valid = 1'b1;
    end else if (buffer_busy[out_buffer] && beat_ready[out_buffer][1] && !sent[out_buffer][1]) begin
      pick_valid = 1'b1;
      pick_beat  = 1'b1;
    end
  end

  assign load = pick_valid & (~fs_valid | fs_ready);

  // pixel i of a beat is X = 16 x column + i, so i = 8 x word parity + 4 x half + bank column
  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      beat_data[pixel*8 +: 8] = slot[out_buffer][pick_beat*8 + (pixel / 8) * 4 + pixel % 4][(pixel / 4) % 2 * 8 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fs_valid   <= 1'b0;
      out_buffer <= 1'b0;
    end else begin
      fs_valid <= load | (fs_valid & ~fs_ready);
      if (load && sent[out_buffer][~pick_beat]) begin
        out_buffer <= ~out_buffer;
      end
    end
  end

  clk_gate u_output_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    fs_data   <= beat_data;
    fs_row    <= {buffer_row[out_buffer][15:1], pick_beat};
    fs_column <= buffer_column[out_buffer];
  end

endmodule
