module multiply_add (
  input  logic               clk,
  input  logic signed [23:0] multiplicand,
  input  logic        [6:0]  multiplier,
  input  logic signed [30:0] addend,
  output logic signed [30:0] result
);

  // partial products of the two halves
  logic        [18:0] product_low;
  logic signed [18:0] product_high;
  logic signed [30:0] addend_held;

  always_ff @(posedge clk) begin
    product_low <= multiplicand[11:0] * multiplier;
    product_high <= $signed(multiplicand[23:12]) * $signed({1'b0, multiplier});
    addend_held <= addend;
  end

  // sum
  always_ff @(posedge clk) begin
    result <= addend_held + (31'(product_high) <<< 12) + $signed({12'd0, product_low});
  end

endmodule
