module acq_clock_mux (
  input  logic  clk_w,
  input  logic  clk_n,
  input  logic  scan_clk,
  input  logic  test_mode,
  input  logic  rate_sel,
  input  logic  acq_rst_n,

  output logic  clk_acq,
  output logic  clk_sel_w,
  output logic  clk_sel_n
);

  // Glitch-free switch between clk_w and clk_n with one clock gate per side and
  // the OR of the gated clocks, then scan_clk in test mode. Each side sees the
  // requested select and the other side's enable through synchronisers of its
  // own. It turns on after four steady edges of its request once the other side
  // is off, and lets go four edges after the request moves away. Reset asks for
  // clk_w and stops clk_n at once, through the gate's latch, so clk_acq runs on
  // clk_w during reset.

  logic request_n;

  logic request_n_w;
  logic request_n_n;
  logic enable_n_seen_w;
  logic enable_w_seen_n;

  logic [3:0] want_w;
  logic [3:0] want_n;
  logic steady_w;
  logic steady_n;
  logic hold_w;
  logic hold_n;

  logic enable_w;
  logic enable_n;
  logic enable_w_next;
  logic enable_n_next;

  logic clk_w_gated;
  logic clk_n_gated;
  logic clk_function;
  logic test_mode_n;

  // select request, forced to clk_w in reset
  assign request_n = rate_sel & acq_rst_n;

  // synchronisers
  acq_sync2 u_request_w (
    .clk      (clk_w),
    .data_in  (request_n),
    .data_out (request_n_w)
  );

  acq_sync2 u_request_n (
    .clk      (clk_n),
    .data_in  (request_n),
    .data_out (request_n_n)
  );

  acq_sync2 u_other_w (
    .clk      (clk_w),
    .data_in  (enable_n),
    .data_out (enable_n_seen_w)
  );

  acq_sync2 u_other_n (
    .clk      (clk_n),
    .data_in  (enable_w),
    .data_out (enable_w_seen_n)
  );

  // request history: four steady edges to turn on, four held edges to let go
  assign want_w[0] = ~request_n_w;
  assign want_n[0] = request_n_n;

  // Kit flops store D inverted, so each takes the complement and gives back the true level.
  for (genvar k = 1; k < 4; k++) begin : gen_history
    DFFHQNx1_ASAP7_75t_R u_want_w (
      .CLK (clk_w),
      .D   (~want_w[k-1]),
      .QN  (want_w[k])
    );

    DFFHQNx1_ASAP7_75t_R u_want_n (
      .CLK (clk_n),
      .D   (~want_n[k-1]),
      .QN  (want_n[k])
    );
  end

  assign steady_w = &want_w;
  assign steady_n = &want_n;
  assign hold_w = |want_w;
  assign hold_n = |want_n;

  // The steady request keeps a short reset pulse in mode N from turning both
  // sides on, each still seeing the other off through its synchroniser.
  assign enable_w_next = (steady_w & ~enable_n_seen_w) | (enable_w & hold_w);
  assign enable_n_next = (steady_n & ~enable_w_seen_n) | (enable_n & hold_n);

  DFFHQNx1_ASAP7_75t_R u_enable_w (
    .CLK (clk_w),
    .D   (~enable_w_next),
    .QN  (enable_w)
  );

  // SETN clears the stored complement, so reset drives QN and the enable low.
  DFFASRHQNx1_ASAP7_75t_R u_enable_n (
    .CLK    (clk_n),
    .D      (~enable_n_next),
    .RESETN (1'b1),
    .SETN   (acq_rst_n),
    .QN     (enable_n)
  );

  assign clk_sel_w = enable_w;
  assign clk_sel_n = enable_n;

  // one gate per side
  acq_clock_gate u_gate_w (
    .clk         (clk_w),
    .enable      (enable_w),
    .test_enable (1'b0),
    .gclk        (clk_w_gated)
  );

  acq_clock_gate u_gate_n (
    .clk         (clk_n),
    .enable      (enable_n),
    .test_enable (1'b0),
    .gclk        (clk_n_gated)
  );

  // merge and test input
  OR2x2_ASAP7_75t_R u_merge (
    .A (clk_w_gated),
    .B (clk_n_gated),
    .Y (clk_function)
  );

  INVx1_ASAP7_75t_R u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_test_mux (
    .A1 (clk_function),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_acq)
  );

endmodule
