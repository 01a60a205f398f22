module mrc_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // cells, so that the tree starts at a fixed pin (u_mux/Y); scan_mode is static in each mode
  logic func_select;

  INVx2_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
