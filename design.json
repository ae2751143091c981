{
  "top": "acq_top",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_apb.sv",
    "rtl/acq_apb_agent.sv",
    "rtl/acq_arbiter.sv",
    "rtl/acq_butterfly.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_clock_mux.sv",
    "rtl/acq_control.sv",
    "rtl/acq_cordic.sv",
    "rtl/acq_correlator.sv",
    "rtl/acq_est_port.sv",
    "rtl/acq_estimator.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_ingress.sv",
    "rtl/acq_lag.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_lane_window.sv",
    "rtl/acq_magnitude.sv",
    "rtl/acq_pclk_mux.sv",
    "rtl/acq_peak_hold.sv",
    "rtl/acq_perbin.sv",
    "rtl/acq_ram_256x64.sv",
    "rtl/acq_ram_64x28.sv",
    "rtl/acq_regfile_64x64.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_scheduler.sv",
    "rtl/acq_sync2.sv",
    "rtl/acq_top.sv",
    "rtl/acq_tracker.sv",
    "rtl/acq_twiddle.sv",
    "rtl/acq_word128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_w",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_n",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "acq_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/models/fakeregfile_64x64.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_64x28.v",
      "tb/acq_tb_apb_master.sv",
      "tb/acq_tb_equalizer.sv",
      "tb/acq_tb_monitor.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_w +case=workload_w",
      "+test=workload_n +case=workload_n",
      "+test=rate_switch +case=workload_w,workload_n,dr6_w",
      "+test=reset_acq +case=workload_w,workload_n",
      "+test=reset_apb +case=workload_n",
      "+test=apb +case=workload_w +scan_period_ns=7.3",
      "+test=dr1 +case=dr1_w,dr1_n,step_end_w,step_end_n,drift_miss_w,drift_miss_n,drift_misses_w,drift_misses_n",
      "+test=dr4 +case=dr4,dr5,dr4_n,weak_flip_w,late_marker_w,stale_window_w,stale_window_n,kept_split_w",
      "+test=dr6 +case=dr6_w,dr6_n,lag_miss_w,lag_miss_n,marker_fade_w,marker_fade_n,marker_fades_w,marker_fades_n,marker_unreported_w,marker_unreported_n,short_block_w,short_block_n",
      "+test=dr8 +case=dr8_cb@",
      "+test=review +case=loss,gaps,gaps_n,margins,threshold,margins_n,decoy,tail_gap_w,second_tail_w",
      "+test=steps +case=step_gap_w,step_gap_n,step_freq_w,step_freq_n,req_w1,req_w2,req_n1,req_n2,window_gaps_w,chain_restart_w"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_64x28",
    "acq_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acq_top.mk",
    "sdc": [
      "constraints/acq_top.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}