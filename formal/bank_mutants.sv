module bank_pair #(
  parameter int MUTATION   = 2,
  parameter int CLEAR_BITS = 66
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic        op_clear,
  input  logic [6:0]  op_word,
  input  logic        op_half,
  input  logic [15:0] op_contrib,
  input  logic [7:0]  op_weight,
  input  logic [63:0] read_data,
  output logic        design_valid,
  output logic [6:0]  design_word,
  output logic [CLEAR_BITS-1:0] design_data,
  output logic        design_sat,
  output logic        design_sweep,
  output logic        mutant_valid,
  output logic [6:0]  mutant_word,
  output logic [CLEAR_BITS-1:0] mutant_data,
  output logic        mutant_sat,
  output logic        mutant_sweep,
  output logic        ports_equal,
  output logic        all_equal,
  output logic        rest_equal
);

  tile_bank u_design (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .op_valid   (op_valid),
    .op_clear   (op_clear),
    .op_word    (op_word),
    .op_half    (op_half),
    .op_contrib (op_contrib),
    .op_weight  (op_weight),
    .clr_valid  (design_valid),
    .clr_word   (design_word),
    .clr_data   (design_data),
    .sat_pulse  (design_sat),
    .sweep_busy (design_sweep)
  );

  tile_bank_mutant #(.MUTATION(MUTATION)) u_mutant (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .op_valid   (op_valid),
    .op_clear   (op_clear),
    .op_word    (op_word),
    .op_half    (op_half),
    .op_contrib (op_contrib),
    .op_weight  (op_weight),
    .clr_valid  (mutant_valid),
    .clr_word   (mutant_word),
    .clr_data   (mutant_data),
    .sat_pulse  (mutant_sat),
    .sweep_busy (mutant_sweep)
  );

  // both register files return read_data. That stands for two files of equal contents at power-up, which
  // stay equal while every enabled port carries the same access in both copies.
  always_comb begin
    ports_equal = u_mutant.u_ram.read_enable == u_design.u_ram.read_enable
               && u_mutant.u_ram.write_enable == u_design.u_ram.write_enable;
    if (u_design.u_ram.read_enable && u_mutant.u_ram.read_address != u_design.u_ram.read_address) begin
      ports_equal = 1'b0;
    end
    if (u_design.u_ram.write_enable && (u_mutant.u_ram.write_address != u_design.u_ram.write_address
        || u_mutant.u_ram.write_data != u_design.u_ram.write_data
        || u_mutant.u_ram.write_mask != u_design.u_ram.write_mask)) begin
      ports_equal = 1'b0;
    end
  end

  bank_registers u_registers (
    .all_equal  (all_equal),
    .rest_equal (rest_equal)
  );

endmodule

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

  assign rdata_out = bank_pair.read_data;

endmodule

// the tile bank alone, its inputs free after a reset in the first cycle. CHECK_STATE 0 leaves the ports out of
// the check, so that a variant is seen to change an output.
module bank_gate #(
  parameter int MUTATION    = 2,
  parameter int CLEAR_BITS  = 66,
  parameter bit CHECK_STATE = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic        op_clear,
  input  logic [6:0]  op_word,
  input  logic        op_half,
  input  logic [15:0] op_contrib,
  input  logic [7:0]  op_weight,
  input  logic [63:0] read_data
);

  logic        design_valid;
  logic [6:0]  design_word;
  logic [CLEAR_BITS-1:0] design_data;
  logic        design_sat;
  logic        design_sweep;
  logic        mutant_valid;
  logic [6:0]  mutant_word;
  logic [CLEAR_BITS-1:0] mutant_data;
  logic        mutant_sat;
  logic        mutant_sweep;
  logic        ports_equal;
  logic        all_equal;
  logic        rest_equal;
  logic        same;

  bank_pair #(.MUTATION(MUTATION), .CLEAR_BITS(CLEAR_BITS)) u_pair (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_clear     (op_clear),
    .op_word      (op_word),
    .op_half      (op_half),
    .op_contrib   (op_contrib),
    .op_weight    (op_weight),
    .read_data    (read_data),
    .design_valid (design_valid),
    .design_word  (design_word),
    .design_data  (design_data),
    .design_sat   (design_sat),
    .design_sweep (design_sweep),
    .mutant_valid (mutant_valid),
    .mutant_word  (mutant_word),
    .mutant_data  (mutant_data),
    .mutant_sat   (mutant_sat),
    .mutant_sweep (mutant_sweep),
    .ports_equal  (ports_equal),
    .all_equal    (all_equal),
    .rest_equal   (rest_equal)
  );

  // one power-up state for both copies, then a reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (all_equal);
    end
  end

  // the drain's normalizer takes clr_word and clr_data only with clr_valid, or in reset
  always_comb begin
    same = (ports_equal || !CHECK_STATE) && mutant_valid == design_valid && mutant_sat == design_sat
        && mutant_sweep == design_sweep;
    if (design_valid && (mutant_word != design_word || mutant_data != design_data)) begin
      same = 1'b0;
    end
    if (started) begin
      assert (same);
    end
  end

endmodule

// two drains, the mutant's normalizer of bank MUTANT_BANK set by SET_LAST, and with MUTATION other than 0 that
// bank's read-out from the tile bank and its mutant. Every other input is free after a reset in the first
// cycle. The registers and arrays that may differ are named by the exclusions of drain_registers and
// bank_registers (formal/formal.mk).
module drain_reset #(
  parameter int SET_LAST    = 1,
  parameter int MUTATION    = 0,
  parameter int MUTANT_BANK = 6,
  parameter int CLEAR_BITS  = 66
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
  input  logic [8*CLEAR_BITS-1:0] clr_data,
  input  logic         fs_ready,
  input  logic         op_valid,
  input  logic         op_clear,
  input  logic [6:0]   op_word,
  input  logic         op_half,
  input  logic [15:0]  op_contrib,
  input  logic [7:0]   op_weight,
  input  logic [63:0]  read_data
);

  logic [7:0]   design_clr_valid;
  logic [55:0]  design_clr_word;
  logic [8*CLEAR_BITS-1:0] design_clr_data;
  logic [7:0]   mutant_clr_valid;
  logic [55:0]  mutant_clr_word;
  logic [8*CLEAR_BITS-1:0] mutant_clr_data;
  logic         design_sat;
  logic         design_sweep;
  logic         mutant_sat;
  logic         mutant_sweep;
  logic         bank_all_equal;
  logic         bank_rest_equal;
  logic         bank_ports_equal;

  logic [19:0]  design_win_base;
  logic         design_win_tag;
  logic [1:0]   design_win_open;
  logic         design_scan_active;
  logic [7:0]   design_dr_req;
  logic [55:0]  design_dr_word;
  logic         design_dr_whole;
  logic         design_fs_valid;
  logic [127:0] design_fs_data;
  logic [15:0]  design_fs_row;
  logic [1:0]   design_fs_column;
  logic [19:0]  mutant_win_base;
  logic         mutant_win_tag;
  logic [1:0]   mutant_win_open;
  logic         mutant_scan_active;
  logic [7:0]   mutant_dr_req;
  logic [55:0]  mutant_dr_word;
  logic         mutant_dr_whole;
  logic         mutant_fs_valid;
  logic [127:0] mutant_fs_data;
  logic [15:0]  mutant_fs_row;
  logic [1:0]   mutant_fs_column;
  logic         drain_all_equal;
  logic         drain_rest_equal;
  logic [7:0]   stage_present;
  logic [7:0]   stage_design_valid;
  logic [7:0]   stage_mutant_valid;
  logic [7:0]   stage_data_equal;
  logic         bank_state_equal;
  logic         bank_read_equal;

  // one power-up state for both copies, then a reset in the first cycle
  logic       started = 1'b0;
  logic [2:0] since_reset = 3'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst) begin
      since_reset <= 3'd0;
    end else if (since_reset != 3'd7) begin
      since_reset <= since_reset + 3'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (drain_all_equal && bank_all_equal);
    end
  end

  // read-outs of the banks
  if (MUTATION != 0) begin : g_bank
    logic        design_valid;
    logic [6:0]  design_word;
    logic [CLEAR_BITS-1:0] design_data;
    logic        mutant_valid;
    logic [6:0]  mutant_word;
    logic [CLEAR_BITS-1:0] mutant_data;

    bank_pair #(.MUTATION(MUTATION), .CLEAR_BITS(CLEAR_BITS)) u_pair (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .op_valid     (op_valid),
      .op_clear     (op_clear),
      .op_word      (op_word),
      .op_half      (op_half),
      .op_contrib   (op_contrib),
      .op_weight    (op_weight),
      .read_data    (read_data),
      .design_valid (design_valid),
      .design_word  (design_word),
      .design_data  (design_data),
      .design_sat   (design_sat),
      .design_sweep (design_sweep),
      .mutant_valid (mutant_valid),
      .mutant_word  (mutant_word),
      .mutant_data  (mutant_data),
      .mutant_sat   (mutant_sat),
      .mutant_sweep (mutant_sweep),
      .ports_equal  (bank_ports_equal),
      .all_equal    (bank_all_equal),
      .rest_equal   (bank_rest_equal)
    );

    always_comb begin
      design_clr_valid = clr_valid;
      design_clr_word  = clr_word;
      design_clr_data  = clr_data;
      mutant_clr_valid = clr_valid;
      mutant_clr_word  = clr_word;
      mutant_clr_data  = clr_data;
      design_clr_valid[MUTANT_BANK]         = design_valid;
      design_clr_word[MUTANT_BANK*7 +: 7]   = design_word;
      design_clr_data[MUTANT_BANK*CLEAR_BITS +: CLEAR_BITS] = design_data;
      mutant_clr_valid[MUTANT_BANK]         = mutant_valid;
      mutant_clr_word[MUTANT_BANK*7 +: 7]   = mutant_word;
      mutant_clr_data[MUTANT_BANK*CLEAR_BITS +: CLEAR_BITS] = mutant_data;
    end

    // merge_report set in reset gives one extra report, read out with the second edge after the reset
    always_comb begin
      bank_state_equal = (since_reset == 3'd0 ? u_pair.u_mutant.merge_report && !u_pair.u_design.merge_report
                                              : u_pair.u_mutant.merge_report == u_pair.u_design.merge_report)
                      && (since_reset == 3'd1 ? mutant_valid && !design_valid : mutant_valid == design_valid)
                      && (!design_valid || bank_read_equal)
                      && (since_reset != 3'd0 || !u_pair.u_design.merge_report)
                      && (since_reset > 3'd1 || !design_valid);
    end

    assign bank_read_equal = mutant_word == design_word && mutant_data == design_data;
  end else begin : g_free
    logic unused_bank;

    assign unused_bank = ^{op_valid, op_clear, op_word, op_half, op_contrib, op_weight, read_data};
    assign design_clr_valid = clr_valid;
    assign design_clr_word  = clr_word;
    assign design_clr_data  = clr_data;
    assign mutant_clr_valid = clr_valid;
    assign mutant_clr_word  = clr_word;
    assign mutant_clr_data  = clr_data;
    assign design_sat       = 1'b0;
    assign design_sweep     = 1'b0;
    assign mutant_sat       = 1'b0;
    assign mutant_sweep     = 1'b0;
    assign bank_all_equal   = 1'b1;
    assign bank_rest_equal  = 1'b1;
    assign bank_ports_equal = 1'b1;
    assign bank_state_equal = 1'b1;
    assign bank_read_equal  = 1'b1;
  end

  drain u_design (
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
    .win_base     (design_win_base),
    .win_tag      (design_win_tag),
    .win_open     (design_win_open),
    .origin_y_min (origin_y_min),
    .line_step    (line_step),
    .dist_bound   (dist_bound),
    .scan_active  (design_scan_active),
    .dr_req       (design_dr_req),
    .dr_word      (design_dr_word),
    .dr_whole     (design_dr_whole),
    .dr_grant     (dr_grant),
    .land_last    (land_last),
    .clr_valid    (design_clr_valid),
    .clr_word     (design_clr_word),
    .clr_data     (design_clr_data),
    .fs_valid     (design_fs_valid),
    .fs_ready     (fs_ready),
    .fs_data      (design_fs_data),
    .fs_row       (design_fs_row),
    .fs_column    (design_fs_column)
  );

  drain_mutant #(.SET_LAST(SET_LAST), .MUTANT_BANK(MUTANT_BANK)) u_mutant (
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
    .win_base     (mutant_win_base),
    .win_tag      (mutant_win_tag),
    .win_open     (mutant_win_open),
    .origin_y_min (origin_y_min),
    .line_step    (line_step),
    .dist_bound   (dist_bound),
    .scan_active  (mutant_scan_active),
    .dr_req       (mutant_dr_req),
    .dr_word      (mutant_dr_word),
    .dr_whole     (mutant_dr_whole),
    .dr_grant     (dr_grant),
    .land_last    (land_last),
    .clr_valid    (mutant_clr_valid),
    .clr_word     (mutant_clr_word),
    .clr_data     (mutant_clr_data),
    .fs_valid     (mutant_fs_valid),
    .fs_ready     (fs_ready),
    .fs_data      (mutant_fs_data),
    .fs_row       (mutant_fs_row),
    .fs_column    (mutant_fs_column)
  );

  drain_registers u_registers (
    .stage_present      (stage_present),
    .stage_design_valid (stage_design_valid),
    .stage_mutant_valid (stage_mutant_valid),
    .stage_data_equal   (stage_data_equal),
    .all_equal          (drain_all_equal),
    .rest_equal         (drain_rest_equal)
  );

  // the crossbar takes a bank's dr_word only with its grant, which needs dr_req, and the frame store takes a
  // beat only with fs_valid
  logic same_outputs;

  always_comb begin
    same_outputs = mutant_win_base == design_win_base && mutant_win_tag == design_win_tag
                && mutant_win_open == design_win_open && mutant_scan_active == design_scan_active
                && mutant_dr_req == design_dr_req && mutant_dr_whole == design_dr_whole
                && mutant_fs_valid == design_fs_valid && mutant_sat == design_sat
                && mutant_sweep == design_sweep;
    for (int bank = 0; bank < 8; bank++) begin
      if (design_dr_req[bank] && mutant_dr_word[bank*7 +: 7] != design_dr_word[bank*7 +: 7]) begin
        same_outputs = 1'b0;
      end
    end
    if (design_fs_valid && (mutant_fs_data != design_fs_data || mutant_fs_row != design_fs_row
        || mutant_fs_column != design_fs_column)) begin
      same_outputs = 1'b0;
    end
  end

  // the bank's slots may differ only in an idle buffer: an extra write there sets the mutant's flag alone, and
  // its pixels differ only while the design's flag is clear. fs_data differs only without fs_valid.
  logic [15:0] slot_equal [2];
  logic        same_state;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar index = 0; index < 16; index++) begin : g_slot
      if ((index / 8) * 4 + index % 4 == MUTANT_BANK) begin : g_bank_slot
        always_comb begin
          slot_equal[buffer][index] = 1'b1;
          if (u_mutant.filled[buffer][index] != u_design.filled[buffer][index]
              && (!u_mutant.filled[buffer][index] || u_design.buffer_busy[buffer])) begin
            slot_equal[buffer][index] = 1'b0;
          end
          if (u_mutant.g_buffer[buffer].g_slot[index].stored != u_design.g_buffer[buffer].g_slot[index].stored
              && u_design.filled[buffer][index]) begin
            slot_equal[buffer][index] = 1'b0;
          end
        end
      end else begin : g_other_slot
        assign slot_equal[buffer][index] = u_mutant.filled[buffer][index] == u_design.filled[buffer][index]
          && u_mutant.g_buffer[buffer].g_slot[index].stored == u_design.g_buffer[buffer].g_slot[index].stored;
      end
    end
  end

  // bank 6's normalizer: a stage's valid differs only where the mutant's extra valid passes it, and its
  // registers differ only while the design's valid is clear
  logic [7:0] stage_equal;

  always_comb begin
    for (int stage = 0; stage < 8; stage++) begin
      logic extra;

      extra = 1'b0;
      if (SET_LAST != 0) begin
        extra = since_reset == 3'd0 && stage_present[stage] && (stage_present >> (stage + 1)) == 8'd0;
      end
      if (MUTATION != 0) begin
        extra = since_reset == 3'(stage + 2);
      end
      stage_equal[stage] = !stage_present[stage]
                        || ((extra ? stage_mutant_valid[stage] && !stage_design_valid[stage]
                                   : stage_mutant_valid[stage] == stage_design_valid[stage])
                            && (stage_data_equal[stage] || !stage_design_valid[stage])
                            && (MUTATION == 0 || since_reset > 3'(stage + 2) || !stage_design_valid[stage]));
    end
  end

  // after a reset a start needs a run in flight, three bound stages and an open window, so both buffers stay
  // idle until the sixth edge
  logic reset_pipeline;

  always_comb begin
    reset_pipeline = (since_reset != 3'd0 || (u_design.head_valid == 2'd0 && u_design.filled[0] == 16'd0
                                              && u_design.filled[1] == 16'd0))
                  && (since_reset > 3'd1 || u_design.bound_valid == 3'd0)
                  && (since_reset > 3'd2 || u_design.bound_valid[2:1] == 2'd0)
                  && (since_reset > 3'd3 || !u_design.bound_valid[2])
                  && (since_reset > 3'd4 || !u_design.window_live)
                  && (since_reset > 3'd5 || (!u_design.column_active && u_design.buffer_busy == 2'd0));
  end

  // the mutant's extra write lands with the first edge after the reset for mutant 92, and one edge after the
  // normalizer's last stage for mutant 94, so the fill flags agree before it
  logic [2:0] first_write;
  logic       slots_agree;

  always_comb begin
    first_write = 3'd0;
    if (SET_LAST != 0) begin
      first_write = 3'd1;
    end
    if (MUTATION != 0) begin
      first_write = 3'($countones(stage_present) + 2);
    end
    slots_agree = since_reset >= first_write || (u_mutant.filled[0] == u_design.filled[0]
                                                 && u_mutant.filled[1] == u_design.filled[1]);
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int index = 0; index < 16; index++) begin
        if ((index / 8) * 4 + index % 4 == MUTANT_BANK && since_reset <= first_write
            && u_design.filled[buffer][index]) begin
          slots_agree = 1'b0;
        end
      end
    end
  end

  // a valid of the design follows the mutant's extra one, so the read-out and the stages it has passed agree,
  // and after a write to the bank's slots all stages do, also where scan_en opens their clock gates
  logic settled;

  always_comb begin
    settled = 1'b1;
    for (int stage = 0; stage < 8; stage++) begin
      if (stage_present[stage] && stage_design_valid[stage]
          && !(bank_read_equal && (&(stage_data_equal | ~8'((2 << stage) - 1))))) begin
        settled = 1'b0;
      end
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int index = 0; index < 16; index++) begin
        if ((index / 8) * 4 + index % 4 == MUTANT_BANK && u_design.filled[buffer][index]
            && !((&stage_data_equal) && bank_read_equal)) begin
          settled = 1'b0;
        end
      end
    end
  end

  always_comb begin
    same_state = reset_pipeline && slots_agree && settled && drain_rest_equal && bank_rest_equal && bank_ports_equal && bank_state_equal && (&stage_equal)
              && (&slot_equal[0]) && (&slot_equal[1]) && (!design_fs_valid || mutant_fs_data == design_fs_data);
  end

  always_comb begin
    if (started) begin
      assert (same_outputs && same_state);
    end
  end

endmodule
