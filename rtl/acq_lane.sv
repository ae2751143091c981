module acq_lane
  import acq_pkg::*;
(
  input  logic                          clk_w,
  input  logic                          clk_n,
  input  logic                          scan_clk,
  input  logic                          rate_sel,
  input  logic                          test_mode,
  input  logic                          acq_rst_n,

  input  logic [127:0]                  smp_data,
  input  logic                          smp_valid,
  input  logic                          ctl_clear,
  input  logic                          ctl_block_end,
  input  logic                          ctl_word128,

  output logic                          pk_valid,
  output logic [METRIC_BITS-1:0]        pk_metric,
  output logic [OFFSET_BITS-1:0]        pk_offset,
  output logic signed [CA_BITS-1:0]     pk_ca_i,
  output logic signed [CA_BITS-1:0]     pk_ca_q,
  output logic signed [CA_BITS-1:0]     pk_cb_i,
  output logic signed [CA_BITS-1:0]     pk_cb_q,
  output logic signed [LAG_BITS-1:0]    pk_lag_i,
  output logic signed [LAG_BITS-1:0]    pk_lag_q,

  output logic                          clk_sel_w,
  output logic                          clk_sel_n,

  input  logic                          scan_en,
  input  logic [LANE_CHAINS-1:0]        scan_in,
  output logic [LANE_CHAINS-1:0]        scan_out
);

  // One sample phase of the engine: the window of the last 64 samples feeds
  // Ga64 and Gb64 correlators, mode N combines them into 128-chip words, and per
  // block the lane keeps the largest |Ca|^2 with its position, Ca and Cb, and
  // sums the lag product. A block's record leaves 9 cycles after its last vector.

  logic clk_acq;
  logic clk_window;
  logic reset_n;
  logic flush;

  logic [63:0][CORR_BITS-1:0] window_i;
  logic [63:0][CORR_BITS-1:0] window_q;

  logic signed [CA64_BITS-1:0] ca64_i;
  logic signed [CA64_BITS-1:0] ca64_q;
  logic signed [CA64_BITS-1:0] cb64_i;
  logic signed [CA64_BITS-1:0] cb64_q;

  logic signed [CA_BITS-1:0] ca_i;
  logic signed [CA_BITS-1:0] ca_q;
  logic signed [CA_BITS-1:0] cb_i;
  logic signed [CA_BITS-1:0] cb_q;

  logic [1:0][CA_BITS-1:0] ca_i_delay;
  logic [1:0][CA_BITS-1:0] ca_q_delay;
  logic [1:0][CA_BITS-1:0] cb_i_delay;
  logic [1:0][CA_BITS-1:0] cb_q_delay;

  logic [METRIC_BITS-1:0] metric;

  logic [METRIC_BITS-1:0] peak_metric;
  logic [OFFSET_BITS-1:0] peak_offset;
  logic signed [CA_BITS-1:0] peak_ca_i;
  logic signed [CA_BITS-1:0] peak_ca_q;
  logic signed [CA_BITS-1:0] peak_cb_i;
  logic signed [CA_BITS-1:0] peak_cb_q;
  logic signed [LAG_BITS-1:0] lag_i;
  logic signed [LAG_BITS-1:0] lag_q;

  // vector flags by cycles behind the lane input
  logic [8:1] valid_stage;
  logic [8:1] end_stage;
  logic [5:1] word128_stage;
  logic block_first;
  logic record_valid;

  // clock and reset
  acq_clock_mux u_clk_mux (
    .clk_w     (clk_w),
    .clk_n     (clk_n),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .rate_sel  (rate_sel),
    .acq_rst_n (acq_rst_n),
    .clk_acq   (clk_acq),
    .clk_sel_w (clk_sel_w),
    .clk_sel_n (clk_sel_n)
  );

  acq_reset_sync u_rst_sync (
    .clk           (clk_acq),
    .async_reset_n (acq_rst_n),
    .reset_n       (reset_n)
  );

  assign flush = ctl_clear | ~reset_n;

  // The window only moves on valid vectors, clears and resets, so its clock is gated.
  acq_clock_gate u_window_gate (
    .clk         (clk_acq),
    .enable      (smp_valid | flush),
    .test_enable (scan_en),
    .gclk        (clk_window)
  );

  // control pipeline
  always_ff @(posedge clk_acq) begin
    if (flush) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[7:1], smp_valid};
    end
  end

  // A block end may come without a vector, when a gap holds back the block's last one.
  always_ff @(posedge clk_acq) begin
    if (flush) begin
      end_stage <= '0;
    end else begin
      end_stage <= {end_stage[7:1], ctl_block_end};
    end
  end

  always_ff @(posedge clk_acq) begin
    word128_stage <= {word128_stage[4:1], ctl_word128};
  end

  always_ff @(posedge clk_acq) begin
    if (flush) begin
      block_first <= 1'b1;
    end else if (valid_stage[7] | end_stage[7]) begin
      block_first <= end_stage[7];
    end
  end

  // window and correlators
  acq_lane_window u_window (
    .clk      (clk_window),
    .flush    (flush),
    .smp_data (smp_data),
    .window_i (window_i),
    .window_q (window_q)
  );

  acq_correlator u_correlator (
    .clk      (clk_acq),
    .window_i (window_i),
    .window_q (window_q),
    .ca64_i   (ca64_i),
    .ca64_q   (ca64_q),
    .cb64_i   (cb64_i),
    .cb64_q   (cb64_q)
  );

  acq_word128 u_word128 (
    .clk     (clk_acq),
    .flush   (flush),
    .valid   (valid_stage[4]),
    .word128 (word128_stage[4]),
    .ca64_i  (ca64_i),
    .ca64_q  (ca64_q),
    .cb64_i  (cb64_i),
    .cb64_q  (cb64_q),
    .ca_i    (ca_i),
    .ca_q    (ca_q),
    .cb_i    (cb_i),
    .cb_q    (cb_q)
  );

  // magnitude, with Ca and Cb kept alongside
  acq_magnitude u_magnitude (
    .clk    (clk_acq),
    .ca_i   (ca_i),
    .ca_q   (ca_q),
    .metric (metric)
  );

  always_ff @(posedge clk_acq) begin
    ca_i_delay <= {ca_i_delay[0], ca_i};
    ca_q_delay <= {ca_q_delay[0], ca_q};
    cb_i_delay <= {cb_i_delay[0], cb_i};
    cb_q_delay <= {cb_q_delay[0], cb_q};
  end

  // block results
  acq_peak_hold u_peak_hold (
    .clk         (clk_acq),
    .flush       (flush),
    .valid       (valid_stage[7]),
    .block_first (block_first),
    .block_end   (end_stage[7]),
    .metric      (metric),
    .ca_i        (ca_i_delay[1]),
    .ca_q        (ca_q_delay[1]),
    .cb_i        (cb_i_delay[1]),
    .cb_q        (cb_q_delay[1]),
    .peak_metric (peak_metric),
    .peak_offset (peak_offset),
    .peak_ca_i   (peak_ca_i),
    .peak_ca_q   (peak_ca_q),
    .peak_cb_i   (peak_cb_i),
    .peak_cb_q   (peak_cb_q)
  );

  acq_lag u_lag (
    .clk           (clk_acq),
    .flush         (flush),
    .history_valid (valid_stage[5]),
    .word128       (word128_stage[5]),
    .ca_i          (ca_i),
    .ca_q          (ca_q),
    .valid         (valid_stage[7]),
    .block_first   (block_first),
    .lag_i         (lag_i),
    .lag_q         (lag_q)
  );

  // lane record
  always_ff @(posedge clk_acq) begin
    if (flush) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= end_stage[8];
    end
  end

  // A record that a clear drops leaves the outputs as they were.
  always_ff @(posedge clk_acq) begin
    if (!flush && end_stage[8]) begin
      pk_metric <= peak_metric;
      pk_offset <= peak_offset;
      pk_ca_i <= peak_ca_i;
      pk_ca_q <= peak_ca_q;
      pk_cb_i <= peak_cb_i;
      pk_cb_q <= peak_cb_q;
      pk_lag_i <= lag_i;
      pk_lag_q <= lag_q;
    end
  end

  // The valid output falls with the reset at once, not a clock later.
  assign pk_valid = record_valid & reset_n;

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule

