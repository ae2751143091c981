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

endmodule
