`timescale 1ns/1ps
// Mode-switch harness: W to N to W under traffic, then resets in N at several clock phases
module sims_switch_tb;

  localparam real PERIOD_W = 1.0;
  localparam real PERIOD_N = 1.6;
  localparam int  RESTART_CYCLES = 64;
  localparam int  RETURN_CYCLES = 4;
  localparam real TIMEOUT_NS = 20000.0;

  // clocks, asynchronous to one another
  logic clk_w = 1'b0;
  logic clk_n = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #0.3;
    forever #(PERIOD_W / 2.0) clk_w = ~clk_w;
  end

  initial begin
    #0.55;
    forever #(PERIOD_N / 2.0) clk_n = ~clk_n;
  end

  initial begin
    #2.17;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #3.33;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // design
  logic [127:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic [47:0]  rpt_data;
  logic         rpt_valid;
  logic [8:0]   est_raddr = '0;
  logic         est_ren = 1'b0;
  logic [31:0]  est_rdata;
  logic         est_rvalid;
  logic         est_ready;
  logic         presetn = 1'b0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         acq_rst_n = 1'b0;
  logic         rate_sel = 1'b0;
  logic [17:0]  scan_out;

  acq_top dut (
    .clk_w      (clk_w),
    .clk_n      (clk_n),
    .scan_clk   (scan_clk),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .rpt_data   (rpt_data),
    .rpt_valid  (rpt_valid),
    .est_raddr  (est_raddr),
    .est_ren    (est_ren),
    .est_rdata  (est_rdata),
    .est_rvalid (est_rvalid),
    .est_ready  (est_ready),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'h000),
    .pwdata     (32'h0),
    .pstrb      (4'hf),
    .pprot      (3'b000),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .acq_rst_n  (acq_rst_n),
    .rate_sel   (rate_sel),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (18'h0),
    .scan_out   (scan_out)
  );

  // Outputs as the neighbours see them at a raw clock edge: the level of the cycle before it. A
  // short delay keeps a zero-delay update at the same instant out of that sample.
  wire #0.05 rpt_valid_seen = rpt_valid;
  wire [47:0] #0.05 rpt_data_seen = rpt_data;
  wire #0.05 est_rvalid_seen = est_rvalid;
  wire #0.05 est_ready_seen = est_ready;

  // clock mux outputs, the top's and each lane's
`ifdef NETLIST
  `define MUX_OUT(scope) scope.\u_clk_mux.clk_acq
`else
  `define MUX_OUT(scope) scope.u_clk_mux.clk_acq
`endif
  wire [8:0] mux_out = {`MUX_OUT(dut), `MUX_OUT(dut.u_lane7), `MUX_OUT(dut.u_lane6), `MUX_OUT(dut.u_lane5),
                        `MUX_OUT(dut.u_lane4), `MUX_OUT(dut.u_lane3), `MUX_OUT(dut.u_lane2),
                        `MUX_OUT(dut.u_lane1), `MUX_OUT(dut.u_lane0)};
  wire clk_acq = mux_out[8];
  wire lane_clear = dut.u_lane0.ctl_clear;

  logic armed = 1'b0;

  sims_pulse_monitor #(.NAME("u_clk_mux")) u_top_monitor (.clk(mux_out[8]), .armed(armed), .rate_sel(rate_sel));

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane_monitor
    sims_pulse_monitor #(.NAME($sformatf("u_lane%0d.u_clk_mux", lane))) u_monitor (
      .clk      (mux_out[lane]),
      .armed    (armed),
      .rate_sel (rate_sel)
    );
  end

  // Golay words: Ga64 in W, Ga128 = [Ga64 Gb64] in N
  int ga [128];
  int gb [128];

  initial begin
    int length;
    ga[0] = 1;
    gb[0] = 1;
    for (length = 1; length < 128; length *= 2) begin
      for (int i = 0; i < length; i++) begin
        ga[length + i] = gb[i];
        gb[length + i] = -gb[i];
        gb[i] = ga[i];
      end
    end
  end

  // Deserializer: one vector every cycle on the raw clock of its mode. It follows rate_sel at the
  // next edge of the new clock and starts a stream of preamble words there. The very first stream
  // holds a whole frame (12 words, the end marker, the field) so that an estimate is made.
  logic smp_sel = 1'b0;
  bit   first_frame = 1'b1;
  int   stream_sample = 0;

  function automatic logic [15:0] sample(input int index, input bit mode_n, input bit frame);
    int length = mode_n ? 128 : 64;
    int word = index / length;
    int chip = ga[index % length];
    if (frame && word == 12) chip = -chip;
    if (frame && word > 12 && word <= 12 + 512 / length) begin
      return {8'($urandom_range(80) - 40), 8'($urandom_range(80) - 40)};
    end
    return {8'(20 * chip), 8'(40 * chip)};
  endfunction

  task automatic send_vector(input bit mode_n);
    logic [127:0] vector;
    for (int s = 0; s < 8; s++) vector[16 * s +: 16] = sample(stream_sample + s, mode_n, first_frame);
    stream_sample += 8;
    smp_data <= #0.1 vector;
    smp_valid <= #0.1 1'b1;
  endtask

  bit traffic = 1'b0;

  always @(posedge clk_w) begin
    if (traffic && smp_sel == 1'b1 && rate_sel == 1'b0) begin
      smp_sel = 1'b0;
      first_frame = 1'b0;
      stream_sample = 0;
    end
    if (traffic && smp_sel == 1'b0) send_vector(1'b0);
  end

  always @(posedge clk_n) begin
    if (traffic && smp_sel == 1'b0 && rate_sel == 1'b1) begin
      smp_sel = 1'b1;
      first_frame = 1'b0;
      stream_sample = 0;
    end
    if (traffic && smp_sel == 1'b1) send_vector(1'b1);
  end

  // Equalizer: reads on the raw clock of its mode while est_ready shows 1. After rate_sel moves
  // it keeps the old clock until the port has idled and every read has returned.
  logic eq_sel = 1'b0;
  int   eq_edges = 0;
  int   eq_change_edges = 0;
  int   pending [$];
  int   reads = 0;
  int   returns = 0;
  int   late_returns = 0;
  int   read_faults = 0;

  task automatic read_fault(input string what);
    if (read_faults < 5) $display("FAIL estimate port: %s at %0.3f ns", what, $realtime);
    read_faults++;
  endtask

  task automatic equalizer_edge();
    eq_edges++;
    if (!armed) return;
    if (est_rvalid_seen === 1'b1) begin
      if (pending.size() == 0) read_fault("est_rvalid without an accepted read");
      else begin
        if (eq_edges - pending[0] != 3) late_returns++;
        void'(pending.pop_front());
        returns++;
      end
    end
    else if (est_rvalid_seen !== 1'b0) read_fault($sformatf("est_rvalid is %b", est_rvalid_seen));
    while (pending.size() != 0 && eq_edges - pending[0] >= RETURN_CYCLES) begin
      read_fault($sformatf("read accepted %0d cycles ago got no est_rvalid", eq_edges - pending[0]));
      void'(pending.pop_front());
    end
    if (est_ren === 1'b1 && est_ready_seen === 1'b1) begin
      pending.push_back(eq_edges);
      reads++;
    end

    // follow the mode once the port is quiet
    if (rate_sel != eq_sel) begin
      eq_change_edges++;
      if (eq_change_edges >= 4 && est_ready_seen === 1'b0 && est_rvalid_seen === 1'b0 && pending.size() == 0) begin
        eq_sel = rate_sel;
        eq_change_edges = 0;
      end
    end
    est_ren <= #0.1 traffic && ($urandom_range(3) != 0);
    est_raddr <= #0.1 9'($urandom);
  endtask

  always @(posedge clk_w) if (eq_sel == 1'b0) equalizer_edge();
  always @(posedge clk_n) if (eq_sel == 1'b1) equalizer_edge();

  // a reset drops the reads in flight
  always @(negedge acq_rst_n) pending.delete();

  // reports, on the top's clock
  int reports = 0;
  int last_position = -1;
  int position_moves = 0;

  always @(posedge clk_acq) begin
    if (rpt_valid_seen === 1'b1) begin
      reports++;
      if (last_position >= 0 && rpt_data_seen[6:0] != last_position) position_moves++;
      last_position = rpt_data_seen[6:0];
    end
  end

  // lane clears mark each restart, and the period of the top's clock tells its mode
  real clear_ended = 0.0;
  int  clears = 0;
  int  clears_n = 0;
  real acq_edge = 0.0;
  real acq_period = 0.0;

  always @(posedge clk_acq) begin
    acq_period = $realtime - acq_edge;
    acq_edge = $realtime;
  end

  always @(negedge lane_clear) begin
    clear_ended = $realtime;
    clears++;
    if (acq_period > 1.3 && acq_period < 1.7) clears_n++;
  end

  // port levels during a switch and in reset, sampled between the clock edges
  real idle_from = 1.0e9;
  real busy_time = 1.0e9;
  int  idle_faults = 0;
  int  unknown_faults = 0;
  real reset_fell = 1.0e9;
  string phase = "start";

  initial begin
    #0.025;
    forever begin
      #0.1;
      if ($realtime > idle_from && busy_time > 1.0e8 && (rpt_valid !== 1'b0 || est_ready !== 1'b0)) begin
        busy_time = $realtime;
      end
      if (!acq_rst_n && $realtime > reset_fell + 0.1) begin
        if (rpt_valid !== 1'b0 || est_ready !== 1'b0 || est_rvalid !== 1'b0) begin
          if (idle_faults < 5) $display("FAIL %s: valid output high in reset at %0.3f ns", phase, $realtime);
          idle_faults++;
        end
      end
      if (armed && $isunknown({rpt_valid, est_rvalid, est_ready})) begin
        if (unknown_faults < 5) begin
          $display("FAIL %s: rpt_valid %b est_rvalid %b est_ready %b at %0.3f ns", phase, rpt_valid, est_rvalid,
                   est_ready, $realtime);
        end
        unknown_faults++;
      end
    end
  end

  // steps, with reset phases from just after a clk_n rise to just before the next
  int  failures = 0;
  real phases [6] = '{0.05, 0.35, 0.70, 0.90, 1.25, 1.55};

  task automatic check(input bit ok, input string what);
    if (ok) $display("PASS %s", what);
    else begin
      $display("FAIL %s", what);
      failures++;
    end
  endtask

  task automatic wait_reports(input int count, input real limit_ns, output bit ok);
    int target = reports + count;
    real start = $realtime;
    ok = 1'b0;
    while ($realtime - start < limit_ns) begin
      #1.0;
      if (reports >= target) begin
        ok = 1'b1;
        break;
      end
    end
  endtask

  task automatic rate_switch(input bit to_n, input real offset_ns);
    bit ok;
    real pin_time;
    real period_new = to_n ? PERIOD_N : PERIOD_W;
    int clears_before;
    int reports_before;
    string name;

    clears_before = clears;
    name = to_n ? "W to N" : "N to W";
    phase = name;
    if (to_n) @(posedge clk_w);
    else @(posedge clk_n);
    #(offset_ns);
    rate_sel = to_n;
    pin_time = $realtime;

    // cycle 1 begins at the third or fourth old edge after the pin moved
    repeat (4) begin
      if (to_n) @(posedge clk_w);
      else @(posedge clk_n);
    end
    idle_from = $realtime + 0.01;

    // restart: the end of the lane clear in the new mode
    while (clears == clears_before && $realtime - pin_time < 4.0 * RESTART_CYCLES * period_new) #1.0;
    check(clears > clears_before && clear_ended - pin_time <= RESTART_CYCLES * period_new,
          $sformatf("%s (rate_sel moved %0.2f ns after an old edge): restart %0.1f cycles after the switch, limit %0d",
                    name, offset_ns, (clear_ended - pin_time) / period_new, RESTART_CYCLES));

    // the lanes see the clear one cycle after the control, through the broadcast register
    if (busy_time < clear_ended - period_new - 0.01) begin
      $display("FAIL %s: rpt_valid or est_ready high at %0.3f ns, cycle 1 began by %0.3f ns, lane clear ended %0.3f ns",
               name, busy_time, idle_from, clear_ended);
      idle_faults++;
    end
    idle_from = 1.0e9;
    busy_time = 1.0e9;

    // a preamble after the switch is tracked and reported
    reports_before = reports;
    last_position = -1;
    position_moves = 0;
    wait_reports(4, 600.0 * period_new, ok);
    check(ok && position_moves == 0 && last_position < (to_n ? 128 : 64),
          $sformatf("%s: %0d reports after the restart, timing %0d, %0d moves", name, reports - reports_before,
                    last_position, position_moves));
  endtask

  task automatic reset_in_n(input real offset_ns);
    bit ok;
    int clears_before;
    real release_time;

    phase = $sformatf("reset in N at +%0.2f ns", offset_ns);
    @(posedge clk_n);
    #(offset_ns);
    acq_rst_n = 1'b0;
    reset_fell = $realtime;
    repeat (20) @(posedge clk_w);
    #0.37 acq_rst_n = 1'b1;
    release_time = $realtime;
    reset_fell = 1.0e9;

    // the restart after the release ends with a lane clear in N
    clears_before = clears_n;
    while (clears_n == clears_before && $realtime - release_time < 400.0) #1.0;
    last_position = -1;
    position_moves = 0;
    wait_reports(4, 600.0 * PERIOD_N, ok);
    check(clears_n > clears_before && ok && position_moves == 0 && last_position < 128 && last_position >= 0,
          $sformatf("%s: back in N, restart %0.1f N cycles after the release, reports at timing %0d",
                    phase, (clear_ended - release_time) / PERIOD_N, last_position));
  endtask

  initial begin
    bit ok;
    int timing;

    // power-up and release in W
    #40.0;
    presetn = 1'b1;
    @(posedge clk_w);
    #0.43 acq_rst_n = 1'b1;
    repeat (20) @(posedge clk_w);
    armed = 1'b1;
    traffic = 1'b1;

    // first frame, its estimate, then tracking in W
    phase = "first frame";
    while (est_ready_seen !== 1'b1 && $realtime < 8000.0) #1.0;
    check(est_ready_seen === 1'b1, $sformatf("first estimate ready at %0.1f ns", $realtime));
    wait_reports(4, 500.0, ok);
    check(ok, $sformatf("tracking in W before the switch, %0d reports, timing %0d", reports, last_position));

    // switches under traffic, the clocks at different phases each time
    rate_switch(1'b1, 0.30);
    timing = 0;
    while (est_ready_seen !== 1'b1 && timing < 200) begin
      @(posedge clk_n);
      timing++;
    end
    check(est_ready_seen === 1'b1, "est_ready up again in N with the estimate kept");
    repeat (40) @(posedge clk_n);
    rate_switch(1'b0, 0.95);
    repeat (40) @(posedge clk_w);
    rate_switch(1'b1, 0.65);

    // resets in N, each at its own phase of clk_n
    foreach (phases[i]) reset_in_n(phases[i]);

    // summary
    phase = "end";
    check(read_faults == 0, $sformatf("estimate port: %0d reads accepted, %0d returned, %0d not after exactly 3 cycles",
                                      reads, returns, late_returns));
    check(reads > 100, "estimate port: reads accepted before and after the switches");
    check(idle_faults == 0, "ports idle through every switch and reset");
    check(unknown_faults == 0, "rpt_valid, est_rvalid, est_ready known throughout");
    failures += u_top_monitor.summary();
    failures += gen_lane_monitor[0].u_monitor.summary();
    failures += gen_lane_monitor[1].u_monitor.summary();
    failures += gen_lane_monitor[2].u_monitor.summary();
    failures += gen_lane_monitor[3].u_monitor.summary();
    failures += gen_lane_monitor[4].u_monitor.summary();
    failures += gen_lane_monitor[5].u_monitor.summary();
    failures += gen_lane_monitor[6].u_monitor.summary();
    failures += gen_lane_monitor[7].u_monitor.summary();
    $display("sims switch: %0d failed checks at %0.1f ns", failures, $realtime);
    if (failures != 0) $error("mode-switch simulation failed");
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("FAIL sims switch: watchdog at %0.1f ns in %s", $realtime, phase);
    $error("mode-switch simulation timed out");
    $finish;
  end

endmodule
