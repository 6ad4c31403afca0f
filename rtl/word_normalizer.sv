module word_normalizer #(
  parameter logic [7:0] CUT = 8'b0101_0100
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  in_slot,
  input  logic [65:0] in_data,
  output logic        out_valid,
  output logic [1:0]  out_slot,
  output logic [15:0] out_pixels
);

  // CUT bit k places a register stage in front of division step k
  logic       step_valid [9];
  logic [1:0] step_slot  [9];
  logic       step_clock [8];

  assign step_valid[0] = in_valid;
  assign step_slot[0]  = in_slot;

  for (genvar step = 0; step < 8; step++) begin : g_stage
    if (CUT[step]) begin : g_cut
      logic       stage_valid;
      logic [1:0] stage_slot;

      always_ff @(posedge clk) begin
        if (rst) begin
          stage_valid <= 1'b0;
        end else begin
          stage_valid <= step_valid[step];
        end
      end

      clk_gate u_gate (
        .clk         (clk),
        .enable      (step_valid[step] | rst),
        .test_enable (scan_en),
        .gated_clk   (step_clock[step])
      );

      always_ff @(posedge step_clock[step]) begin
        stage_slot <= step_slot[step];
      end

      assign step_valid[step+1] = stage_valid;
      assign step_slot[step+1]  = stage_slot;
    end else begin : g_pass
      assign step_clock[step]   = 1'b0;
      assign step_valid[step+1] = step_valid[step];
      assign step_slot[step+1]  = step_slot[step];
    end
  end

  assign out_valid = step_valid[8];
  assign out_slot  = step_slot[8];

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [20:0] rounded;
    logic [11:0] weight;

    logic [11:0] remainder [9];
    logic [7:0]  dividend  [9];
    logic [11:0] divisor   [9];
    logic        saturate  [9];
    logic        empty     [9];

    // the bank gives the rounded dividend s + floor(w / 2), and 255 once the quotient would need a ninth bit
    assign weight       = in_data[half*33 +: 12];
    assign rounded      = in_data[half*33 + 12 +: 21];
    assign remainder[0] = rounded[19:8];
    assign dividend[0]  = rounded[7:0];
    assign divisor[0]   = weight;
    assign saturate[0]  = rounded[20:8] >= {1'b0, weight};
    assign empty[0]     = weight == 12'd0;

    for (genvar step = 0; step < 8; step++) begin : g_step
      logic [11:0] step_remainder;
      logic [7:0]  step_dividend;
      logic [11:0] step_divisor;
      logic        step_saturate;
      logic        step_empty;

      if (CUT[step]) begin : g_cut
        always_ff @(posedge step_clock[step]) begin
          step_remainder <= remainder[step];
          step_dividend  <= dividend[step];
          step_divisor   <= divisor[step];
          step_saturate  <= saturate[step];
          step_empty     <= empty[step];
        end
      end else begin : g_pass
        assign step_remainder = remainder[step];
        assign step_dividend  = dividend[step];
        assign step_divisor   = divisor[step];
        assign step_saturate  = saturate[step];
        assign step_empty     = empty[step];
      end

      divide_step u_step (
        .remainder_in  (step_remainder),
        .dividend_in   (step_dividend),
        .divisor       (step_divisor),
        .remainder_out (remainder[step+1]),
        .dividend_out  (dividend[step+1])
      );

      assign divisor[step+1]  = step_divisor;
      assign saturate[step+1] = step_saturate;
      assign empty[step+1]    = step_empty;
    end

    // clamp at 255, and 0 where nothing landed
    always_comb begin
      if (empty[8]) begin
        out_pixels[half*8 +: 8] = 8'd0;
      end else if (saturate[8]) begin
        out_pixels[half*8 +: 8] = 8'd255;
      end else begin
        out_pixels[half*8 +: 8] = dividend[8];
      end
    end

    logic unused_remainder;
    assign unused_remainder = ^remainder[8];
  end

endmodule
