module acq_magnitude
  import acq_pkg::*;
(
  input  logic                                clk,
  input  logic signed [CA_BITS-1:0]           ca_i,
  input  logic signed [CA_BITS-1:0]           ca_q,

  output logic [METRIC_BITS-1:0]              metric
);

  logic [2*CA_BITS-2:0] square_i;
  logic [2*CA_BITS-2:0] square_q;

  // squares
  always_ff @(posedge clk) begin
    square_i <= ca_i * ca_i;
    square_q <= ca_q * ca_q;
  end

  // sum
  always_ff @(posedge clk) begin
    metric <= METRIC_BITS'(square_i + square_q);
  end

endmodule
