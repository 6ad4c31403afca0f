module warp_lane (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              beat_valid,
  output logic              beat_ready,
  input  logic [127:0]      beat_pixels,
  input  logic [4:0]        beat_beamlet,
  input  logic [7:0]        beat_u0,
  input  logic [11:0]       beat_v,
  input  logic              beat_tag,

  input  logic [32*8-1:0]   cfg_origin_x,
  input  logic [32*16-1:0]  cfg_origin_y,
  input  logic [32*32-1:0]  cfg_grid,
  input  logic [32*16-1:0]  cfg_ramp,
  input  logic [5:0]        line_step,
  input  logic [3:0]        dist_bound,
  input  logic              warp_enable,
  input  logic              ramp_enable,

  output logic              fetch_req,
  output logic [7:0]        fetch_addr,
  input  logic [63:0]       fetch_data,

  input  logic [19:0]       win_base,
  input  logic              win_tag,
  input  logic              win_open,

  output logic              run_issue,
  output logic [19:0]       run_yhi,

  output logic              fp_valid,
  output logic [7:0]        fp_mask,
  output logic [8*32-1:0]   fp_upd,
  output logic [1:0]        fp_col,
  output logic              fp_first,
  output logic              fp_last,
  input  logic              fp_pop,

  output logic              cnt_pixel,
  output logic [2:0]        cnt_drop_x,
  output logic [2:0]        cnt_drop_y
);

  // every issued pixel holds a credit until its footprint leaves the queue
  localparam int CREDITS = 8;
  localparam int ENTRIES = CREDITS - 1;
  localparam logic [3:0] LAST_STEP = 4'd13;

  // run setup sequence on the queued beat, while the active run issues
  // steps: 1 indexes, 2 to 5 fetch, 4 to 7 words return, 6, 8 and 9 row values, 11 first column value;
  // ready after step 13, so a run is set up within the 16 cycles of the run before it
  logic       setup_done;
  logic [3:0] setup_step;
  logic       setup_busy;
  logic       capture;
  logic       transfer;

  assign setup_busy = setup_step != 4'd0;
  assign capture = beat_valid && !setup_busy && !setup_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_step <= 4'd0;
      setup_done <= 1'b0;
    end else if (!beat_valid) begin
      setup_step <= 4'd0;
      setup_done <= 1'b0;
    end else if (transfer) begin
      setup_done <= 1'b0;
    end else if (capture) begin
      setup_step <= 4'd1;
    end else if (setup_step == LAST_STEP) begin
      setup_step <= 4'd0;
      setup_done <= 1'b1;
    end else if (setup_busy) begin
      setup_step <= setup_step + 4'd1;
    end
  end

  // setup clocks
  logic clk_capture;
  logic clk_index;
  logic clk_setup;
  logic clk_operand;
  logic clk_previous;
  logic clk_delta;
  logic [3:0] clk_word;

  clk_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  clk_gate u_gate_index (
    .clk         (clk),
    .enable      (setup_step == 4'd1 || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_index)
  );

  clk_gate u_gate_setup (
    .clk         (clk),
    .enable      (setup_busy || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_setup)
  );

  clk_gate u_gate_operand (
    .clk         (clk),
    .enable      (setup_step == 4'd6 || setup_step == 4'd8 || setup_step == 4'd9 || setup_step == 4'd11 || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  clk_gate u_gate_previous (
    .clk         (clk),
    .enable      (setup_step == 4'd9 || setup_step == 4'd11 || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_previous)
  );

  clk_gate u_gate_delta (
    .clk         (clk),
    .enable      (setup_step == 4'd12 || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_delta)
  );

  for (genvar w = 0; w < 4; w++) begin : g_word_gate
    clk_gate u_gate_word (
      .clk         (clk),
      .enable      (setup_step == 4'(4 + w) || rst),
      .test_enable (scan_en),
      .gated_clk   (clk_word[w])
    );
  end

  // beamlet registers of the queued beat
  logic signed [7:0] capture_origin_x;
  logic [15:0]       capture_origin_y;
  logic [2:0]        capture_su;
  logic [2:0]        capture_sv;
  logic [2:0]        capture_cw;
  logic [7:0]        capture_mask;
  logic [7:0]        capture_value;
  logic [7:0]        capture_slope;
  logic [7:0]        capture_field_last;
  logic [7:0]        capture_u0;
  logic [11:0]       capture_v;
  logic              capture_tag;
  logic [5:0]        capture_line_step;
  logic [3:0]        capture_bound;
  logic              capture_warp;
  logic              capture_ramp;

  always_ff @(posedge clk_capture) begin
    capture_origin_x <= cfg_origin_x[32'(beat_beamlet) * 8 +: 8];
    capture_origin_y <= cfg_origin_y[32'(beat_beamlet) * 16 +: 16];
    capture_su <= cfg_grid[32'(beat_beamlet) * 32 +: 3];
    capture_sv <= cfg_grid[32'(beat_beamlet) * 32 + 4 +: 3];
    capture_cw <= cfg_grid[32'(beat_beamlet) * 32 + 8 +: 3];
    capture_mask <= cfg_grid[32'(beat_beamlet) * 32 + 16 +: 8];
    capture_value <= cfg_grid[32'(beat_beamlet) * 32 + 24 +: 8];
    capture_slope <= cfg_ramp[32'(beat_beamlet) * 16 +: 8];
    capture_field_last <= cfg_ramp[32'(beat_beamlet) * 16 + 8 +: 8];
    capture_u0 <= beat_u0;
    capture_v <= beat_v;
    capture_tag <= beat_tag;
    capture_line_step <= line_step;
    capture_bound <= dist_bound;
    capture_warp <= warp_enable;
    capture_ramp <= ramp_enable;
  end

  // grid cell and point indexes
  logic [2:0]  shift_u_next;
  logic [8:0]  grid_row;
  logic [8:0]  row_start;
  logic [3:0]  grid_column;
  logic [8:0]  column_next_row;
  logic [6:0]  frac_u_mask;
  logic [6:0]  frac_v_mask;

  // su below the legal range is taken as 4, so that a run still spans at most two cells
  assign shift_u_next = capture_su < 3'd4 ? 3'd4 : capture_su;
  assign grid_row = 9'(capture_v >> capture_sv);
  assign row_start = grid_row << capture_cw;
  assign grid_column = 4'(capture_u0 >> shift_u_next);
  assign column_next_row = {5'd0, grid_column} + (9'd1 << capture_cw);
  assign frac_u_mask = 7'((8'd1 << shift_u_next) - 8'd1);
  assign frac_v_mask = 7'((8'd1 << capture_sv) - 8'd1);

  logic [8:0]  point_index_low;
  logic [8:0]  point_index_high;
  logic [6:0]  frac_u;
  logic [6:0]  frac_v;
  logic [17:0] line_product;
  logic [3:0]  shift_total;
  logic [2:0]  shift_u;

  always_ff @(posedge clk_index) begin
    point_index_low <= row_start + {5'd0, grid_column};
    point_index_high <= row_start + column_next_row;
    frac_u <= capture_u0[6:0] & frac_u_mask;
    frac_v <= capture_v[6:0] & frac_v_mask;
    line_product <= capture_v * capture_line_step;
    shift_total <= {1'b0, shift_u_next} + {1'b0, capture_sv};
    shift_u <= shift_u_next;
  end

  // grid fetch, words (g, c0), (g + 1, c0), then the next word of each row
  logic [7:0] fetch_word;
  logic [7:0] fetch_word_mapped;

  always_comb begin
    case (setup_step)
      4'd2: fetch_word = point_index_low[8:1];
      4'd3: fetch_word = point_index_high[8:1];
      4'd4: fetch_word = point_index_low[8:1] + 8'd1;
      default: fetch_word = point_index_high[8:1] + 8'd1;
    endcase
  end

  assign fetch_word_mapped = (fetch_word & ~capture_mask) | (capture_value & capture_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_req <= 1'b0;
    end else begin
      fetch_req <= capture_warp && beat_valid && setup_step >= 4'd2 && setup_step <= 4'd5;
    end
  end

  always_ff @(posedge clk_setup) begin
    fetch_addr <= fetch_word_mapped;
  end

  // table words as they return, zero with the warp off
  logic [63:0] grid_word [4];

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic [63:0] word;

    always_ff @(posedge clk_word[w]) begin
      word <= capture_warp ? fetch_data : 64'd0;
    end

    assign grid_word[w] = word;
  end

  // the three points of each row start at half n mod 2 of the first word
  logic [31:0] row_low_point [3];
  logic [31:0] row_high_point [3];

  assign row_low_point[0] = point_index_low[0] ? grid_word[0][63:32] : grid_word[0][31:0];
  assign row_low_point[1] = point_index_low[0] ? grid_word[2][31:0] : grid_word[0][63:32];
  assign row_low_point[2] = point_index_low[0] ? grid_word[2][63:32] : grid_word[2][31:0];
  assign row_high_point[0] = point_index_high[0] ? grid_word[1][63:32] : grid_word[1][31:0];
  assign row_high_point[1] = point_index_high[0] ? grid_word[3][31:0] : grid_word[1][63:32];
  assign row_high_point[2] = point_index_high[0] ? grid_word[3][63:32] : grid_word[3][31:0];

  logic [31:0] point_low;
  logic [31:0] point_high;
  logic        init_operand;

  always_comb begin
    case (setup_step)
      4'd6: point_low = row_low_point[0];
      4'd8: point_low = row_low_point[1];
      default: point_low = row_low_point[2];
    endcase
  end

  always_comb begin
    case (setup_step)
      4'd6: point_high = row_high_point[0];
      4'd8: point_high = row_high_point[1];
      default: point_high = row_high_point[2];
    endcase
  end

  assign init_operand = setup_step == 4'd11;

  // rounding term 2^(su + sv - 1), split around bit su of the shifted row value
  logic signed [23:0] round_high;
  logic signed [30:0] round_low;

  assign round_high = capture_sv == 3'd0 ? 24'sd0 : 24'sd1 <<< (capture_sv - 3'd1);
  assign round_low = capture_sv == 3'd0 ? 31'sd1 <<< (shift_u - 3'd1) : 31'sd0;

  // row interpolation per run, then the first pixel's column value, for dx and dy
  logic signed [30:0] product [2];
  logic signed [23:0] operand_x [2];
  logic        [6:0]  operand_y;
  logic signed [30:0] operand_add [2];
  logic signed [22:0] previous_row [2];
  logic signed [23:0] row_delta [2];
  logic signed [23:0] next_delta [2];

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [15:0] value_low;
    logic signed [15:0] value_high;
    logic signed [16:0] value_diff;
    logic signed [30:0] row_addend;
    logic signed [23:0] rounded_row;
    logic signed [30:0] init_addend;

    assign value_low = point_low[16*c +: 16];
    assign value_high = point_high[16*c +: 16];
    assign value_diff = 17'(value_high) - 17'(value_low);
    assign row_addend = 31'(value_low) <<< capture_sv;
    assign row_delta[c] = 24'($signed(product[c][22:0])) - 24'(previous_row[c]);
    assign rounded_row = 24'(previous_row[c]) + round_high;
    assign init_addend = (31'(rounded_row) <<< shift_u) | round_low;

    always_ff @(posedge clk_operand) begin
      operand_x[c] <= init_operand ? row_delta[c] : 24'(value_diff);
      operand_add[c] <= init_operand ? init_addend : row_addend;
    end

    multiply_add u_multiply (
      .clk          (clk_setup),
      .multiplicand (operand_x[c]),
      .multiplier   (operand_y),
      .addend       (operand_add[c]),
      .result       (product[c])
    );

    always_ff @(posedge clk_previous) begin
      previous_row[c] <= product[c][22:0];
    end

    always_ff @(posedge clk_delta) begin
      next_delta[c] <= row_delta[c];
    end
  end

  always_ff @(posedge clk_operand) begin
    operand_y <= init_operand ? frac_u : frac_v;
  end

  // active run
  logic [19:0] run_base;

  assign run_base = {4'd0, capture_origin_y} + {2'd0, line_product};

  logic               clk_active;
  logic [127:0]       active_pixels;
  logic signed [30:0] active_init [2];
  logic signed [23:0] active_delta_first [2];
  logic signed [23:0] active_delta_second [2];
  logic [3:0]         active_shift;
  logic [2:0]         active_shift_u;
  logic [6:0]         active_frac_u;
  logic [7:0]         active_u0;
  logic signed [7:0]  active_origin_x;
  logic [7:0]         active_slope;
  logic [7:0]         active_field_last;
  logic               active_ramp;
  logic [18:0]        active_row_base;
  logic [3:0]         active_bound;
  logic [19:0]        active_reach_high;
  logic signed [20:0] active_gate_limit;
  logic               active_tag;

  clk_gate u_gate_active (
    .clk         (clk),
    .enable      (transfer || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_active)
  );

  always_ff @(posedge clk_active) begin
    active_pixels <= beat_pixels;
    active_init[0] <= product[0];
    active_init[1] <= product[1];
    active_delta_first[0] <= operand_x[0];
    active_delta_first[1] <= operand_x[1];
    active_delta_second[0] <= next_delta[0];
    active_delta_second[1] <= next_delta[1];
    active_shift <= shift_total;
    active_shift_u <= shift_u;
    active_frac_u <= frac_u;
    active_u0 <= capture_u0;
    active_origin_x <= capture_origin_x;
    active_slope <= capture_slope;
    active_field_last <= capture_field_last;
    active_ramp <= capture_ramp;
    active_row_base <= run_base[18:0];
    active_bound <= capture_bound;
    active_reach_high <= run_base + {16'd0, capture_bound} + 20'd1;
    active_gate_limit <= $signed({1'b0, run_base}) + $signed({17'd0, capture_bound}) - 21'sd32;
    active_tag <= capture_tag;
  end

  // issue gate and credits
  logic       active_valid;
  logic       active_started;
  logic [3:0] active_index;
  logic [3:0] outstanding;
  logic       credit_ok;
  logic       gate_open;
  logic       issue;
  logic       run_start;

  assign credit_ok = outstanding < 4'(CREDITS);
  // within the programming rules no footprint reaches yhi, so the gate counts rows up to yhi - 1. That
  // spares the row that an odd R leaves below the pair-aligned base, which a line_step of 0 cannot cover.
  assign gate_open = win_open && win_tag == active_tag && active_gate_limit < $signed({1'b0, win_base});
  assign issue = active_valid && credit_ok && (active_started || gate_open);
  assign run_start = issue && !active_started;
  assign transfer = setup_done && beat_valid && (!active_valid || (active_index == 4'd15 && credit_ok));
  assign beat_ready = transfer;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      active_started <= 1'b0;
      active_index <= 4'd0;
    end else if (transfer) begin
      active_valid <= 1'b1;
      active_started <= 1'b0;
      active_index <= 4'd0;
    end else if (issue) begin
      active_valid <= active_index != 4'd15;
      active_started <= 1'b1;
      active_index <= active_index + 4'd1;
    end
  end

  // pixel at issue
  logic [8:0]         pixel_u;
  logic [7:0]         cell_sum;
  logic               pixel_cell;
  logic [7:0]         pixel_value;
  logic signed [10:0] pixel_base_x;
  logic signed [20:0] base_gap;
  logic signed [8:0]  low_now;
  logic signed [8:0]  active_low;
  logic               top_fits_now;
  logic               active_top_fits;

  assign pixel_u = {1'b0, active_u0} + {5'd0, active_index};
  assign cell_sum = {1'b0, active_frac_u} + {4'd0, active_index};
  assign pixel_cell = cell_sum[active_shift_u];
  assign pixel_value = active_pixels[32'(active_index) * 8 +: 8];
  assign pixel_base_x = 11'(active_origin_x) + $signed({2'd0, pixel_u});

  // lowest reachable row as an offset from the run's row, taken with the window base at issue
  assign base_gap = $signed({1'b0, win_base}) - $signed({2'd0, active_row_base});

  always_comb begin
    if (base_gap > 21'sd255) begin
      low_now = 9'sd255;
    end else if (base_gap < -$signed({17'd0, active_bound})) begin
      low_now = -$signed({5'd0, active_bound});
    end else begin
      low_now = base_gap[8:0];
    end
  end

  // yhi is dropped where it meets the storage of the window base at issue
  assign top_fits_now = active_gate_limit + 21'sd1 < $signed({1'b0, win_base});

  always_ff @(posedge clk) begin
    if (run_start) begin
      active_low <= low_now;
      active_top_fits <= top_fits_now;
    end
  end

  // column interpolation: each pixel adds R(c + 1) - R(c) of its cell, so only the first pixel needs a product
  logic               clk_accumulate;
  logic signed [30:0] accumulated [2];
  logic signed [23:0] accumulate_step [2];

  clk_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (issue || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_accumulate)
  );

  for (genvar c = 0; c < 2; c++) begin : g_accumulate
    always_ff @(posedge clk_accumulate) begin
      accumulated[c] <= active_started ? accumulated[c] + 31'(accumulate_step[c]) : active_init[c];
      accumulate_step[c] <= pixel_cell ? active_delta_second[c] : active_delta_first[c];
    end
  end

  // pixel pipeline
  logic clk_pipe;
  logic [6:1] stage_valid;
  logic emit;
  logic discard;

  clk_gate u_gate_pipe (
    .clk         (clk),
    .enable      (issue || (|stage_valid) || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_pipe)
  );

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], issue};
    end
  end

  // stage 1: offsets, ramp span
  logic               stage1_first;
  logic               stage1_last;
  logic [7:0]         stage1_pixel;
  logic [8:0]         stage1_u;
  logic signed [10:0] stage1_base_x;
  logic [3:0]         stage1_shift;
  logic [7:0]         stage1_slope;
  logic [7:0]         stage1_field_last;
  logic               stage1_ramp;
  logic [4:0]         stage1_row;
  logic signed [8:0]  stage1_low;
  logic [4:0]         stage1_high;

  always_ff @(posedge clk_pipe) begin
    stage1_first <= !active_started;
    stage1_last <= active_index == 4'd15;
    stage1_pixel <= pixel_value;
    stage1_u <= pixel_u;
    stage1_base_x <= pixel_base_x;
    stage1_shift <= active_shift;
    stage1_slope <= active_slope;
    stage1_field_last <= active_field_last;
    stage1_ramp <= active_ramp;
    stage1_row <= active_row_base[4:0];
    stage1_low <= active_started ? active_low : low_now;
    stage1_high <= {1'b0, active_bound} + 5'(active_started ? active_top_fits : top_fits_now);
  end

  logic signed [30:0] shifted [2];
  logic               in_field;
  logic               near_start;
  logic [7:0]         ramp_span;

  assign shifted[0] = accumulated[0] >>> stage1_shift;
  assign shifted[1] = accumulated[1] >>> stage1_shift;
  assign in_field = stage1_u <= {1'b0, stage1_field_last};
  assign near_start = {stage1_u, 1'b0} < {2'd0, stage1_field_last};
  assign ramp_span = near_start ? stage1_u[7:0] + 8'd1 : stage1_field_last - stage1_u[7:0] + 8'd1;

  // stage 2: position, ramp weight
  logic               stage2_first;
  logic               stage2_last;
  logic [7:0]         stage2_pixel;
  logic signed [10:0] stage2_base_x;
  logic [15:0]        stage2_offset_x;
  logic [15:0]        stage2_offset_y;
  logic [7:0]         stage2_span;
  logic               stage2_in_field;
  logic [7:0]         stage2_slope;
  logic               stage2_ramp;
  logic [4:0]         stage2_row;
  logic signed [8:0]  stage2_low;
  logic [4:0]         stage2_high;

  always_ff @(posedge clk_pipe) begin
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_pixel <= stage1_pixel;
    stage2_base_x <= stage1_base_x;
    stage2_offset_x <= shifted[0][15:0];
    stage2_offset_y <= shifted[1][15:0];
    stage2_span <= ramp_span;
    stage2_in_field <= in_field;
    stage2_slope <= stage1_slope;
    stage2_ramp <= stage1_ramp;
    stage2_row <= stage1_row;
    stage2_low <= stage1_low;
    stage2_high <= stage1_high;
  end

  logic [15:0]        ramp_product;
  logic [7:0]         ramp_weight;
  logic signed [10:0] position_x;

  assign ramp_product = stage2_slope * stage2_span;
  assign position_x = stage2_base_x + 11'($signed(stage2_offset_x[15:8]));

  always_comb begin
    if (!stage2_ramp) begin
      ramp_weight = 8'd255;
    end else if (!stage2_in_field) begin
      ramp_weight = 8'd0;
    end else if (|ramp_product[15:8]) begin
      ramp_weight = 8'd255;
    end else begin
      ramp_weight = ramp_product[7:0];
    end
  end

  // stage 3: window checks, first weight products
  logic               stage3_first;
  logic               stage3_last;
  logic [7:0]         stage3_pixel;
  logic signed [10:0] stage3_x;
  logic signed [7:0]  stage3_step_y;
  logic [7:0]         stage3_frac_x;
  logic [7:0]         stage3_frac_y;
  logic [7:0]         stage3_ramp;
  logic [4:0]         stage3_row;
  logic signed [8:0]  stage3_low;
  logic [4:0]         stage3_high;

  always_ff @(posedge clk_pipe) begin
    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
    stage3_pixel <= stage2_pixel;
    stage3_x <= position_x;
    stage3_step_y <= stage2_offset_y[15:8];
    stage3_frac_x <= stage2_offset_x[7:0];
    stage3_frac_y <= stage2_offset_y[7:0];
    stage3_ramp <= ramp_weight;
    stage3_row <= stage2_row;
    stage3_low <= stage2_low;
    stage3_high <= stage2_high;
  end

  logic [15:0]        product_x;
  logic [15:0]        product_y;
  logic signed [10:0] next_x;
  logic signed [9:0]  step_low;
  logic signed [9:0]  step_high;
  logic [1:0]         x_ok;
  logic [1:0]         y_ok;
  logic [4:0]         row_y;
  logic [3:0]         row_word_next;

  assign product_x = stage3_frac_x * stage3_ramp;
  assign product_y = stage3_frac_y * stage3_ramp;
  assign next_x = stage3_x + 11'sd1;
  assign x_ok[0] = stage3_x >= 11'sd0 && stage3_x <= 11'sd63;
  assign x_ok[1] = next_x >= 11'sd0 && next_x <= 11'sd63;
  assign step_low = 10'(stage3_step_y);
  assign step_high = step_low + 10'sd1;
  assign y_ok[0] = step_low >= 10'(stage3_low) && step_low <= $signed({5'd0, stage3_high});
  assign y_ok[1] = step_high >= 10'(stage3_low) && step_high <= $signed({5'd0, stage3_high});
  assign row_y = stage3_row + stage3_step_y[4:0];
  assign row_word_next = row_y[4:1] + 4'(row_y[0]);

  // stage 4: second weight products
  logic        stage4_first;
  logic        stage4_last;
  logic [7:0]  stage4_pixel;
  logic [15:0] stage4_product_x;
  logic [15:0] stage4_product_y;
  logic [7:0]  stage4_frac_y;
  logic [7:0]  stage4_ramp;
  logic [1:0]  stage4_x_ok;
  logic [1:0]  stage4_y_ok;
  logic [1:0]  stage4_column;
  logic [7:0]  stage4_word_x;
  logic [7:0]  stage4_word_y;
  logic        stage4_parity;

  // word fields per footprint column j and per row parity
  always_ff @(posedge clk_pipe) begin
    stage4_first <= stage3_first;
    stage4_last <= stage3_last;
    stage4_pixel <= stage3_pixel;
    stage4_product_x <= product_x;
    stage4_product_y <= product_y;
    stage4_frac_y <= stage3_frac_y;
    stage4_ramp <= stage3_ramp;
    stage4_x_ok <= x_ok;
    stage4_y_ok <= y_ok;
    stage4_column <= stage3_x[1:0];
    stage4_word_x <= {next_x[5:2], stage3_x[5:2]};
    stage4_word_y <= {row_y[4:1], row_word_next};
    stage4_parity <= row_y[0];
  end

  logic [15:0]        part_low;
  logic [15:0]        part_high;
  logic signed [17:0] corner_base;

  assign part_low = stage4_product_x[7:0] * stage4_frac_y;
  assign part_high = stage4_product_x[15:8] * stage4_frac_y;
  assign corner_base = $signed({2'd0, stage4_ramp, 8'd0}) - $signed({2'd0, stage4_product_x}) - $signed({2'd0, stage4_product_y});

  // stage 5: the four weights
  logic               stage5_first;
  logic               stage5_last;
  logic [7:0]         stage5_pixel;
  logic [15:0]        stage5_part_low;
  logic [15:0]        stage5_part_high;
  logic [15:0]        stage5_product_x;
  logic [15:0]        stage5_product_y;
  logic signed [17:0] stage5_corner_base;
  logic [1:0]         stage5_x_ok;
  logic [1:0]         stage5_y_ok;
  logic [1:0]         stage5_column;
  logic [7:0]         stage5_word_x;
  logic [7:0]         stage5_word_y;
  logic               stage5_parity;

  always_ff @(posedge clk_pipe) begin
    stage5_first <= stage4_first;
    stage5_last <= stage4_last;
    stage5_pixel <= stage4_pixel;
    stage5_part_low <= part_low;
    stage5_part_high <= part_high;
    stage5_product_x <= stage4_product_x;
    stage5_product_y <= stage4_product_y;
    stage5_corner_base <= corner_base;
    stage5_x_ok <= stage4_x_ok;
    stage5_y_ok <= stage4_y_ok;
    stage5_column <= stage4_column;
    stage5_word_x <= stage4_word_x;
    stage5_word_y <= stage4_word_y;
    stage5_parity <= stage4_parity;
  end

  // wx_j wy_k r = t_jk, with t11 = fx r fy built from the two partial products
  logic signed [25:0] total_11;
  logic signed [25:0] total_10;
  logic signed [25:0] total_01;
  logic signed [25:0] total_00;
  logic [7:0]         weight [2][2];
  logic [7:0]         weight_by_row [4];
  logic [1:0]         y_ok_by_row;

  assign total_11 = $signed({2'd0, stage5_part_high, 8'd0}) + $signed({10'd0, stage5_part_low});
  assign total_10 = $signed({2'd0, stage5_product_x, 8'd0}) - $signed({2'd0, stage5_part_high, 8'd0}) - $signed({10'd0, stage5_part_low});
  assign total_01 = $signed({2'd0, stage5_product_y, 8'd0}) - $signed({2'd0, stage5_part_high, 8'd0}) - $signed({10'd0, stage5_part_low});
  assign total_00 = $signed({stage5_corner_base, 8'd0}) + $signed({2'd0, stage5_part_high, 8'd0}) + $signed({10'd0, stage5_part_low});
  assign weight[0][0] = 8'(total_00 >>> 16);
  assign weight[0][1] = 8'(total_01 >>> 16);
  assign weight[1][0] = 8'(total_10 >>> 16);
  assign weight[1][1] = 8'(total_11 >>> 16);

  // reorder from footprint row k to row parity, weight_by_row[2 parity + j]
  assign weight_by_row[0] = stage5_parity ? weight[0][1] : weight[0][0];
  assign weight_by_row[1] = stage5_parity ? weight[1][1] : weight[1][0];
  assign weight_by_row[2] = stage5_parity ? weight[0][0] : weight[0][1];
  assign weight_by_row[3] = stage5_parity ? weight[1][0] : weight[1][1];
  assign y_ok_by_row[0] = stage5_parity ? stage5_y_ok[1] : stage5_y_ok[0];
  assign y_ok_by_row[1] = stage5_parity ? stage5_y_ok[0] : stage5_y_ok[1];

  // stage 6: drops and the queue entry
  logic       stage6_first;
  logic       stage6_last;
  logic [7:0] stage6_pixel;
  logic [7:0] stage6_weight [4];
  logic [1:0] stage6_x_ok;
  logic [1:0] stage6_y_ok;
  logic [1:0] stage6_column;
  logic [7:0] stage6_word_x;
  logic [7:0] stage6_word_y;

  always_ff @(posedge clk_pipe) begin
    stage6_first <= stage5_first;
    stage6_last <= stage5_last;
    stage6_pixel <= stage5_pixel;
    stage6_weight <= weight_by_row;
    stage6_x_ok <= stage5_x_ok;
    stage6_y_ok <= y_ok_by_row;
    stage6_column <= stage5_column;
    stage6_word_x <= stage5_word_x;
    stage6_word_y <= stage5_word_y;
  end

  logic [3:0] nonzero;
  logic [3:0] send;
  logic [3:0] drop_x;
  logic [3:0] drop_y;
  logic       first_pending;
  logic       entry_first;

  for (genvar q = 0; q < 4; q++) begin : g_drop
    assign nonzero[q] = stage6_weight[q] != 8'd0;
    assign send[q] = nonzero[q] && stage6_x_ok[q % 2] && stage6_y_ok[q / 2];
    assign drop_x[q] = nonzero[q] && !stage6_x_ok[q % 2];
    assign drop_y[q] = nonzero[q] && stage6_x_ok[q % 2] && !stage6_y_ok[q / 2];
  end

  // the last pixel of a run always leaves a footprint, so that the run's end is seen
  assign emit = stage_valid[6] && ((|send) || stage6_last);
  assign discard = stage_valid[6] && !emit;

  // a run whose first pixels all drop marks its first footprint that leaves
  assign entry_first = stage6_first || first_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b0;
    end else if (emit) begin
      first_pending <= 1'b0;
    end else if (stage_valid[6] && stage6_first) begin
      first_pending <= 1'b1;
    end
  end

  logic [63:0] pipe_entry;

  assign pipe_entry = {entry_first, stage6_last, stage6_word_y, stage6_word_x, stage6_column, send,
                       stage6_weight[3], stage6_weight[2], stage6_weight[1], stage6_weight[0], stage6_pixel};

  // footprint queue: head register plus a ring of entries
  logic [2:0]  buffer_count;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  read_pointer_step;
  logic [63:0] buffer_entry [ENTRIES];
  logic        head_valid;
  logic        pop;
  logic        head_free;
  logic        load_buffer;
  logic        load_pipe;
  logic        head_load;
  logic        write_buffer;

  assign pop = fp_pop && head_valid;
  assign head_free = !head_valid || pop;
  assign load_buffer = head_free && buffer_count != 3'd0;
  assign load_pipe = head_free && buffer_count == 3'd0 && emit;
  assign head_load = load_buffer || load_pipe;
  assign write_buffer = emit && !load_pipe;
  assign read_pointer_step = read_pointer == 3'(ENTRIES - 1) ? 3'd0 : read_pointer + 3'd1;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        clk_entry;
    logic [63:0] stored;

    clk_gate u_gate_entry (
      .clk         (clk),
      .enable      ((write_buffer && write_pointer == 3'(e)) || rst),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored <= pipe_entry;
    end

    assign buffer_entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 3'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      head_valid <= 1'b0;
      outstanding <= 4'd0;
    end else begin
      buffer_count <= buffer_count + 3'(write_buffer) - 3'(load_buffer);
      if (write_buffer) begin
        write_pointer <= write_pointer == 3'(ENTRIES - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (load_buffer) begin
        read_pointer <= read_pointer_step;
      end
      head_valid <= head_load || (head_valid && !pop);
      outstanding <= outstanding + 4'(issue) - 4'(pop) - 4'(discard);
    end
  end

  // next head: the ring entry at the read pointer, read one cycle ahead
  logic        clk_next_head;
  logic [63:0] next_head;
  logic [63:0] buffer_read;

  // read mux without an out-of-range index, since the pointer stops at ENTRIES - 1
  always_comb begin
    buffer_read = buffer_entry[0];
    for (int e = 1; e < ENTRIES; e++) begin
      if (read_pointer_step == 3'(e)) begin
        buffer_read = buffer_entry[e];
      end
    end
  end

  clk_gate u_gate_next_head (
    .clk         (clk),
    .enable      (load_buffer || (write_buffer && buffer_count == 3'd0) || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_next_head)
  );

  // with one entry or none in the ring, the next head is the entry written in this cycle, which reaches the
  // ring only at the clock edge, so it is taken from the pipe entry
  always_ff @(posedge clk_next_head) begin
    next_head <= buffer_count > 3'd1 ? buffer_read : pipe_entry;
  end

  // head: contributions and bank mask
  logic [63:0] head_source;
  logic [7:0]  source_pixel;
  logic [3:0]  source_send;
  logic [1:0]  source_column;
  logic [1:0]  source_column_next;
  logic [7:0]  source_mask;

  // the source does not wait for fp_pop, which only opens the head's clock
  assign head_source = buffer_count != 3'd0 ? next_head : pipe_entry;
  assign source_pixel = head_source[7:0];
  assign source_send = head_source[43:40];
  assign source_column = head_source[45:44];
  assign source_column_next = source_column + 2'd1;

  for (genvar m = 0; m < 8; m++) begin : g_mask
    assign source_mask[m] = (2'(m) == source_column && source_send[2 * (m / 4)]) || (2'(m) == source_column_next && source_send[2 * (m / 4) + 1]);
  end

  logic        clk_head;
  logic [7:0]  head_mask;
  logic [15:0] head_contribution [4];
  logic [7:0]  head_weight [4];
  logic [1:0]  head_column;
  logic [7:0]  head_word_x;
  logic [7:0]  head_word_y;
  logic        head_first;
  logic        head_last;

  clk_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_head)
  );

  always_ff @(posedge clk_head) begin
    if (rst) begin
      head_mask <= 8'd0;
    end else begin
      head_mask <= source_mask;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_contribution
    always_ff @(posedge clk_head) begin
      head_contribution[q] <= source_pixel * head_source[8 + 8*q +: 8];
      head_weight[q] <= head_source[8 + 8*q +: 8];
    end
  end

  always_ff @(posedge clk_head) begin
    head_column <= source_column;
    head_word_x <= head_source[53:46];
    head_word_y <= head_source[61:54];
    head_last <= head_source[62];
    head_first <= head_source[63];
  end

  // bank k = {row parity, column}: the footprint column j that lands in k
  for (genvar m = 0; m < 8; m++) begin : g_update
    logic       column_second;
    logic [3:0] word_x;
    logic [3:0] word_y;
    logic [1:0] slot;

    assign column_second = 2'(m) != head_column;
    assign word_x = column_second ? head_word_x[7:4] : head_word_x[3:0];
    assign word_y = m / 4 == 1 ? head_word_y[7:4] : head_word_y[3:0];
    assign slot = {1'(m / 4), column_second};
    assign fp_upd[32*m +: 32] = {word_y, word_x, head_contribution[slot], head_weight[slot]};
  end

  assign fp_valid = head_valid;
  assign fp_mask = head_valid ? head_mask : 8'd0;
  assign fp_col = head_column;
  assign fp_first = head_first;
  assign fp_last = head_last;

  // run and counter events, one cycle after the issue
  always_ff @(posedge clk) begin
    if (rst) begin
      run_issue <= 1'b0;
      cnt_pixel <= 1'b0;
      cnt_drop_x <= 3'd0;
      cnt_drop_y <= 3'd0;
    end else begin
      run_issue <= run_start;
      cnt_pixel <= issue;
      cnt_drop_x <= stage_valid[6] ? 3'(drop_x[0]) + 3'(drop_x[1]) + 3'(drop_x[2]) + 3'(drop_x[3]) : 3'd0;
      cnt_drop_y <= stage_valid[6] ? 3'(drop_y[0]) + 3'(drop_y[1]) + 3'(drop_y[2]) + 3'(drop_y[3]) : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      run_yhi <= active_reach_high;
    end
  end

endmodule
