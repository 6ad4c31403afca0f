module INVx1_ASAP7_75t_L (
  output wire Y,
  input  wire A
);

  assign Y = ~A;

endmodule
