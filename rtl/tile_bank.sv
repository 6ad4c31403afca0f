module tile_bank #(
  parameter int LOW_POWER = 0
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
  output logic        clr_valid,
  output logic [6:0]  clr_word,
  output logic [65:0] clr_data,
  output logic        sat_pulse,
  output logic        sweep_busy
);

  logic [6:0]  sweep_word;

  logic        merge_valid;
  logic        merge_report;
  logic [6:0]  merge_word;
  logic [15:0] merge_contrib;
  logic [7:0]  merge_weight;
  logic        select_low;
  logic        select_high;
  logic        select_forward;
  logic        hit_low;
  logic        hit_high;
  logic        mask_low;
  logic        mask_high;

  logic        next_update;
  logic        next_clear;
  logic        same_word;
  logic        next_hit_low;
  logic        next_hit_high;

  logic [63:0] read_data;
  logic [31:0] forward_data;
  logic [31:0] base;
  logic [19:0] sum_total;
  logic        sum_carry;
  logic [11:0] weight_total;
  logic        weight_carry;
  logic [31:0] merged;

  logic        merge_clock;
  logic        forward_clock;
  logic        report_clock;

  logic        read_enable;
  logic        write_enable;

  // clear sweep after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_word <= 7'd0;
    end else if (sweep_busy) begin
      sweep_word <= sweep_word + 7'd1;
      if (sweep_word == 7'd127) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // forwarding, decided against the operation now in the merge stage
  assign next_update   = op_valid & ~op_clear;
  assign next_clear    = op_clear | sweep_busy;
  assign same_word     = merge_valid & (op_word == merge_word);
  assign next_hit_low  = same_word & mask_low;
  assign next_hit_high = same_word & mask_high;

  // merge stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid  <= 1'b0;
      merge_report <= 1'b0;
    end else begin
      merge_valid  <= op_valid | sweep_busy;
      merge_report <= op_valid & op_clear & ~sweep_busy;
    end
  end

  clk_gate u_merge_gate (
    .clk         (clk),
    .enable      (op_valid | sweep_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_word     <= sweep_busy ? sweep_word : op_word;
    merge_contrib  <= next_update ? op_contrib : 16'd0;
    merge_weight   <= next_update ? op_weight : 8'd0;
    select_low     <= next_update & ~op_half & ~next_hit_low;
    select_high    <= next_update & op_half & ~next_hit_high;
    select_forward <= next_update & (op_half ? next_hit_high : next_hit_low);
    hit_low        <= next_hit_low;
    hit_high       <= next_hit_high;
    mask_low       <= next_clear | ~op_half;
    mask_high      <= next_clear | op_half;
  end

  // merge loop
  // a read and a write of one word on the same edge return the old data, so the next operation takes the
  // forward register. Both halves of wdata carry the merged half and the mask picks one.
  assign base = ({32{select_low}} & read_data[31:0])
              | ({32{select_high}} & read_data[63:32])
              | ({32{select_forward}} & forward_data);

  assign {sum_carry, sum_total}       = {1'b0, base[31:12]} + {5'd0, merge_contrib};
  assign {weight_carry, weight_total} = {1'b0, base[11:0]} + {5'd0, merge_weight};
  assign merged = {sum_total | {20{sum_carry}}, weight_total | {12{weight_carry}}};

  // macro port enables
  if (LOW_POWER != 0) begin : g_access_skip
    logic forward_next;
    logic merge_update;

    // an update that the forward register serves takes forward_data as its base, so it skips its read
    assign forward_next = next_update & (op_half ? next_hit_high : next_hit_low);
    assign read_enable  = op_valid & ~forward_next;

    // one mask for an update, both for a clear or the sweep
    assign merge_update = mask_low ^ mask_high;

    // an update leaves its write to the next update of the same word and half, whose sum includes it. No read
    // returns the word in between: the next update skips its read, and the operation after it reads on the
    // edge of that update's write, gets the old data and takes the forward register. In reset the next update
    // never merges, so the write is kept.
    assign write_enable = merge_valid & ~(merge_update & forward_next & ~rst);
  end else begin : g_access_all
    assign read_enable  = op_valid;
    assign write_enable = merge_valid;
  end

  sram_2p_128x64 u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (op_word),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (merge_word),
    .write_data    ({merged, merged}),
    .write_mask    ({{32{mask_high}}, {32{mask_low}}})
  );

  // forward register
  clk_gate u_forward_gate (
    .clk         (clk),
    .enable      (merge_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_data <= merged;
  end

  // saturation and clear read-out
  always_ff @(posedge clk) begin
    if (rst) begin
      sat_pulse <= 1'b0;
      clr_valid <= 1'b0;
    end else begin
      sat_pulse <= merge_valid & (sum_carry | weight_carry);
      clr_valid <= merge_report;
    end
  end

  clk_gate u_report_gate (
    .clk         (clk),
    .enable      (merge_report | rst),
    .test_enable (scan_en),
    .gated_clk   (report_clock)
  );

  // the normalizer's rounding add stands ahead of the report register, where the read data leaves slack, so that
  // the normalizer's first stage starts from a register
  for (genvar half = 0; half < 2; half++) begin : g_report
    logic [31:0] word;
    logic [20:0] rounded;

    assign word    = (half == 0 ? hit_low : hit_high) ? forward_data : read_data[half*32 +: 32];
    assign rounded = {1'b0, word[31:12]} + {10'd0, word[11:1]};

    always_ff @(posedge report_clock) begin
      clr_data[half*33 +: 33] <= {rounded, word[11:0]};
    end
  end

  always_ff @(posedge report_clock) begin
    clr_word <= merge_word;
  end

endmodule
