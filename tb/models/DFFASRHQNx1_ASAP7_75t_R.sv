// Behavioural model of the kit's flip-flop with asynchronous set and reset
module DFFASRHQNx1_ASAP7_75t_R (
  input  logic  CLK,
  input  logic  D,
  input  logic  RESETN,
  input  logic  SETN,
  output logic  QN
);

  // SETN clears the stored complement and wins over RESETN, which presets it.
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule
