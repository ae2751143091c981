// Reset synchroniser: asynchronous assertion, release after two clock edges
module acq_reset_sync (
  input  logic  clk,
  input  logic  async_reset_n,
  output logic  reset_n
);

  logic first_reset;

  // The kit flop stores its input inverted: RESETN forces QN high, SETN forces it low.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_reset_n),
    .SETN   (1'b1),
    .QN     (first_reset)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_reset),
    .RESETN (1'b1),
    .SETN   (async_reset_n),
    .QN     (reset_n)
  );

endmodule
