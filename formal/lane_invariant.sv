// ring and credit invariant of one lane
module lane_invariant #(
  parameter int ENTRIES = 7
) (
  input  logic                  check,
  input  logic [2:0]            buffer_count,
  input  logic [2:0]            read_pointer,
  input  logic [2:0]            write_pointer,
  input  logic                  head_valid,
  input  logic [3:0]            outstanding,
  input  logic [6:1]            stage_valid,
  input  logic [64*ENTRIES-1:0] entries,
  input  logic [63:0]           next_head
);

  logic [63:0] entry_at_read;
  logic [3:0]  in_pipe;

  always_comb begin
    entry_at_read = entries[63:0];
    for (int e = 1; e < ENTRIES; e++) begin
      if (read_pointer == 3'(e)) begin
        entry_at_read = entries[64*e +: 64];
      end
    end
    in_pipe = 4'd0;
    for (int s = 1; s <= 6; s++) begin
      in_pipe = in_pipe + 4'(stage_valid[s]);
    end
  end

  // the next head is the entry that the release lane's head reads, and credits and pointers agree
  always_comb begin
    if (check) begin
      assert (buffer_count == 3'd0 || next_head == entry_at_read);
      assert (outstanding == in_pipe + 4'(buffer_count) + 4'(head_valid));
      assert (outstanding <= 4'(ENTRIES + 1));
      assert (read_pointer < 3'(ENTRIES) && write_pointer < 3'(ENTRIES));
      assert (4'(write_pointer) == (4'(read_pointer) + 4'(buffer_count)) % 4'(ENTRIES));
      assert (buffer_count == 3'd0 || head_valid);
    end
  end

endmodule

module lane_alone (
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

  logic                beat_ready;
  logic                fetch_req;
  logic [7:0]          fetch_addr;
  logic                run_issue;
  logic [19:0]         run_yhi;
  logic                fp_valid;
  logic [7:0]          fp_mask;
  logic [8*32-1:0]     fp_upd;
  logic [1:0]          fp_col;
  logic                fp_first;
  logic                fp_last;
  logic                cnt_pixel;
  logic [2:0]          cnt_drop_x;
  logic [2:0]          cnt_drop_y;

  warp_lane u_lane (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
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
    .fetch_req    (fetch_req),
    .fetch_addr   (fetch_addr),
    .fetch_data   (fetch_data),
    .win_base     (win_base),
    .win_tag      (win_tag),
    .win_open     (win_open),
    .run_issue    (run_issue),
    .run_yhi      (run_yhi),
    .fp_valid     (fp_valid),
    .fp_mask      (fp_mask),
    .fp_upd       (fp_upd),
    .fp_col       (fp_col),
    .fp_first     (fp_first),
    .fp_last      (fp_last),
    .fp_pop       (fp_pop),
    .cnt_pixel    (cnt_pixel),
    .cnt_drop_x   (cnt_drop_x),
    .cnt_drop_y   (cnt_drop_y)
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

  lane_invariant u_invariant (
    .check         (started),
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

  // a write into the ring while the head takes its only entry
  always_comb begin
    if (started) begin
      cover (u_lane.buffer_count == 3'd1 && u_lane.load_buffer && u_lane.write_buffer);
    end
  end

endmodule
