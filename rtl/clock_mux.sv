// Test clock mux

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic scan_mode,
  output logic clk_out
);

  // scan_mode is static, so a plain mux cell serves
  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (scan_mode),
    .X  (clk_out)
  );

endmodule
