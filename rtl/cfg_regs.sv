module cfg_regs #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 acc_valid,
  input  logic                 acc_we,
  input  logic [15:0]          acc_addr,
  input  logic [31:0]          acc_wdata,
  output logic                 acc_done,
  output logic [31:0]          acc_rdata,

  output logic [LANES-1:0]     tab_req,
  output logic                 tab_we,
  output logic [7:0]           tab_addr,
  output logic [63:0]          tab_wdata,
  input  logic [LANES-1:0]     tab_ack,
  input  logic [LANES*64-1:0]  tab_rdata,

  output logic [32*8-1:0]      cfg_origin_x,
  output logic [32*16-1:0]     cfg_origin_y,
  output logic [32*32-1:0]     cfg_grid,
  output logic [32*16-1:0]     cfg_ramp,
  output logic [5:0]           line_step,
  output logic [3:0]           dist_bound,
  output logic                 warp_enable,
  output logic                 ramp_enable,
  output logic [15:0]          origin_y_min,

  input  logic                 cnt_drop_beat,
  input  logic [LANES-1:0]     cnt_pixel,
  input  logic [LANES*3-1:0]   cnt_drop_x,
  input  logic [LANES*3-1:0]   cnt_drop_y,
  input  logic [7:0]           sat_pulse,
  input  logic                 scan_active,
  input  logic                 clear_busy
);

  localparam logic [2:0] GLOBAL_SCAN = 3'd0;
  localparam logic [2:0] GLOBAL_ORIGIN_MIN = 3'd1;
  localparam logic [2:0] GLOBAL_STATUS = 3'd2;
  localparam logic [2:0] GLOBAL_DROP_BEAT = 3'd3;
  localparam logic [2:0] GLOBAL_DROP_X = 3'd4;
  localparam logic [2:0] GLOBAL_DROP_Y = 3'd5;
  localparam logic [2:0] GLOBAL_PIXELS = 3'd6;

  // address decode
  logic       hit_beamlet;
  logic       hit_global;
  logic       hit_table;
  logic       lane_index;

  assign hit_beamlet = acc_addr[15:8] == 8'h00 && acc_addr[2:0] < 3'd3;
  assign hit_global = acc_addr[15:3] == 13'h0020 && acc_addr[2:0] != 3'd7;
  assign lane_index = LANES > 1 ? acc_addr[9] : 1'b0;
  assign hit_table = acc_addr[15:10] == 6'b100000 && (LANES > 1 || !acc_addr[9]);

  // access sequence
  logic       exec;
  logic       respond;
  logic       op_we;
  logic       op_beamlet;
  logic       op_global;
  logic       op_table;
  logic       op_lane;
  logic       op_half;
  logic [4:0] op_number;
  logic [1:0] op_field;
  logic [2:0] op_index;
  logic [7:0] op_word;
  logic       table_start;
  logic       table_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      exec <= 1'b0;
      op_we <= 1'b0;
      op_beamlet <= 1'b0;
      op_global <= 1'b0;
      op_table <= 1'b0;
      op_lane <= 1'b0;
      op_half <= 1'b0;
      op_number <= '0;
      op_field <= '0;
      op_index <= '0;
      op_word <= '0;
    end else begin
      exec <= acc_valid;
      if (acc_valid) begin
        op_we <= acc_we;
        op_beamlet <= hit_beamlet;
        op_global <= hit_global;
        op_table <= hit_table;
        op_lane <= lane_index;
        op_half <= acc_addr[0];
        op_number <= acc_addr[7:3];
        op_field <= acc_addr[1:0];
        op_index <= acc_addr[2:0];
        op_word <= acc_addr[8:1];
      end
    end
  end

  // a write of half 0 only loads the staging register
  assign table_start = exec && op_table && !(op_we && !op_half);

  // write strobes
  logic write_exec;
  logic write_global [7];

  assign write_exec = exec && op_we;

  for (genvar i = 0; i < 7; i++) begin : g_global_write
    assign write_global[i] = write_exec && op_global && op_index == 3'(i);
  end

  // beamlet registers
  localparam int BEAMLETS = 16 * LANES;

  logic [23:0] origin [32];
  logic [24:0] grid [32];
  logic [15:0] ramp [32];

  for (genvar b = 0; b < BEAMLETS; b++) begin : g_beamlet
    logic        write_beamlet;
    logic        origin_clk;
    logic        grid_clk;
    logic        ramp_clk;
    logic [23:0] origin_q;
    logic [24:0] grid_q;
    logic [15:0] ramp_q;

    assign write_beamlet = write_exec && op_beamlet && op_number == 5'(b);

    clk_gate u_gate_origin (
      .clk         (clk),
      .enable      (rst || (write_beamlet && op_field == 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (origin_clk)
    );

    clk_gate u_gate_grid (
      .clk         (clk),
      .enable      (rst || (write_beamlet && op_field == 2'd1)),
      .test_enable (scan_en),
      .gated_clk   (grid_clk)
    );

    clk_gate u_gate_ramp (
      .clk         (clk),
      .enable      (rst || (write_beamlet && op_field == 2'd2)),
      .test_enable (scan_en),
      .gated_clk   (ramp_clk)
    );

    always_ff @(posedge origin_clk) begin
      if (rst) begin
        origin_q <= '0;
      end else begin
        origin_q <= {acc_wdata[31:16], acc_wdata[7:0]};
      end
    end

    always_ff @(posedge grid_clk) begin
      if (rst) begin
        grid_q <= '0;
      end else begin
        grid_q <= {acc_wdata[31:16], acc_wdata[10:8], acc_wdata[6:4], acc_wdata[2:0]};
      end
    end

    always_ff @(posedge ramp_clk) begin
      if (rst) begin
        ramp_q <= '0;
      end else begin
        ramp_q <= acc_wdata[15:0];
      end
    end

    assign origin[b] = origin_q;
    assign grid[b] = grid_q;
    assign ramp[b] = ramp_q;
    assign cfg_origin_x[b*8 +: 8] = origin[b][7:0];
    assign cfg_origin_y[b*16 +: 16] = origin[b][23:8];
    assign cfg_grid[b*32 +: 32] = {grid[b][24:9], 5'd0, grid[b][8:6], 1'b0, grid[b][5:3], 1'b0, grid[b][2:0]};
    assign cfg_ramp[b*16 +: 16] = ramp[b];
  end

  // Beamlets BEAMLETS to 31 have no registers and read 0. Their entries stay in the arrays, so that the
  // full five-bit beamlet number selects them and never aliases onto beamlet b - 16.
  for (genvar b = BEAMLETS; b < 32; b++) begin : g_unserved
    assign origin[b] = '0;
    assign grid[b] = '0;
    assign ramp[b] = '0;
    assign cfg_origin_x[b*8 +: 8] = '0;
    assign cfg_origin_y[b*16 +: 16] = '0;
    assign cfg_grid[b*32 +: 32] = '0;
    assign cfg_ramp[b*16 +: 16] = '0;
  end

  // global registers
  logic        scan_clk;
  logic        origin_min_clk;
  logic [17:0] scan_reg;

  clk_gate u_gate_scan (
    .clk         (clk),
    .enable      (rst || write_global[GLOBAL_SCAN]),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  clk_gate u_gate_origin_min (
    .clk         (clk),
    .enable      (rst || write_global[GLOBAL_ORIGIN_MIN]),
    .test_enable (scan_en),
    .gated_clk   (origin_min_clk)
  );

  always_ff @(posedge scan_clk) begin
    if (rst) begin
      scan_reg <= '0;
    end else begin
      scan_reg <= {acc_wdata[17:16], 4'd0, acc_wdata[11:8], 2'd0, acc_wdata[5:0]};
    end
  end

  always_ff @(posedge origin_min_clk) begin
    if (rst) begin
      origin_y_min <= '0;
    end else begin
      origin_y_min <= acc_wdata[15:0];
    end
  end

  assign line_step = scan_reg[5:0];
  assign dist_bound = scan_reg[11:8];
  assign warp_enable = scan_reg[16];
  assign ramp_enable = scan_reg[17];

  // status
  logic [7:0] sat_seen;
  logic       saturated;
  logic       dropped;
  logic       scan_active_seen;
  logic       clear_busy_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      sat_seen <= '0;
      saturated <= 1'b0;
      scan_active_seen <= 1'b0;
      clear_busy_seen <= 1'b0;
    end else begin
      sat_seen <= sat_pulse;
      scan_active_seen <= scan_active;
      clear_busy_seen <= clear_busy;
      if (|sat_seen) begin
        saturated <= 1'b1;
      end else if (write_global[GLOBAL_STATUS] && acc_wdata[0]) begin
        saturated <= 1'b0;
      end
    end
  end

  // counters
  logic        drop_beat_step;
  logic [3:0]  drop_x_step;
  logic [3:0]  drop_y_step;
  logic [1:0]  pixel_step;
  logic [3:0]  drop_x_sum;
  logic [3:0]  drop_y_sum;
  logic [1:0]  pixel_sum;
  logic [15:0] drop_beat_count;
  logic [15:0] drop_x_count;
  logic [15:0] drop_y_count;
  logic [31:0] pixel_count;
  logic [16:0] drop_beat_next;
  logic [16:0] drop_x_next;
  logic [16:0] drop_y_next;

  always_comb begin
    drop_x_sum = '0;
    drop_y_sum = '0;
    pixel_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      drop_x_sum = drop_x_sum + 4'(cnt_drop_x[l*3 +: 3]);
      drop_y_sum = drop_y_sum + 4'(cnt_drop_y[l*3 +: 3]);
      pixel_sum = pixel_sum + 2'(cnt_pixel[l]);
    end
  end

  assign drop_beat_next = {1'b0, drop_beat_count} + 17'(drop_beat_step);
  assign drop_x_next = {1'b0, drop_x_count} + 17'(drop_x_step);
  assign drop_y_next = {1'b0, drop_y_count} + 17'(drop_y_step);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_beat_step <= 1'b0;
      drop_x_step <= '0;
      drop_y_step <= '0;
      pixel_step <= '0;
    end else begin
      drop_beat_step <= cnt_drop_beat;
      drop_x_step <= drop_x_sum;
      drop_y_step <= drop_y_sum;
      pixel_step <= pixel_sum;
    end
  end

  // STATUS.dropped (release 1.2): sticky summary of the three drop counters. It is set in the cycle in
  // which a counter takes the step of a drop, whether or not the counter is saturated or cleared in that
  // cycle, and a drop in the cycle of the clearing write wins, as it does for saturated.
  logic drop_seen;

  assign drop_seen = drop_beat_step || drop_x_step != 4'd0 || drop_y_step != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= 1'b0;
    end else if (drop_seen) begin
      dropped <= 1'b1;
    end else if (write_global[GLOBAL_STATUS] && acc_wdata[3]) begin
      dropped <= 1'b0;
    end
  end

  // a write clears a counter and drops the step of that cycle
  always_ff @(posedge clk) begin
    if (rst || write_global[GLOBAL_DROP_BEAT]) begin
      drop_beat_count <= '0;
    end else if (!drop_beat_next[16]) begin
      drop_beat_count <= drop_beat_next[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || write_global[GLOBAL_DROP_X]) begin
      drop_x_count <= '0;
    end else if (drop_x_next[16]) begin
      drop_x_count <= '1;
    end else begin
      drop_x_count <= drop_x_next[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || write_global[GLOBAL_DROP_Y]) begin
      drop_y_count <= '0;
    end else if (drop_y_next[16]) begin
      drop_y_count <= '1;
    end else begin
      drop_y_count <= drop_y_next[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || write_global[GLOBAL_PIXELS]) begin
      pixel_count <= '0;
    end else begin
      pixel_count <= pixel_count + 32'(pixel_step);
    end
  end

  // half-0 staging, one register a lane
  // no reset, since a half-1 write held across rst_core_n is performed again after the release
  logic [31:0] staging [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_staging
    logic        staging_clk;
    logic [31:0] staging_q;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (write_exec && op_table && !op_half && op_lane == 1'(l)),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging_q <= acc_wdata;
    end

    assign staging[l] = staging_q;
  end

  // table access, held until the table acknowledges it
  logic [63:0] table_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      tab_req <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (tab_ack[l]) begin
          tab_req[l] <= 1'b0;
        end else if (table_start && op_lane == 1'(l)) begin
          tab_req[l] <= 1'b1;
        end
      end
    end
  end

  assign table_done = |(tab_req & tab_ack);
  assign table_word = tab_rdata[(LANES > 1 ? 32'(op_lane) : 32'd0) * 64 +: 64];
  assign tab_we = op_we;
  assign tab_addr = op_word;
  assign tab_wdata = {acc_wdata, staging[LANES > 1 ? 32'(op_lane) : 32'd0]};

  // read data
  logic [31:0] beamlet_read;
  logic [31:0] global_read;
  logic [31:0] beamlet_value;
  logic [31:0] global_value;

  always_comb begin
    case (op_field)
      2'd0: beamlet_value = {origin[op_number][23:8], 8'd0, origin[op_number][7:0]};
      2'd1: beamlet_value = cfg_grid[32'(op_number)*32 +: 32];
      2'd2: beamlet_value = {16'd0, ramp[op_number]};
      default: beamlet_value = '0;
    endcase
  end

  always_comb begin
    case (op_index)
      GLOBAL_SCAN: global_value = {14'd0, scan_reg};
      GLOBAL_ORIGIN_MIN: global_value = {16'd0, origin_y_min};
      GLOBAL_STATUS: global_value = {28'd0, dropped, clear_busy_seen, scan_active_seen, saturated};
      GLOBAL_DROP_BEAT: global_value = {16'd0, drop_beat_count};
      GLOBAL_DROP_X: global_value = {16'd0, drop_x_count};
      GLOBAL_DROP_Y: global_value = {16'd0, drop_y_count};
      GLOBAL_PIXELS: global_value = pixel_count;
      default: global_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      respond <= 1'b0;
      beamlet_read <= '0;
      global_read <= '0;
      acc_done <= 1'b0;
      acc_rdata <= '0;
    end else begin
      respond <= exec && !table_start;
      if (exec) begin
        beamlet_read <= op_beamlet ? beamlet_value : 32'd0;
        global_read <= op_global ? global_value : 32'd0;
      end
      acc_done <= respond || table_done;
      if (table_done) begin
        acc_rdata <= op_half ? table_word[63:32] : table_word[31:0];
      end else if (respond) begin
        acc_rdata <= beamlet_read | global_read;
      end
    end
  end

endmodule
