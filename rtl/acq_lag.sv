module acq_lag
  import acq_pkg::*;
(
  input  logic                                clk,
  input  logic                                flush,

  // Ca after word128
  input  logic                                history_valid,
  input  logic                                word128,
  input  logic signed [CA_BITS-1:0]           ca_i,
  input  logic signed [CA_BITS-1:0]           ca_q,

  // two stages later
  input  logic                                valid,
  input  logic                                block_first,

  output logic signed [LAG_BITS-1:0]          lag_i,
  output logic signed [LAG_BITS-1:0]          lag_q
);

  // Each valid Ca is multiplied by the conjugate of Ca one word earlier, eight
  // valid vectors back in mode W and sixteen in mode N. The products are summed
  // over the block, and the block's first vector restarts the sum.

  localparam int PRODUCT_BITS = 2 * CA_BITS;

  logic [15:0][CA_BITS-1:0] history_i;
  logic [15:0][CA_BITS-1:0] history_q;

  logic signed [CA_BITS-1:0] lagged_i;
  logic signed [CA_BITS-1:0] lagged_q;

  logic signed [PRODUCT_BITS-1:0] real_same;
  logic signed [PRODUCT_BITS-1:0] real_cross;
  logic signed [PRODUCT_BITS-1:0] imag_same;
  logic signed [PRODUCT_BITS-1:0] imag_cross;

  logic signed [LAG_BITS-1:0] product_i;
  logic signed [LAG_BITS-1:0] product_q;

  // Ca history. In mode W new values enter halfway, so entry 15 is always the
  // lagged one and the mode select stays off the multiplier inputs.
  always_ff @(posedge clk) begin
    if (flush) begin
      history_i <= '0;
      history_q <= '0;
    end else if (history_valid) begin
      history_i <= {history_i[14:8], word128 ? history_i[7] : ca_i, history_i[6:0], ca_i};
      history_q <= {history_q[14:8], word128 ? history_q[7] : ca_q, history_q[6:0], ca_q};
    end
  end

  assign lagged_i = history_i[15];
  assign lagged_q = history_q[15];

  // partial products
  always_ff @(posedge clk) begin
    real_same <= ca_i * lagged_i;
    real_cross <= ca_q * lagged_q;
    imag_same <= ca_q * lagged_i;
    imag_cross <= ca_i * lagged_q;
  end

  // Ca(k) * conj(Ca(k-L))
  always_ff @(posedge clk) begin
    product_i <= LAG_BITS'(real_same) + LAG_BITS'(real_cross);
    product_q <= LAG_BITS'(imag_same) - LAG_BITS'(imag_cross);
  end

  // block accumulator
  always_ff @(posedge clk) begin
    if (valid) begin
      lag_i <= block_first ? product_i : lag_i + product_i;
      lag_q <= block_first ? product_q : lag_q + product_q;
    end
  end

endmodule
