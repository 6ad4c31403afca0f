module bank_xbar #(
  parameter int LANES     = 2,
  parameter int STAGES    = 2,
  parameter int LOW_POWER = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [LANES-1:0]     fp_valid,
  input  logic [LANES*8-1:0]   fp_mask,
  input  logic [LANES*256-1:0] fp_upd,
  input  logic [LANES*2-1:0]   fp_col,
  input  logic [LANES-1:0]     fp_first,
  input  logic [LANES-1:0]     fp_last,
  output logic [LANES-1:0]     fp_pop,
  input  logic [7:0]           dr_req,
  input  logic [8*7-1:0]       dr_word,
  input  logic                 dr_whole,
  output logic [7:0]           dr_grant,
  output logic [LANES-1:0]     land_last,
  output logic [7:0]           op_valid,
  output logic [7:0]           op_clear,
  output logic [8*7-1:0]       op_word,
  output logic [7:0]           op_half,
  output logic [8*16-1:0]      op_contrib,
  output logic [8*8-1:0]       op_weight
);

  localparam int WIDTH = 32;

  logic [LANES-1:0] grant;
  logic [7:0]       lane_used;
  logic [7:0]       select [LANES];

  logic [7:0]             stage_valid [STAGES];
  logic [7:0]             stage_clear [STAGES];
  logic [8*WIDTH-1:0]     stage_data  [STAGES];
  logic [LANES-1:0]       stage_last  [STAGES];
  logic [8*WIDTH-1:0]     granted_data;

  // lane grants
  if (LANES == 1) begin : g_one_lane
    logic unused_heads;

    assign unused_heads = ^{fp_col, fp_first};
    assign grant[0]     = fp_valid[0] & ~dr_whole;
  end else begin : g_two_lanes
    logic       meet;
    logic [1:0] distance;
    logic       hold_lane;
    logic       tie;

    assign meet     = fp_valid[0] & fp_valid[1] & (|(fp_mask[7:0] & fp_mask[15:8]));
    assign distance = fp_col[1:0] - fp_col[3:2];

    // steer the pair toward two bank columns apart
    always_comb begin
      case (distance)
        2'd1:    hold_lane = 1'b1;
        2'd3:    hold_lane = 1'b0;
        default: hold_lane = tie;
      endcase
    end

    logic unused_first;

    assign unused_first = fp_first[1];
    assign grant[0] = fp_valid[0] & ~dr_whole & ~(meet & ~hold_lane);
    assign grant[1] = fp_valid[1] & ~dr_whole & ~(meet & hold_lane);

    // held lane for d = 0 and 2, changed at each run start of lane 0
    always_ff @(posedge clk) begin
      if (rst) begin
        tie <= 1'b1;
      end else if (grant[0] & fp_first[0]) begin
        tie <= ~tie;
      end
    end
  end

  assign fp_pop = grant;

  // drain takes the banks that no granted lane uses
  always_comb begin
    lane_used = 8'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      select[lane] = {8{grant[lane]}} & fp_mask[lane*8 +: 8];
      lane_used    = lane_used | select[lane];
    end
  end

  assign dr_grant = dr_req & (dr_whole ? 8'hff : ~lane_used);

  // per-bank operation of the grant cycle
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      granted_data[bank*WIDTH +: WIDTH] = {dr_grant[bank] ? dr_word[bank*7 +: 7] : 7'd0, 25'd0};
      for (int lane = 0; lane < LANES; lane++) begin
        granted_data[bank*WIDTH +: WIDTH] = granted_data[bank*WIDTH +: WIDTH]
                                          | ({WIDTH{select[lane][bank]}} & fp_upd[lane*256 + bank*32 +: 32]);
      end
    end
  end

  // fixed latency to the banks, the same for every source
  // the last stage is placed at the bank pins, because the bank's read clock is early
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage] <= 8'd0;
        stage_clear[stage] <= 8'd0;
        stage_last[stage]  <= '0;
      end
    end else begin
      stage_valid[0] <= lane_used | dr_grant;
      stage_clear[0] <= dr_grant;
      stage_last[0]  <= grant & fp_last;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_clear[stage] <= stage_clear[stage-1];
        stage_last[stage]  <= stage_last[stage-1];
      end
    end
  end

  if (LOW_POWER == 0) begin : g_free_data
    logic unused_scan;

    assign unused_scan = scan_en;

    always_ff @(posedge clk) begin
      stage_data[0] <= granted_data;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_data[stage] <= stage_data[stage-1];
      end
    end
  end else begin : g_gated_data
    // each bank's data in each stage loads only with the valid that enters the stage. The flags stay on the
    // free clock, since a flag behind a gate opened by its own value would never fall. While op_valid is low a
    // bank's operation fields hold its last operation.
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      logic [7:0]         load;
      logic [8*WIDTH-1:0] data_in;

      if (stage == 0) begin : g_first
        assign load    = lane_used | dr_grant;
        assign data_in = granted_data;
      end else begin : g_next
        assign load    = stage_valid[stage-1];
        assign data_in = stage_data[stage-1];
      end

      for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        logic             data_clock;
        logic [WIDTH-1:0] data;

        clk_gate u_data_gate (
          .clk         (clk),
          .enable      (load[bank] | rst),
          .test_enable (scan_en),
          .gated_clk   (data_clock)
        );

        always_ff @(posedge data_clock) begin
          data <= data_in[bank*WIDTH +: WIDTH];
        end

        assign stage_data[stage][bank*WIDTH +: WIDTH] = data;
      end
    end
  end

  assign land_last = stage_last[STAGES-1];
  assign op_valid  = stage_valid[STAGES-1];
  assign op_clear  = stage_clear[STAGES-1];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      op_word[bank*7 +: 7]      = stage_data[STAGES-1][bank*WIDTH + 25 +: 7];
      op_half[bank]             = stage_data[STAGES-1][bank*WIDTH + 24];
      op_contrib[bank*16 +: 16] = stage_data[STAGES-1][bank*WIDTH + 8 +: 16];
      op_weight[bank*8 +: 8]    = stage_data[STAGES-1][bank*WIDTH +: 8];
    end
  end

endmodule
