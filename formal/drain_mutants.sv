module drain_gate_wait #(
  parameter int BIT = 0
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
  input  logic [7:0]   dr_grant,
  input  logic [1:0]   land_last,
  input  logic [7:0]   clr_valid,
  input  logic [55:0]  clr_word,
  input  logic [511:0] clr_data,
  input  logic         fs_ready
);

  logic [19:0]  win_base;
  logic         win_tag;
  logic [1:0]   win_open;
  logic         scan_active;
  logic [7:0]   dr_req;
  logic [55:0]  dr_word;
  logic         dr_whole;
  logic         fs_valid;
  logic [127:0] fs_data;
  logic [15:0]  fs_row;
  logic [1:0]   fs_column;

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

  // the mutant's whole-cycle request, with one bit of each idle count inverted at the compare
  logic mutant_gate_wait;

  always_comb begin
    mutant_gate_wait = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      mutant_gate_wait = mutant_gate_wait | (u_drain.next_current[lane] &
                         ((u_drain.idle_count[lane] ^ 5'(1 << BIT)) >= 5'(u_drain.GATE_IDLE)));
    end
  end

  always_comb begin
    assert (mutant_gate_wait == u_drain.gate_wait);
  end

endmodule

module drain_pick (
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

  // bank 0 fills slots 0 and 4 of each buffer, the first word of either row of beat 0
  drain_context #(.BANK(0)) u_context (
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

  // the mutant picks beat 0 of an idle buffer as well, so it differs from the design only where an idle
  // buffer holds a whole beat 0 that it has not sent
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_check
    always_comb begin
      if (started) begin
        assert (u_drain.buffer_busy[buffer] || !(&u_drain.filled[buffer][7:0]) || u_drain.sent[buffer][0]);
      end
    end
  end

endmodule
