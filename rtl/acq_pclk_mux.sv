// Test multiplexer of the APB clock: scan_clk in test mode, pclk otherwise
module acq_pclk_mux (
  input  logic  pclk,
  input  logic  scan_clk,
  input  logic  test_mode,
  output logic  clk_out
);

  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (pclk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
