module qrx_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional;

  assign functional = !scan_mode;

  // scan_mode is static, so a plain AND-OR cell serves as the mux and gives
  // the generated clocks a fixed pin (u_cell/Y)
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk),
    .A2 (functional),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
