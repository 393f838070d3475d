// Clock mux for scan
module pfe_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // Kit cells are instantiated by name so that synthesis keeps the mux
  // as one known cell on the clock path. sel is static in each mode.
  INVx1_ASAP7_75t_R u_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (sel_n),
    .B1 (clk_test),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
