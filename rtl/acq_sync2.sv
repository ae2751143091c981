// Two-flop synchroniser on kit flip-flops, kept out of scan
module acq_sync2 (
  input  logic  clk,
  input  logic  data_in,
  output logic  data_out
);

  logic first_n;

  // Each kit flop stores its input inverted, so the pair gives the true level.
  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK (clk),
    .D   (data_in),
    .QN  (first_n)
  );

  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK (clk),
    .D   (first_n),
    .QN  (data_out)
  );

endmodule
