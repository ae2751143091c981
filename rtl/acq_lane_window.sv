module acq_lane_window
  import acq_pkg::*;
(
  input  logic                                clk,
  input  logic                                flush,
  input  logic [127:0]                        smp_data,

  output logic [63:0][CORR_BITS-1:0]          window_i,
  output logic [63:0][CORR_BITS-1:0]          window_q
);

  // Each 8-bit I and Q value is rounded to CORR_BITS with saturation, then the
  // window shifts by one vector so that entry 63 holds the newest sample. The
  // clock arrives gated, so every edge here is a valid vector, a clear or reset.

  localparam int DROP = SMP_BITS - CORR_BITS;

  logic [7:0][CORR_BITS-1:0] rounded_i;
  logic [7:0][CORR_BITS-1:0] rounded_q;

  // rounding to CORR_BITS
  for (genvar s = 0; s < 8; s++) begin : gen_sample
    if (DROP == 0) begin : gen_exact
      assign rounded_i[s] = smp_data[16*s +: 8];
      assign rounded_q[s] = smp_data[16*s+8 +: 8];
    end else begin : gen_round
      localparam logic [SMP_BITS:0] HALF = 1 << (DROP - 1);

      logic [SMP_BITS:0]   biased_i;
      logic [SMP_BITS:0]   biased_q;
      logic [CORR_BITS:0]  scaled_i;
      logic [CORR_BITS:0]  scaled_q;

      assign biased_i = {smp_data[16*s+7], smp_data[16*s +: 8]} + HALF;
      assign biased_q = {smp_data[16*s+15], smp_data[16*s+8 +: 8]} + HALF;
      assign scaled_i = biased_i[SMP_BITS:DROP];
      assign scaled_q = biased_q[SMP_BITS:DROP];

      // saturate where the top two bits differ
      assign rounded_i[s] = (scaled_i[CORR_BITS] != scaled_i[CORR_BITS-1]) ? {scaled_i[CORR_BITS], {(CORR_BITS-1){~scaled_i[CORR_BITS]}}} : scaled_i[CORR_BITS-1:0];
      assign rounded_q[s] = (scaled_q[CORR_BITS] != scaled_q[CORR_BITS-1]) ? {scaled_q[CORR_BITS], {(CORR_BITS-1){~scaled_q[CORR_BITS]}}} : scaled_q[CORR_BITS-1:0];
    end
  end

  // window shift
  always_ff @(posedge clk) begin
    if (flush) begin
      window_i <= '0;
      window_q <= '0;
    end else begin
      window_i <= {rounded_i, window_i[63:8]};
      window_q <= {rounded_q, window_q[63:8]};
    end
  end

endmodule
