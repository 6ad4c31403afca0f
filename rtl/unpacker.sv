module unpacker #(
  parameter int LANES     = 2,
  parameter int LOW_POWER = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  // may be left open where no scan runs
  input  logic                  scan_en = 1'b0,

  input  logic                  fifo_valid,
  output logic                  fifo_pop,
  input  logic [153:0]          fifo_beat,
  input  logic                  det_reset_event,

  output logic [LANES-1:0]      beat_valid,
  input  logic [LANES-1:0]      beat_ready,
  output logic [LANES*128-1:0]  beat_pixels,
  output logic [LANES*5-1:0]    beat_beamlet,
  output logic [LANES*8-1:0]    beat_u0,
  output logic [LANES*12-1:0]   beat_v,
  output logic [LANES-1:0]      beat_tag,

  output logic                  trk_push,
  output logic                  trk_lane,
  output logic [11:0]           trk_line,
  output logic                  trk_tag,
  output logic                  trk_end,

  output logic                  cnt_drop_beat
);

  localparam int WIDTH = 154;

  // beat fields
  logic         beat_last;
  logic [11:0]  beat_line;
  logic [7:0]   beat_start;
  logic [4:0]   beat_number;
  logic [127:0] beat_data;

  assign beat_last = fifo_beat[153];
  assign beat_line = fifo_beat[152:141];
  assign beat_start = fifo_beat[140:133];
  assign beat_number = fifo_beat[132:128];
  assign beat_data = fifo_beat[127:0];

  // steering
  logic             drop;
  logic             lane;
  logic [LANES-1:0] room;
  logic [LANES-1:0] push;
  logic             steered;
  logic             scan_end;
  logic             tag;
  logic             scan_has_beats;

  assign drop = {1'b0, beat_number} >= 6'(16 * LANES);
  assign lane = LANES > 1 ? beat_number[0] : 1'b0;
  assign fifo_pop = fifo_valid && (drop || room[lane]);
  assign steered = fifo_pop && !drop;

  // A scan of dropped beats alone gives the drain nothing to place, so its end is not reported. Each scan
  // that the drain counts then holds a run that waits for its window, at most three a lane, which keeps the
  // drain's eight scan numbers from wrapping onto the open scan.
  assign scan_end = (fifo_pop && beat_last && (scan_has_beats || !drop))
                    || (det_reset_event && (scan_has_beats || steered));

  // beat queues, two beats a lane
  logic [WIDTH-1:0] incoming;

  assign incoming = {tag, beat_line, beat_start, beat_number, beat_data};

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    logic             head_valid;
    logic             tail_valid;
    logic [WIDTH-1:0] head;
    logic [WIDTH-1:0] tail;
    logic             take;
    logic             head_clock;
    logic             tail_clock;

    assign room[l] = !tail_valid;
    assign push[l] = steered && lane == 1'(l);
    assign take = head_valid && beat_ready[l];

    // queue data clocks, gated by the loads below
    if (LOW_POWER != 0) begin : g_data_gates
      clk_gate u_head_gate (
        .clk         (clk),
        .enable      (rst || (take && tail_valid) || (push[l] && (take || !head_valid))),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
      );

      clk_gate u_tail_gate (
        .clk         (clk),
        .enable      (rst || (push[l] && head_valid && !(take && !tail_valid))),
        .test_enable (scan_en),
        .gated_clk   (tail_clock)
      );
    end else begin : g_data_clock
      logic unused_scan;

      assign unused_scan = scan_en;
      assign head_clock = clk;
      assign tail_clock = clk;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid <= 1'b0;
        tail_valid <= 1'b0;
      end else if (take) begin
        head_valid <= tail_valid || push[l];
        tail_valid <= tail_valid && push[l];
      end else if (push[l]) begin
        head_valid <= 1'b1;
        tail_valid <= head_valid;
      end
    end

    always_ff @(posedge head_clock) begin
      if (rst) begin
        head <= '0;
      end else if (take && tail_valid) begin
        head <= tail;
      end else if (push[l] && (take || !head_valid)) begin
        head <= incoming;
      end
    end

    always_ff @(posedge tail_clock) begin
      if (rst) begin
        tail <= '0;
      end else if (push[l] && head_valid && !(take && !tail_valid)) begin
        tail <= incoming;
      end
    end

    assign beat_valid[l] = head_valid;
    assign beat_tag[l] = head[153];
    assign beat_v[l*12 +: 12] = head[152:141];
    assign beat_u0[l*8 +: 8] = head[140:133];
    assign beat_beamlet[l*5 +: 5] = head[132:128];
    assign beat_pixels[l*128 +: 128] = head[127:0];
  end

  // scan tag
  always_ff @(posedge clk) begin
    if (rst) begin
      tag <= 1'b0;
      scan_has_beats <= 1'b0;
    end else if (scan_end) begin
      tag <= !tag;
      scan_has_beats <= 1'b0;
    end else if (steered) begin
      scan_has_beats <= 1'b1;
    end
  end

  // retire tracking events and drop count
  always_ff @(posedge clk) begin
    if (rst) begin
      trk_push <= 1'b0;
      trk_lane <= 1'b0;
      trk_line <= '0;
      trk_tag <= 1'b0;
      trk_end <= 1'b0;
      cnt_drop_beat <= 1'b0;
    end else begin
      trk_push <= steered;
      trk_lane <= lane;
      trk_line <= beat_line;
      trk_tag <= tag;
      trk_end <= scan_end;
      cnt_drop_beat <= fifo_pop && drop;
    end
  end

endmodule
