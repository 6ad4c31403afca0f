module clk_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // select is static in each mode, so the and-or needs no glitch protection
  INVx1_ASAP7_75t_L u_inv (
    .Y (select_n),
    .A (select)
  );

  AO22x1_ASAP7_75t_L u_ao (
    .Y  (clk_out),
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_scan),
    .B2 (select)
  );

endmodule
