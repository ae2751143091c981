module acq_top
  import acq_pkg::*;
(
  // clocks, south
  input  logic                   clk_w,
  input  logic                   clk_n,
  input  logic                   scan_clk,

  // samples from the deserializer, south
  input  logic [127:0]           smp_data,
  input  logic                   smp_valid,

  // acquisition report, south
  output logic [47:0]            rpt_data,
  output logic                   rpt_valid,

  // estimate read port, south
  input  logic [8:0]             est_raddr,
  input  logic                   est_ren,
  output logic [31:0]            est_rdata,
  output logic                   est_rvalid,
  output logic                   est_ready,

  // APB4, west
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [31:0]            pwdata,
  input  logic [3:0]             pstrb,
  input  logic [2:0]             pprot,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  // control, west
  input  logic                   acq_rst_n,
  input  logic                   rate_sel,

  // test, west
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);

  // clocks and resets
  logic clk_acq;
  logic sel_w;
  logic sel_n;
  logic apb_clk;
  logic acq_reset_n;
  logic apb_reset_n;

  // ingress
  logic [127:0]      input_data;
  logic              input_valid;
  logic [7:0][127:0] lane_data;
  logic              lane_valid;
  logic              lane_clear;
  logic              lane_block_end;
  logic              lane_word128;
  logic              block_end;
  logic              clear;
  logic              word128;

  // lane records
  logic [7:0]                  pk_valid;
  logic [7:0][METRIC_BITS-1:0] pk_metric;
  logic [7:0][OFFSET_BITS-1:0] pk_offset;
  logic [7:0][CA_BITS-1:0]     pk_ca_i;
  logic [7:0][CA_BITS-1:0]     pk_ca_q;
  logic [7:0][CA_BITS-1:0]     pk_cb_i;
  logic [7:0][CA_BITS-1:0]     pk_cb_q;
  logic [7:0][LAG_BITS-1:0]    pk_lag_i;
  logic [7:0][LAG_BITS-1:0]    pk_lag_q;
  logic [8:0]                  clk_sel_w;
  logic [8:0]                  clk_sel_n;

  // control to estimator and registers
  logic        cap_valid;
  logic [15:0] cap_vec;
  logic        cap_enable;
  logic        cap_arm;
  logic [18:0] cap_fs;
  logic        cap_done;
  logic        abort;
  logic        idle_port;
  logic        est_done;
  logic        est_valid;
  logic        est_front;
  logic        enable;
  logic [31:0] threshold;
  logic [1:0]  engine_state;
  logic        mode_n;
  logic        ld_req;
  logic        ld_sel;
  logic [7:0]  ld_addr;
  logic [63:0] ld_data;
  logic        ld_ack;

  // clock muxes
  acq_clock_mux u_clk_mux (
    .clk_w     (clk_w),
    .clk_n     (clk_n),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .rate_sel  (rate_sel),
    .acq_rst_n (acq_rst_n),
    .clk_acq   (clk_acq),
    .clk_sel_w (sel_w),
    .clk_sel_n (sel_n)
  );

  acq_pclk_mux u_pclk_mux (
    .pclk      (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  // reset synchronisers
  acq_reset_sync u_rst_sync (
    .clk           (clk_acq),
    .async_reset_n (acq_rst_n),
    .reset_n       (acq_reset_n)
  );

  acq_reset_sync u_apb_rst_sync (
    .clk           (apb_clk),
    .async_reset_n (presetn),
    .reset_n       (apb_reset_n)
  );

  // ingress and broadcast
  acq_ingress u_ingress (
    .clk            (clk_acq),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .block_end      (block_end),
    .clear          (clear),
    .word128        (word128),
    .input_data     (input_data),
    .input_valid    (input_valid),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .lane_clear     (lane_clear),
    .lane_block_end (lane_block_end),
    .lane_word128   (lane_word128)
  );

  // lanes, each fed its own rotation of the broadcast
  acq_lane u_lane0 (
    .clk_w         (clk_w),
    .clk_n         (clk_n),
    .scan_clk      (scan_clk),
    .rate_sel      (rate_sel),
    .test_mode     (test_mode),
    .acq_rst_n     (acq_rst_n),
    .smp_data      (lane_data[0]),
    .smp_valid     (lane_valid),
    .ctl_clear     (lane_clear),
    .ctl_block_end (lane_block_end),
    .ctl_word128   (lane_word128),
    .pk_valid      (pk_valid[0]),
    .pk_metric     (pk_metric[0]),
    .pk_offset     (pk_offset[0]),
    .pk_ca_i       (pk_ca_i[0]),
    .pk_ca_q       (pk_ca_q[0]),
    .pk_cb_i       (pk_cb_i[0]),
    .pk_cb_q       (pk_cb_q[0]),
    .pk_lag_i      (pk_lag_i[0]),
    .pk_lag_q      (pk_lag_q[0]),
    .clk_sel_w     (clk_sel_w[0]),
    .clk_sel_n     (clk_sel_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  acq_lane u_lane1 (
    .clk_w         (clk_w),
    .clk_n         (clk_n),
    .scan_clk      (scan_clk),
    .rate_sel      (rate_sel),
    .test_mode     (test_mode),
    .acq_rst_n     (acq_rst_n),
    .smp_data      (lane_data[1]),
    .smp_valid     (lane_valid),
    .ctl_clear     (lane_clear),
    .ctl_block_end (lane_block_end),
    .ctl_word128   (lane_word128),
    .pk_valid      (pk_valid[1]),
    .pk_metric     (pk_metric[1]),
    .pk_offset     (pk_offset[1]),
    .pk_ca_i       (pk_ca_i[1]),
    .pk_ca_q       (pk_ca_q[1]),
    .pk_cb_i       (pk_cb_i[1]),
    .pk_cb_q       (pk_cb_q[1]),
    .pk_lag_i      (pk_lag_i[1]),
    .pk_lag_q      (pk_lag_q[1]),
    .clk_sel_w     (clk_sel_w[1]),
    .clk_sel_n     (clk_sel_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  acq_lane u_lane2 (
    .clk_w         (clk_w),
    .clk_n         (clk_n),
    .scan_clk      (scan_clk),
    .rate_sel      (rate_sel),
    .test_mode     (test_mode),
    .acq_rst_n     (acq_rst_n),
    .smp_data      (lane_data[2]),
    .smp_valid     (lane_valid),
    .ctl_clear     (lane_clear),
    .ctl_block_end (lane_block_end),
    .ctl_word128   (lane_word128),
    .pk_valid      (pk_valid[2]),
    .pk_metric     (pk_metric[2]),
    .pk_offset     (pk_offset[2]),
    .pk_ca_i       (pk_ca_i[2]),
    .pk_ca_q       (pk_ca_q[2]),
    .pk_cb_i       (pk_cb_i[2]),
    .pk_cb_q       (pk_cb_q[2]),
    .pk_lag_i      (pk_lag_i[2]),
    .pk_lag_q      (pk_lag_q[2]),
    .clk_sel_w     (clk_sel_w[2]),
    .clk_sel_n     (clk_sel_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  acq_lane u_lane3 (
    .clk_w         (clk_w),
    .clk_n         (clk_n),
    .scan_clk      (scan_clk),
    .rate_sel      (rate_sel),
    .test_mode     (test_mode),
    .acq_rst_n     (acq_rst_n),
    .smp_data      (lane_data[3]),
    .smp_valid     (lane_valid),
    .ctl_clear     (lane_clear),
    .ctl_block_end (lane_block_end),
    .ctl_word128   (lane_word128),
    .pk_valid      (pk_valid[3]),
    .pk_metric     (pk_metric[3]),
    .pk_offset     (pk_offset[3]),
    .pk_ca_i       (pk_ca_i[3]),
    .pk_ca_q       (pk_ca_q[3]),
    .pk_cb_i       (pk_cb_i[3]),
    .pk_cb_q       (pk_cb_q[3]),
    .pk_lag_i      (pk_lag_i[3]),
    .pk_lag_q      (pk_lag_q[3]),
    .clk_sel_w     (clk_sel_w[3]),
    .clk_sel_n     (clk_sel_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  acq_lane u_lane4 (
    .clk_w         (clk_w),
    .clk_n         (clk_n),
    .scan_clk      (scan_clk),
    .rate_sel      (rate_sel),
    .test_mode     (test_mode),
    .acq_rst_n     (acq_rst_n),
    .smp_data      (lane_data[4]),
    .smp_valid     (lane_valid),
    .ctl_clear     (lane_clear),
    .ctl_block_end (lane_block_end),
    .ctl_word128   (lane_word128),
    .pk_valid      (pk_valid[4]),
    .pk_metric     (pk_metric[4]),
    .pk_offset     (pk_offset[4]),
    .pk_ca_i       (pk_ca_i[4]),
    .pk_ca_q       (pk_ca_q[4]),
    .pk_cb_i       (pk_cb_i[4]),
    .pk_cb_q       (pk_cb_q[4]),
    .pk_lag_i      (pk_lag_i[4]),
    .pk_lag_q      (pk_lag_q[4]),
    .clk_sel_w     (clk_sel_w[4]),
    .clk_sel_n     (clk_sel_n[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8])
  );

  acq_lane u_lane5 (
    .clk_w         (clk_w),
    .clk_n         (clk_n),
    .scan_clk      (scan_clk),
    .rate_sel      (rate_sel),
    .test_mode     (test_mode),
    .acq_rst_n     (acq_rst_n),
    .smp_data      (lane_data[5]),
    .smp_valid     (lane_valid),
    .ctl_clear     (lane_clear),
    .ctl_block_end (lane_block_end),
    .ctl_word128   (lane_word128),
    .pk_valid      (pk_valid[5]),
    .pk_metric     (pk_metric[5]),
    .pk_offset     (pk_offset[5]),
    .pk_ca_i       (pk_ca_i[5]),
    .pk_ca_q       (pk_ca_q[5]),
    .pk_cb_i       (pk_cb_i[5]),
    .pk_cb_q       (pk_cb_q[5]),
    .pk_lag_i      (pk_lag_i[5]),
    .pk_lag_q      (pk_lag_q[5]),
    .clk_sel_w     (clk_sel_w[5]),
    .clk_sel_n     (clk_sel_n[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10])
  );

  acq_lane u_lane6 (
    .clk_w         (clk_w),
    .clk_n         (clk_n),
    .scan_clk      (scan_clk),
    .rate_sel      (rate_sel),
    .test_mode     (test_mode),
    .acq_rst_n     (acq_rst_n),
    .smp_data      (lane_data[6]),
    .smp_valid     (lane_valid),
    .ctl_clear     (lane_clear),
    .ctl_block_end (lane_block_end),
    .ctl_word128   (lane_word128),
    .pk_valid      (pk_valid[6]),
    .pk_metric     (pk_metric[6]),
    .pk_offset     (pk_offset[6]),
    .pk_ca_i       (pk_ca_i[6]),
    .pk_ca_q       (pk_ca_q[6]),
    .pk_cb_i       (pk_cb_i[6]),
    .pk_cb_q       (pk_cb_q[6]),
    .pk_lag_i      (pk_lag_i[6]),
    .pk_lag_q      (pk_lag_q[6]),
    .clk_sel_w     (clk_sel_w[6]),
    .clk_sel_n     (clk_sel_n[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12])
  );

  acq_lane u_lane7 (
    .clk_w         (clk_w),
    .clk_n         (clk_n),
    .scan_clk      (scan_clk),
    .rate_sel      (rate_sel),
    .test_mode     (test_mode),
    .acq_rst_n     (acq_rst_n),
    .smp_data      (lane_data[7]),
    .smp_valid     (lane_valid),
    .ctl_clear     (lane_clear),
    .ctl_block_end (lane_block_end),
    .ctl_word128   (lane_word128),
    .pk_valid      (pk_valid[7]),
    .pk_metric     (pk_metric[7]),
    .pk_offset     (pk_offset[7]),
    .pk_ca_i       (pk_ca_i[7]),
    .pk_ca_q       (pk_ca_q[7]),
    .pk_cb_i       (pk_cb_i[7]),
    .pk_cb_q       (pk_cb_q[7]),
    .pk_lag_i      (pk_lag_i[7]),
    .pk_lag_q      (pk_lag_q[7]),
    .clk_sel_w     (clk_sel_w[7]),
    .clk_sel_n     (clk_sel_n[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14])
  );

  assign clk_sel_w[8] = sel_w;
  assign clk_sel_n[8] = sel_n;
  assign scan_out[17:16] = 2'b00;

  // control
  acq_control u_control (
    .clk          (clk_acq),
    .rst_n        (acq_reset_n),
    .rate_sel     (rate_sel),
    .clk_sel_w    (clk_sel_w),
    .clk_sel_n    (clk_sel_n),
    .input_valid  (input_valid),
    .block_end    (block_end),
    .clear        (clear),
    .word128      (word128),
    .pk_valid     (pk_valid),
    .pk_metric    (pk_metric),
    .pk_offset    (pk_offset),
    .pk_ca_i      (pk_ca_i),
    .pk_ca_q      (pk_ca_q),
    .pk_cb_i      (pk_cb_i),
    .pk_cb_q      (pk_cb_q),
    .pk_lag_i     (pk_lag_i),
    .pk_lag_q     (pk_lag_q),
    .cap_valid    (cap_valid),
    .cap_vec      (cap_vec),
    .cap_enable   (cap_enable),
    .cap_arm      (cap_arm),
    .cap_fs       (cap_fs),
    .cap_done     (cap_done),
    .abort        (abort),
    .idle_port    (idle_port),
    .est_done     (est_done),
    .enable       (enable),
    .threshold    (threshold),
    .engine_state (engine_state),
    .mode_n       (mode_n),
    .rpt_data     (rpt_data),
    .rpt_valid    (rpt_valid)
  );

  // registers
  acq_apb u_apb (
    .clk          (apb_clk),
    .rst_n        (apb_reset_n),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .pstrb        (pstrb),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .acq_clk      (clk_acq),
    .acq_rst_n    (acq_reset_n),
    .enable       (enable),
    .threshold    (threshold),
    .engine_state (engine_state),
    .est_valid    (est_valid),
    .est_front    (est_front),
    .mode_n       (mode_n),
    .ld_req       (ld_req),
    .ld_sel       (ld_sel),
    .ld_addr      (ld_addr),
    .ld_data      (ld_data),
    .ld_ack       (ld_ack)
  );

  // capture, FFT, estimate
  acq_estimator u_estimator (
    .clk        (clk_acq),
    .rst        (~acq_reset_n),
    .cap_valid  (cap_valid),
    .cap_vec    (cap_vec),
    .cap_data   (input_data),
    .cap_enable (cap_enable),
    .cap_arm    (cap_arm),
    .cap_fs     (cap_fs),
    .cap_done   (cap_done),
    .abort      (abort),
    .idle_port  (idle_port),
    .est_busy   (),
    .est_done   (est_done),
    .est_valid  (est_valid),
    .est_front  (est_front),
    .ld_req     (ld_req),
    .ld_sel     (ld_sel),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data),
    .ld_ack     (ld_ack),
    .ld_busy    (),
    .est_raddr  (est_raddr),
    .est_ren    (est_ren),
    .est_rdata  (est_rdata),
    .est_rvalid (est_rvalid),
    .est_ready  (est_ready),
    .scan_en    (scan_en)
  );

endmodule
