module lane_miter (
  input  logic              clk,
  input  logic              rst,
  input  logic              beat_valid,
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
  input  logic [63:0]       fetch_data,
  input  logic [19:0]       win_base,
  input  logic              win_tag,
  input  logic              win_open,
  input  logic              fp_pop
);

  logic                release_beat_ready;
  logic                release_fetch_req;
  logic [7:0]          release_fetch_addr;
  logic                release_run_issue;
  logic [19:0]         release_run_yhi;
  logic                release_fp_valid;
  logic [7:0]          release_fp_mask;
  logic [8*32-1:0]     release_fp_upd;
  logic [1:0]          release_fp_col;
  logic                release_fp_first;
  logic                release_fp_last;
  logic                release_cnt_pixel;
  logic [2:0]          release_cnt_drop_x;
  logic [2:0]          release_cnt_drop_y;
  logic                lane_beat_ready;
  logic                lane_fetch_req;
  logic [7:0]          lane_fetch_addr;
  logic                lane_run_issue;
  logic [19:0]         lane_run_yhi;
  logic                lane_fp_valid;
  logic [7:0]          lane_fp_mask;
  logic [8*32-1:0]     lane_fp_upd;
  logic [1:0]          lane_fp_col;
  logic                lane_fp_first;
  logic                lane_fp_last;
  logic                lane_cnt_pixel;
  logic [2:0]          lane_cnt_drop_x;
  logic [2:0]          lane_cnt_drop_y;

  // functional mode: scan_en low, so every clock gate follows its enable
  warp_lane_release u_release (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .beat_valid   (beat_valid),
    .beat_ready   (release_beat_ready),
    .beat_pixels  (beat_pixels),
    .beat_beamlet (beat_beamlet),
    .beat_u0      (beat_u0),
    .beat_v       (beat_v),
    .beat_tag     (beat_tag),
    .cfg_origin_x (cfg_origin_x),
    .cfg_origin_y (cfg_origin_y),
    .cfg_grid     (cfg_grid),
    .cfg_ramp     (cfg_ramp),
    .line_step    (line_step),
    .dist_bound   (dist_bound),
    .warp_enable  (warp_enable),
    .ramp_enable  (ramp_enable),
    .fetch_req    (release_fetch_req),
    .fetch_addr   (release_fetch_addr),
    .fetch_data   (fetch_data),
    .win_base     (win_base),
    .win_tag      (win_tag),
    .win_open     (win_open),
    .run_issue    (release_run_issue),
    .run_yhi      (release_run_yhi),
    .fp_valid     (release_fp_valid),
    .fp_mask      (release_fp_mask),
    .fp_upd       (release_fp_upd),
    .fp_col       (release_fp_col),
    .fp_first     (release_fp_first),
    .fp_last      (release_fp_last),
    .fp_pop       (fp_pop),
    .cnt_pixel    (release_cnt_pixel),
    .cnt_drop_x   (release_cnt_drop_x),
    .cnt_drop_y   (release_cnt_drop_y)
  );

  warp_lane u_lane (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .beat_valid   (beat_valid),
    .beat_ready   (lane_beat_ready),
    .beat_pixels  (beat_pixels),
    .beat_beamlet (beat_beamlet),
    .beat_u0      (beat_u0),
    .beat_v       (beat_v),
    .beat_tag     (beat_tag),
    .cfg_origin_x (cfg_origin_x),
    .cfg_origin_y (cfg_origin_y),
    .cfg_grid     (cfg_grid),
    .cfg_ramp     (cfg_ramp),
    .line_step    (line_step),
    .dist_bound   (dist_bound),
    .warp_enable  (warp_enable),
    .ramp_enable  (ramp_enable),
    .fetch_req    (lane_fetch_req),
    .fetch_addr   (lane_fetch_addr),
    .fetch_data   (fetch_data),
    .win_base     (win_base),
    .win_tag      (win_tag),
    .win_open     (win_open),
    .run_issue    (lane_run_issue),
    .run_yhi      (lane_run_yhi),
    .fp_valid     (lane_fp_valid),
    .fp_mask      (lane_fp_mask),
    .fp_upd       (lane_fp_upd),
    .fp_col       (lane_fp_col),
    .fp_first     (lane_fp_first),
    .fp_last      (lane_fp_last),
    .fp_pop       (fp_pop),
    .cnt_pixel    (lane_cnt_pixel),
    .cnt_drop_x   (lane_cnt_drop_x),
    .cnt_drop_y   (lane_cnt_drop_y)
  );

  // every output in every cycle
  always_comb begin
    assert (lane_beat_ready == release_beat_ready);
    assert (lane_fetch_req == release_fetch_req);
    assert (lane_fetch_addr == release_fetch_addr);
    assert (lane_run_issue == release_run_issue);
    assert (lane_run_yhi == release_run_yhi);
    assert (lane_fp_valid == release_fp_valid);
    assert (lane_fp_mask == release_fp_mask);
    assert (lane_fp_upd == release_fp_upd);
    assert (lane_fp_col == release_fp_col);
    assert (lane_fp_first == release_fp_first);
    assert (lane_fp_last == release_fp_last);
    assert (lane_cnt_pixel == release_cnt_pixel);
    assert (lane_cnt_drop_x == release_cnt_drop_x);
    assert (lane_cnt_drop_y == release_cnt_drop_y);
  end

  // the next head has no register of the release lane to match, so signal correspondence needs the ring's
  // invariant asserted as well
  lane_invariant u_invariant (
    .check         (1'b1),
    .buffer_count  (u_lane.buffer_count),
    .read_pointer  (u_lane.read_pointer),
    .write_pointer (u_lane.write_pointer),
    .head_valid    (u_lane.head_valid),
    .outstanding   (u_lane.outstanding),
    .stage_valid   (u_lane.stage_valid),
    .entries       ({u_lane.g_entry[6].stored, u_lane.g_entry[5].stored, u_lane.g_entry[4].stored,
                     u_lane.g_entry[3].stored, u_lane.g_entry[2].stored, u_lane.g_entry[1].stored,
                     u_lane.g_entry[0].stored}),
    .next_head     (u_lane.next_head)
  );

endmodule
