module bia_slice #(
  parameter int LANES     = 2,
  parameter int LOW_POWER = 0
) (
  input  logic         clk_core,
  input  logic         clk_det,
  input  logic         clk_ring,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_det_n,
  input  logic         rst_ring_n,

  input  logic         det_valid,
  output logic         det_ready,
  input  logic [127:0] det_data,
  input  logic [4:0]   det_beamlet,
  input  logic [7:0]   det_start_x,
  input  logic [11:0]  det_start_y,
  input  logic         det_last,

  output logic         fs_valid,
  input  logic         fs_ready,
  output logic [127:0] fs_data,
  output logic [15:0]  fs_row,
  output logic [1:0]   fs_column,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched in the layout
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // clock roots
  logic core_clock;
  logic det_clock;
  logic ring_clock;

  clk_mux u_clkmux_core (
    .clk_func (clk_core),
    .clk_scan (clk_scan),
    .select   (scan_mode),
    .clk_out  (core_clock)
  );

  clk_mux u_clkmux_det (
    .clk_func (clk_det),
    .clk_scan (clk_scan),
    .select   (scan_mode),
    .clk_out  (det_clock)
  );

  clk_mux u_clkmux_ring (
    .clk_func (clk_ring),
    .clk_scan (clk_scan),
    .select   (scan_mode),
    .clk_out  (ring_clock)
  );

  // resets
  logic rst_core;
  logic rst_det;
  logic rst_ring;

  reset_sync u_rst_core (
    .clk   (core_clock),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  reset_sync u_rst_det (
    .clk   (det_clock),
    .rst_n (rst_det_n),
    .rst   (rst_det)
  );

  reset_sync u_rst_ring (
    .clk   (ring_clock),
    .rst_n (rst_ring_n),
    .rst   (rst_ring)
  );

  // interconnect
  logic                fifo_valid;
  logic                fifo_pop;
  logic [153:0]        fifo_beat;
  logic                det_reset_event;
  logic [7:0]          sweep_busy;
  logic                clear_busy;

  logic [LANES-1:0]    beat_valid;
  logic [LANES-1:0]    beat_ready;
  logic [LANES*128-1:0] beat_pixels;
  logic [LANES*5-1:0]  beat_beamlet;
  logic [LANES*8-1:0]  beat_u0;
  logic [LANES*12-1:0] beat_v;
  logic [LANES-1:0]    beat_tag;

  logic                trk_push;
  logic                trk_lane;
  logic [11:0]         trk_line;
  logic                trk_tag;
  logic                trk_end;
  logic                cnt_drop_beat;

  logic [32*8-1:0]     cfg_origin_x;
  logic [32*16-1:0]    cfg_origin_y;
  logic [32*32-1:0]    cfg_grid;
  logic [32*16-1:0]    cfg_ramp;
  logic [5:0]          line_step;
  logic [3:0]          dist_bound;
  logic                warp_enable;
  logic                ramp_enable;
  logic [15:0]         origin_y_min;

  logic                acc_valid;
  logic                acc_we;
  logic [15:0]         acc_addr;
  logic [31:0]         acc_wdata;
  logic                acc_done;
  logic [31:0]         acc_rdata;

  logic [LANES-1:0]    tab_req;
  logic                tab_we;
  logic [7:0]          tab_addr;
  logic [63:0]         tab_wdata;
  logic [LANES-1:0]    tab_ack;
  logic [LANES*64-1:0] tab_rdata;

  logic [19:0]         win_base;
  logic                win_tag;
  logic [LANES-1:0]    win_open;
  logic                scan_active;
  logic [LANES-1:0]    run_issue;
  logic [LANES*20-1:0] run_yhi;

  logic [LANES-1:0]    fp_valid;
  logic [LANES*8-1:0]  fp_mask;
  logic [LANES*256-1:0] fp_upd;
  logic [LANES*2-1:0]  fp_col;
  logic [LANES-1:0]    fp_first;
  logic [LANES-1:0]    fp_last;
  logic [LANES-1:0]    fp_pop;
  logic [LANES-1:0]    land_last;

  logic [LANES-1:0]    cnt_pixel;
  logic [LANES*3-1:0]  cnt_drop_x;
  logic [LANES*3-1:0]  cnt_drop_y;

  logic [7:0]          dr_req;
  logic [8*7-1:0]      dr_word;
  logic                dr_whole;
  logic [7:0]          dr_grant;

  logic [7:0]          op_valid;
  logic [7:0]          op_clear;
  logic [8*7-1:0]      op_word;
  logic [7:0]          op_half;
  logic [8*16-1:0]     op_contrib;
  logic [8*8-1:0]      op_weight;

  logic [7:0]          clr_valid;
  logic [8*7-1:0]      clr_word;
  logic [8*66-1:0]     clr_data;
  logic [7:0]          sat_pulse;

  assign clear_busy = |sweep_busy;

  // detector input
  det_fifo u_fifo (
    .clk_det         (det_clock),
    .rst_det         (rst_det),
    .clk_core        (core_clock),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .det_valid       (det_valid),
    .det_ready       (det_ready),
    .det_data        (det_data),
    .det_beamlet     (det_beamlet),
    .det_start_x     (det_start_x),
    .det_start_y     (det_start_y),
    .det_last        (det_last),
    .core_hold       (clear_busy),
    .fifo_valid      (fifo_valid),
    .fifo_pop        (fifo_pop),
    .fifo_beat       (fifo_beat),
    .det_reset_event (det_reset_event)
  );

  unpacker #(.LANES(LANES), .LOW_POWER(LOW_POWER)) u_unpacker (
    .clk             (core_clock),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .fifo_valid      (fifo_valid),
    .fifo_pop        (fifo_pop),
    .fifo_beat       (fifo_beat),
    .det_reset_event (det_reset_event),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_pixels     (beat_pixels),
    .beat_beamlet    (beat_beamlet),
    .beat_u0         (beat_u0),
    .beat_v          (beat_v),
    .beat_tag        (beat_tag),
    .trk_push        (trk_push),
    .trk_lane        (trk_lane),
    .trk_line        (trk_line),
    .trk_tag         (trk_tag),
    .trk_end         (trk_end),
    .cnt_drop_beat   (cnt_drop_beat)
  );

  // lanes and their tables
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        fetch_req;
    logic [7:0]  fetch_addr;
    logic [63:0] fetch_data;

    dist_table u_table (
      .clk        (core_clock),
      .rst        (rst_core),
      .fetch_req  (fetch_req),
      .fetch_addr (fetch_addr),
      .fetch_data (fetch_data),
      .tab_req    (tab_req[l]),
      .tab_we     (tab_we),
      .tab_addr   (tab_addr),
      .tab_wdata  (tab_wdata),
      .tab_ack    (tab_ack[l]),
      .tab_rdata  (tab_rdata[l*64 +: 64])
    );

    warp_lane u_lane (
      .clk          (core_clock),
      .rst          (rst_core),
      .scan_en      (scan_en),
      .beat_valid   (beat_valid[l]),
      .beat_ready   (beat_ready[l]),
      .beat_pixels  (beat_pixels[l*128 +: 128]),
      .beat_beamlet (beat_beamlet[l*5 +: 5]),
      .beat_u0      (beat_u0[l*8 +: 8]),
      .beat_v       (beat_v[l*12 +: 12]),
      .beat_tag     (beat_tag[l]),
      .cfg_origin_x (cfg_origin_x),
      .cfg_origin_y (cfg_origin_y),
      .cfg_grid     (cfg_grid),
      .cfg_ramp     (cfg_ramp),
      .line_step    (line_step),
      .dist_bound   (dist_bound),
      .warp_enable  (warp_enable),
      .ramp_enable  (ramp_enable),
      .fetch_req    (fetch_req),
      .fetch_addr   (fetch_addr),
      .fetch_data   (fetch_data),
      .win_base     (win_base),
      .win_tag      (win_tag),
      .win_open     (win_open[l]),
      .run_issue    (run_issue[l]),
      .run_yhi      (run_yhi[l*20 +: 20]),
      .fp_valid     (fp_valid[l]),
      .fp_mask      (fp_mask[l*8 +: 8]),
      .fp_upd       (fp_upd[l*256 +: 256]),
      .fp_col       (fp_col[l*2 +: 2]),
      .fp_first     (fp_first[l]),
      .fp_last      (fp_last[l]),
      .fp_pop       (fp_pop[l]),
      .cnt_pixel    (cnt_pixel[l]),
      .cnt_drop_x   (cnt_drop_x[l*3 +: 3]),
      .cnt_drop_y   (cnt_drop_y[l*3 +: 3])
    );
  end

  // crossbar and banks
  bank_xbar #(.LANES(LANES), .LOW_POWER(LOW_POWER)) u_xbar (
    .clk        (core_clock),
    .rst        (rst_core),
    .scan_en    (scan_en),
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

  for (genvar k = 0; k < 8; k++) begin : g_bank
    tile_bank #(.LOW_POWER(LOW_POWER)) u_bank (
      .clk        (core_clock),
      .rst        (rst_core),
      .scan_en    (scan_en),
      .op_valid   (op_valid[k]),
      .op_clear   (op_clear[k]),
      .op_word    (op_word[k*7 +: 7]),
      .op_half    (op_half[k]),
      .op_contrib (op_contrib[k*16 +: 16]),
      .op_weight  (op_weight[k*8 +: 8]),
      .clr_valid  (clr_valid[k]),
      .clr_word   (clr_word[k*7 +: 7]),
      .clr_data   (clr_data[k*66 +: 66]),
      .sat_pulse  (sat_pulse[k]),
      .sweep_busy (sweep_busy[k])
    );
  end

  // output
  drain #(.LANES(LANES)) u_drain (
    .clk          (core_clock),
    .rst          (rst_core),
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

  // register ring and configuration
  ring_node u_ring (
    .clk_ring       (ring_clock),
    .rst_ring       (rst_ring),
    .clk_core       (core_clock),
    .rst_core       (rst_core),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .acc_valid      (acc_valid),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata)
  );

  cfg_regs #(.LANES(LANES)) u_cfg (
    .clk           (core_clock),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .acc_valid     (acc_valid),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .tab_req       (tab_req),
    .tab_we        (tab_we),
    .tab_addr      (tab_addr),
    .tab_wdata     (tab_wdata),
    .tab_ack       (tab_ack),
    .tab_rdata     (tab_rdata),
    .cfg_origin_x  (cfg_origin_x),
    .cfg_origin_y  (cfg_origin_y),
    .cfg_grid      (cfg_grid),
    .cfg_ramp      (cfg_ramp),
    .line_step     (line_step),
    .dist_bound    (dist_bound),
    .warp_enable   (warp_enable),
    .ramp_enable   (ramp_enable),
    .origin_y_min  (origin_y_min),
    .cnt_drop_beat (cnt_drop_beat),
    .cnt_pixel     (cnt_pixel),
    .cnt_drop_x    (cnt_drop_x),
    .cnt_drop_y    (cnt_drop_y),
    .sat_pulse     (sat_pulse),
    .scan_active   (scan_active),
    .clear_busy    (clear_busy)
  );

endmodule
