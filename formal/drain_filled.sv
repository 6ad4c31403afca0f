module drain_context #(
  parameter int BANK = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   fp_valid,
  input  logic [15:0]  fp_mask,
  input  logic [511:0] fp_upd,
  input  logic [3:0]   fp_col,
  input  logic [1:0]   fp_first,
  input  logic [1:0]   fp_last,
  input  logic [7:0]   other_valid,
  input  logic [55:0]  other_word,
  input  logic [511:0] other_data,
  input  logic [7:0]   dr_req,
  input  logic [55:0]  dr_word,
  input  logic         dr_whole,
  output logic [7:0]   dr_grant,
  output logic [1:0]   land_last,
  output logic [7:0]   clr_valid,
  output logic [55:0]  clr_word,
  output logic [511:0] clr_data
);

  logic [1:0]   fp_pop;
  logic [7:0]   op_valid;
  logic [7:0]   op_clear;
  logic [55:0]  op_word;
  logic [7:0]   op_half;
  logic [127:0] op_contrib;
  logic [63:0]  op_weight;
  logic [7:0]   bank_valid;
  logic [55:0]  bank_word;
  logic [511:0] bank_data;
  logic [7:0]   sat_pulse;
  logic [7:0]   sweep_busy;

  bank_xbar u_xbar (
    .clk        (clk),
    .rst        (rst),
    .fp_valid   (fp_valid),
    .fp_mask    (fp_mask),
    .fp_upd     (fp_upd),
    .fp_col     (fp_col),
    .fp_first   (fp_first),
    .fp_last    (fp_last),
    .fp_pop     (fp_pop),
    .dr_req     (dr_req),
    .dr_word    (dr_word),
    .dr_whole   (dr_whole),
    .dr_grant   (dr_grant),
    .land_last  (land_last),
    .op_valid   (op_valid),
    .op_clear   (op_clear),
    .op_word    (op_word),
    .op_half    (op_half),
    .op_contrib (op_contrib),
    .op_weight  (op_weight)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    tile_bank u_bank (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .op_valid   (op_valid[bank]),
      .op_clear   (op_clear[bank]),
      .op_word    (op_word[bank*7 +: 7]),
      .op_half    (op_half[bank]),
      .op_contrib (op_contrib[bank*16 +: 16]),
      .op_weight  (op_weight[bank*8 +: 8]),
      .clr_valid  (bank_valid[bank]),
      .clr_word   (bank_word[bank*7 +: 7]),
      .clr_data   (bank_data[bank*64 +: 64]),
      .sat_pulse  (sat_pulse[bank]),
      .sweep_busy (sweep_busy[bank])
    );
  end

  // the bank that fills the flag under proof is built as written, and the other banks' read-outs are free
  always_comb begin
    clr_valid = other_valid;
    clr_word  = other_word;
    clr_data  = other_data;
    clr_valid[BANK]          = bank_valid[BANK];
    clr_word[BANK*7 +: 7]    = bank_word[BANK*7 +: 7];
    clr_data[BANK*64 +: 64]  = bank_data[BANK*64 +: 64];
  end

endmodule

module drain_filled #(
  parameter int INDEX = 9
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         trk_push,
  input  logic         trk_lane,
  input  logic [11:0]  trk_line,
  input  logic         trk_tag,
  input  logic         trk_end,
  input  logic [1:0]   run_issue,
  input  logic [39:0]  run_yhi,
  input  logic [15:0]  origin_y_min,
  input  logic [5:0]   line_step,
  input  logic [3:0]   dist_bound,
  input  logic [1:0]   fp_valid,
  input  logic [15:0]  fp_mask,
  input  logic [511:0] fp_upd,
  input  logic [3:0]   fp_col,
  input  logic [1:0]   fp_first,
  input  logic [1:0]   fp_last,
  input  logic         fs_ready,
  input  logic [7:0]   other_valid,
  input  logic [55:0]  other_word,
  input  logic [511:0] other_data
);

  localparam int BANK = (INDEX / 8) * 4 + INDEX % 4;
  localparam int BEAT = INDEX / 8;

  logic [19:0]  win_base;
  logic         win_tag;
  logic [1:0]   win_open;
  logic         scan_active;
  logic [7:0]   dr_req;
  logic [55:0]  dr_word;
  logic         dr_whole;
  logic [7:0]   dr_grant;
  logic [1:0]   land_last;
  logic [7:0]   clr_valid;
  logic [55:0]  clr_word;
  logic [511:0] clr_data;
  logic         fs_valid;
  logic [127:0] fs_data;
  logic [15:0]  fs_row;
  logic [1:0]   fs_column;

  drain_context #(.BANK(BANK)) u_context (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .fp_valid    (fp_valid),
    .fp_mask     (fp_mask),
    .fp_upd      (fp_upd),
    .fp_col      (fp_col),
    .fp_first    (fp_first),
    .fp_last     (fp_last),
    .other_valid (other_valid),
    .other_word  (other_word),
    .other_data  (other_data),
    .dr_req      (dr_req),
    .dr_word     (dr_word),
    .dr_whole    (dr_whole),
    .dr_grant    (dr_grant),
    .land_last   (land_last),
    .clr_valid   (clr_valid),
    .clr_word    (clr_word),
    .clr_data    (clr_data)
  );

  drain u_drain (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .trk_push     (trk_push),
    .trk_lane     (trk_lane),
    .trk_line     (trk_line),
    .trk_tag      (trk_tag),
    .trk_end      (trk_end),
    .run_issue    (run_issue),
    .run_yhi      (run_yhi),
    .win_base     (win_base),
    .win_tag      (win_tag),
    .win_open     (win_open),
    .origin_y_min (origin_y_min),
    .line_step    (line_step),
    .dist_bound   (dist_bound),
    .scan_active  (scan_active),
    .dr_req       (dr_req),
    .dr_word      (dr_word),
    .dr_whole     (dr_whole),
    .dr_grant     (dr_grant),
    .land_last    (land_last),
    .clr_valid    (clr_valid),
    .clr_word     (clr_word),
    .clr_data     (clr_data),
    .fs_valid     (fs_valid),
    .fs_ready     (fs_ready),
    .fs_data      (fs_data),
    .fs_row       (fs_row),
    .fs_column    (fs_column)
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // the mutant's flag, cleared by reset alone
  logic mutant_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      mutant_flag <= 1'b0;
    end else if (u_drain.g_buffer[0].g_slot[INDEX].write) begin
      mutant_flag <= 1'b1;
    end
  end

  // the flag is read only by its beat's ready bit, so the mutant can differ from the design only where the
  // two ready bits differ
  logic [7:0] beat_flags;
  logic [7:0] mutant_beat_flags;

  always_comb begin
    beat_flags = u_drain.filled[0][BEAT*8 +: 8];
    mutant_beat_flags = beat_flags;
    mutant_beat_flags[INDEX % 8] = mutant_flag;
  end

  always_comb begin
    if (started) begin
      assert ((&mutant_beat_flags) == (&beat_flags));
    end
  end

  // the two flags differ while the other banks' words of the beat are all in
  logic [7:0] other_flags;

  always_comb begin
    other_flags = beat_flags;
    other_flags[INDEX % 8] = 1'b1;
    other_flags[(INDEX + 4) % 8] = 1'b1;
    if (started) begin
      cover (mutant_flag && !beat_flags[INDEX % 8] && (&other_flags));
    end
  end

endmodule

// register file with free read data, since no word's content reaches a fill flag or a grant
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

endmodule
