`timescale 1ns/1ps
// Four-state reset harness: no control output of acq_top may be unknown once a reset has acted
module sims_reset_tb;

  // Every flop and memory starts at X. acq_rst_n must act on the valid outputs at once, which in
  // this zero-delay run means before the next clock edge, and on every other acquisition-side
  // output within its minimum length of 16 clk_w cycles. presetn must act on the APB outputs
  // within its minimum length of 2 pclk cycles.
  localparam real VALID_NS = 0.1;
  localparam real ACQ_RESET_NS = 16.0;
  localparam real APB_RESET_NS = 20.0;
  localparam real STEP_NS = 0.1;

  // clocks, asynchronous to one another
  logic clk_w = 1'b0;
  logic clk_n = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #0.3;
    forever #0.5 clk_w = ~clk_w;
  end

  initial begin
    #0.55;
    forever #0.8 clk_n = ~clk_n;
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
  logic         presetn;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = 4'hf;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         acq_rst_n;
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
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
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

  // traffic on the raw clock of the mode
  logic traffic = 1'b0;
  wire  raw_clk = rate_sel ? clk_n : clk_w;

  always @(posedge raw_clk) begin
    if (traffic) begin
      smp_valid <= #0.1 1'b1;
      smp_data <= #0.1 {$urandom, $urandom, $urandom, $urandom};
      est_ren <= #0.1 $urandom_range(1);
      est_raddr <= #0.1 9'($urandom);
    end
  end

  // APB read
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    psel <= #0.5 1'b1;
    paddr <= #0.5 address;
    @(posedge pclk);
    penable <= #0.5 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    data = prdata;
    psel <= #0.5 1'b0;
    penable <= #0.5 1'b0;
  endtask

  // checks
  real acq_reset_fell = 0.0;
  real apb_reset_fell = 0.0;
  int  failures = 0;
  int  valid_faults = 0;
  int  acq_faults = 0;
  int  apb_faults = 0;
  int  scan_faults = 0;
  string phase = "power-up";

  task automatic fault(inout int count, input string what);
    if (count < 5) begin
      $display("FAIL %s: %s at %0.2f ns (%s)", phase, what, $realtime, mode_name());
    end
    count++;
  endtask

  function automatic string mode_name();
    return rate_sel ? "N" : "W";
  endfunction

  // sampled between clock edges, which all fall on multiples of 0.05 ns
  initial begin
    #0.025;
    forever begin
      #STEP_NS;
      if (!acq_rst_n && $realtime >= acq_reset_fell + VALID_NS) begin
        if (rpt_valid !== 1'b0) fault(valid_faults, $sformatf("rpt_valid is %b in reset", rpt_valid));
        if (est_rvalid !== 1'b0) fault(valid_faults, $sformatf("est_rvalid is %b in reset", est_rvalid));
        if (est_ready !== 1'b0) fault(valid_faults, $sformatf("est_ready is %b in reset", est_ready));
      end
      if ($realtime >= acq_reset_fell + ACQ_RESET_NS) begin
        if ($isunknown({rpt_valid, est_rvalid, est_ready})) begin
          fault(acq_faults, $sformatf("rpt_valid %b est_rvalid %b est_ready %b", rpt_valid, est_rvalid, est_ready));
        end
        if ($isunknown(scan_out)) fault(scan_faults, $sformatf("scan_out is %b", scan_out));
      end
      if ($realtime >= apb_reset_fell + APB_RESET_NS && $isunknown({pready, pslverr})) begin
        fault(apb_faults, $sformatf("pready %b pslverr %b", pready, pslverr));
      end
    end
  end

  task automatic report(input string name, input int count);
    if (count == 0) $display("PASS %s", name);
    else begin
      $display("FAIL %s: %0d samples", name, count);
      failures++;
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_w);
  endtask

  // sequence
  logic [31:0] data;

  initial begin
    if (!$value$plusargs("rate_sel=%d", rate_sel)) rate_sel = 1'b0;
    $display("sims reset: mode %s from power-up, both resets low with every flop and memory at X", mode_name());

    // power-up: the reset pins go from unknown to low once every process waits on them
    #0.005;
    $display("sims reset: at %0.3f ns rpt_valid %b est_rvalid %b est_ready %b pready %b pslverr %b", $realtime,
             rpt_valid, est_rvalid, est_ready, pready, pslverr);
    #0.005;
    presetn = 1'b0;
    acq_rst_n = 1'b0;
    acq_reset_fell = $realtime;
    apb_reset_fell = $realtime;
    wait_cycles(40);
    #0.37 presetn = 1'b1;
    wait_cycles(3);
    #0.61 acq_rst_n = 1'b1;
    phase = "after release";
    wait_cycles(60);
    traffic = 1'b1;
    apb_read(12'h000, data);
    wait_cycles(200);
    apb_read(12'h00C, data);
    if (data[4] !== rate_sel) begin
      $display("FAIL STATUS reads %h after the release, mode N should be %b", data, rate_sel);
      failures++;
    end
    else $display("PASS STATUS reads %h after the release (mode %s)", data, mode_name());

    // acq_rst_n alone, under traffic
    phase = "acq_rst_n alone";
    #0.43 acq_rst_n = 1'b0;
    acq_reset_fell = $realtime;
    wait_cycles(20);
    #0.29 acq_rst_n = 1'b1;
    wait_cycles(150);

    // presetn alone
    phase = "presetn alone";
    #0.71 presetn = 1'b0;
    apb_reset_fell = $realtime;
    wait_cycles(30);
    #0.13 presetn = 1'b1;
    wait_cycles(30);
    apb_read(12'h000, data);
    apb_read(12'h00C, data);
    wait_cycles(100);

    report($sformatf("valid outputs 0 within %0.1f ns of acq_rst_n falling (mode %s)", VALID_NS, mode_name()),
           valid_faults);
    report($sformatf("rpt_valid, est_rvalid, est_ready known from %0.0f ns after acq_rst_n fell (mode %s)",
                     ACQ_RESET_NS, mode_name()), acq_faults);
    report($sformatf("scan_out known in functional mode from %0.0f ns after acq_rst_n fell (mode %s, %b at the end)",
                     ACQ_RESET_NS, mode_name(), scan_out), scan_faults);
    report($sformatf("pready, pslverr known from %0.0f ns after presetn fell (mode %s)", APB_RESET_NS, mode_name()),
           apb_faults);
    $display("sims reset: %0d failed checks", failures);
    if (failures != 0) $error("reset simulation failed");
    $finish;
  end

endmodule
