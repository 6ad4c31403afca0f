module divide_step (
  input  logic [11:0] remainder_in,
  input  logic [7:0]  dividend_in,
  input  logic [11:0] divisor,
  output logic [11:0] remainder_out,
  output logic [7:0]  dividend_out
);

  logic [12:0] trial;
  logic [12:0] difference;
  logic        borrow;
  logic        quotient_bit;
  logic        unused_top;

  // restoring step
  // the dividend shifts its top bit into the remainder and takes the quotient bit at the bottom. The remainder
  // stays below the divisor, so bit 12 of the difference is never needed.
  assign trial                = {remainder_in, dividend_in[7]};
  assign {borrow, difference} = {1'b0, trial} - {2'b0, divisor};
  assign quotient_bit         = ~borrow;
  assign remainder_out        = quotient_bit ? difference[11:0] : trial[11:0];
  assign dividend_out         = {dividend_in[6:0], quotient_bit};
  assign unused_top           = difference[12];

endmodule
