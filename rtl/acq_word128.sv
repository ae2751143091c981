module acq_word128
  import acq_pkg::*;
(
  input  logic                                clk,
  input  logic                                flush,
  input  logic                                valid,
  input  logic                                word128,
  input  logic signed [CA64_BITS-1:0]         ca64_i,
  input  logic signed [CA64_BITS-1:0]         ca64_q,
  input  logic signed [CA64_BITS-1:0]         cb64_i,
  input  logic signed [CA64_BITS-1:0]         cb64_q,

  output logic signed [CA_BITS-1:0]           ca_i,
  output logic signed [CA_BITS-1:0]           ca_q,
  output logic signed [CA_BITS-1:0]           cb_i,
  output logic signed [CA_BITS-1:0]           cb_q
);

  // Ga128 is Ga64 followed by Gb64 and Gb128 is Ga64 followed by -Gb64, so in
  // mode N the 128-chip results combine Ca64 of eight valid vectors ago with the
  // present Cb64. The delay line shifts on valid vectors and clears to zero.

  logic [7:0][CA64_BITS-1:0] delay_i;
  logic [7:0][CA64_BITS-1:0] delay_q;

  logic signed [CA64_BITS-1:0] early_i;
  logic signed [CA64_BITS-1:0] early_q;

  // Ca64 history
  always_ff @(posedge clk) begin
    if (flush) begin
      delay_i <= '0;
      delay_q <= '0;
    end else if (valid) begin
      delay_i <= {delay_i[6:0], ca64_i};
      delay_q <= {delay_q[6:0], ca64_q};
    end
  end

  assign early_i = delay_i[7];
  assign early_q = delay_q[7];

  // 64 or 128 chips
  always_ff @(posedge clk) begin
    if (word128) begin
      ca_i <= CA_BITS'(early_i) + CA_BITS'(cb64_i);
      ca_q <= CA_BITS'(early_q) + CA_BITS'(cb64_q);
      cb_i <= CA_BITS'(early_i) - CA_BITS'(cb64_i);
      cb_q <= CA_BITS'(early_q) - CA_BITS'(cb64_q);
    end else begin
      ca_i <= CA_BITS'(ca64_i);
      ca_q <= CA_BITS'(ca64_q);
      cb_i <= CA_BITS'(cb64_i);
      cb_q <= CA_BITS'(cb64_q);
    end
  end

endmodule
