`timescale 1ns/1ps
// Top-level testbench of the acquisition engine
//
// Each run plays one or more cases of the reference model through the sample pins, one stimulus line a cycle
// on the raw clock of the case's mode, and checks reports, estimates and registers at the ports only. The run
// (+test=NAME) adds the resets, rate switches and register collisions that it is about; +case=A,B,... names
// the cases in tests/cases/ that it plays, in order. +words=FILE replaces the cases' own list of words.
module acq_tb;
  import acq_pkg::*;

  localparam int MAX_LINES = 65536;
  localparam int MAX_CASES = 12;
  localparam int START_CYCLES_W = 16;
  localparam int START_CYCLES_N = 64;
  localparam int SWITCH_CYCLES = 64;
  localparam int DRAIN_CYCLES = 6000;
  // An acquisition-side access takes 5 pclk wait states while clk_acq runs far faster than pclk. Two of them,
  // with a margin of 2, cover the configuration resend after an acq reset and the access behind it.
  localparam int RESTART_WAITS = 12;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TWIDDLE = 12'h100;
  localparam logic [11:0] ADDR_REF = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h4143_5101;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_4000 << (2 * (acq_pkg::CORR_BITS - 4));

  // clocks, asynchronous to one another
  real period_w;
  real period_n;
  real period_p;
  real period_s;
  logic clk_w;
  logic clk_n;
  logic pclk;
  logic scan_clk;

  initial begin
    period_w = 1.0;
    if (!$value$plusargs("period_ns=%f", period_w))
      period_w = 1.0;
    clk_w = 1'b0;
    #0.3;
    forever #(period_w / 2.0) clk_w = ~clk_w;
  end

  initial begin
    period_n = 1.6;
    clk_n = 1'b0;
    #0.55;
    forever #(period_n / 2.0) clk_n = ~clk_n;
  end

  initial begin
    period_p = 10.0;
    pclk = 1'b0;
    #2.17;
    forever #(period_p / 2.0) pclk = ~pclk;
  end

  // scan_clk toggles in every run although test_mode stays 0. A run can give it another period
  // (+scan_period_ns), so that a leak into the APB clock adds edges that pclk does not have.
  initial begin
    period_s = 10.0;
    if (!$value$plusargs("scan_period_ns=%f", period_s))
      period_s = 10.0;
    scan_clk = 1'b0;
    #3.33;
    forever #(period_s / 2.0) scan_clk = ~scan_clk;
  end

  // design
  logic [127:0]           smp_data;
  logic                   smp_valid;
  logic [47:0]            rpt_data;
  logic                   rpt_valid;
  logic [8:0]             est_raddr;
  logic                   est_ren;
  logic [31:0]            est_rdata;
  logic                   est_rvalid;
  logic                   est_ready;
  logic                   presetn;
  logic                   psel;
  logic                   penable;
  logic                   pwrite;
  logic [11:0]            paddr;
  logic [31:0]            pwdata;
  logic [3:0]             pstrb;
  logic [2:0]             pprot;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;
  logic                   acq_rst_n;
  logic                   rate_sel;
  logic                   test_mode;
  logic                   scan_en;
  logic [TOP_CHAINS-1:0]  scan_in;
  logic [TOP_CHAINS-1:0]  scan_out;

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
    .pprot      (pprot),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .acq_rst_n  (acq_rst_n),
    .rate_sel   (rate_sel),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // bench components
  acq_tb_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .pprot   (pprot),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  acq_tb_equalizer u_equalizer (
    .clk_w      (clk_w),
    .clk_n      (clk_n),
    .acq_rst_n  (acq_rst_n),
    .est_ready  (est_ready),
    .est_rvalid (est_rvalid),
    .est_rdata  (est_rdata),
    .est_ren    (est_ren),
    .est_raddr  (est_raddr)
  );

  acq_tb_monitor u_monitor (
    .clk_w      (clk_w),
    .clk_n      (clk_n),
    .acq_rst_n  (acq_rst_n),
    .rpt_data   (rpt_data),
    .rpt_valid  (rpt_valid),
    .est_rvalid (est_rvalid),
    .est_ready  (est_ready)
  );

  // run state
  int    errors;
  string test;
  string case_names [0:MAX_CASES-1];
  int    case_count;
  int    mode;
  real   watchdog_ns;

  // current case
  string case_dir;
  string case_name;
  logic [31:0]  meta [0:15];
  logic [128:0] stim [0:MAX_LINES-1];
  logic [27:0]  twiddle [0:63];
  logic [31:0]  reference [0:511];
  int    stim_lines;
  int    report_count;
  int    estimate_count;
  int    word_count;
  string words_file;

  // memory contents written into the design
  logic [27:0]  twiddle_loaded [0:63];
  logic [31:0]  reference_loaded [0:511];
  bit    memories_loaded;
  logic [31:0]  threshold_loaded;

  // traffic
  bit    driving;
  bit    abort_traffic;
  int    current_line;
  bit    in_acq_reset;
  real   traffic_start_ns;
  real   traffic_end_ns;

  task automatic fail(string text);
    errors++;
    $error("bench at %0.3f ns: %s", $realtime, text);
  endtask

  function automatic real period();
    return (mode == 1) ? period_n : period_w;
  endfunction

  task automatic next_edge(output real start);
    if (mode == 1)
      @(posedge clk_n);
    else
      @(posedge clk_w);
    start = $realtime;
  endtask

  task automatic wait_cycles(int count);
    real start;
    repeat (count) next_edge(start);
  endtask

  // watchdog
  initial begin
    watchdog_ns = 1.0e6;
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // ------------------------------------------------------------------------------------------------------
  // APB
  // ------------------------------------------------------------------------------------------------------

  // Accesses that the acquisition side answers wait several cycles, every other one exactly one.
  function automatic bit acq_side(bit write, logic [11:0] address, logic [3:0] strobe);
    if (in_acq_reset || address[1:0] != 2'b00)
      return 0;
    if (write && strobe != 4'b1111)
      return 0;
    if (!write)
      return address == ADDR_STATUS;
    return (address >= ADDR_TWIDDLE && address < ADDR_TWIDDLE + 12'h100) || (address >= ADDR_REF && address[2]);
  endfunction

  task automatic check_waits(bit write, logic [11:0] address, logic [3:0] strobe, int waits, string what);
    if (acq_side(write, address, strobe)) begin
      if (waits < 1)
        fail($sformatf("APB %s at 0x%03h ended without wait state", what, address));
    end else if (waits != 1) begin
      fail($sformatf("APB %s at 0x%03h ended after %0d wait states, expected 1", what, address, waits));
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, bit expect_error,
                           string what);
    logic [31:0] read_data;
    logic error;
    int   waits;
    bit   abandoned;
    u_apb.transfer(1'b1, address, data, strobe, read_data, error, waits, abandoned);
    if (abandoned)
      fail($sformatf("APB write %s at 0x%03h abandoned", what, address));
    else if (error !== expect_error)
      fail($sformatf("APB write %s at 0x%03h: pslverr %b, expected %b", what, address, error, expect_error));
    else
      check_waits(1'b1, address, strobe, waits, {"write ", what});
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error, output int waits);
    bit abandoned;
    u_apb.transfer(1'b0, address, 32'd0, 4'b0000, data, error, waits, abandoned);
    if (abandoned)
      fail($sformatf("APB read at 0x%03h abandoned", address));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, bit expect_error,
                           string what);
    logic [31:0] data;
    logic error;
    int   waits;
    apb_read(address, data, error, waits);
    check_waits(1'b0, address, 4'b0000, waits, {"read ", what});
    if (error !== expect_error)
      fail($sformatf("APB read %s at 0x%03h: pslverr %b, expected %b", what, address, error, expect_error));
    else if (expect_error && data !== 32'd0)
      fail($sformatf("APB read %s at 0x%03h: prdata %08h with pslverr, expected 0", what, address, data));
    else if (!expect_error && (data & mask) !== (expected & mask))
      fail($sformatf("APB read %s at 0x%03h: %08h, expected %08h under mask %08h", what, address, data, expected,
                     mask));
  endtask

  // STATUS: [1:0] state, [2] estimate valid, [3] front buffer, [4] mode N
  task automatic read_status(output logic [31:0] status);
    logic error;
    int   waits;
    apb_read(ADDR_STATUS, status, error, waits);
    if (error !== 1'b0)
      fail("STATUS read ended with pslverr");
  endtask

  task automatic check_status(int state, int estimate_valid, string what);
    logic [31:0] status;
    read_status(status);
    if (state >= 0 && int'(status[1:0]) != state)
      fail($sformatf("STATUS %s: state %0d, expected %0d", what, status[1:0], state));
    if (estimate_valid >= 0 && int'(status[2]) != estimate_valid)
      fail($sformatf("STATUS %s: estimate valid %0d, expected %0d", what, status[2], estimate_valid));
    if (int'(status[4]) != mode)
      fail($sformatf("STATUS %s: mode %0d, expected %0d", what, status[4], mode));
    if (status[31:5] !== 27'd0)
      fail($sformatf("STATUS %s: %08h has bits above 4 set", what, status));
  endtask

  // STATE is one of two values, for reads whose sampling cycle is not known to the bench
  task automatic check_status_in(logic [1:0] first, logic [1:0] second, string what);
    logic [31:0] status;
    read_status(status);
    if (status[1:0] !== first && status[1:0] !== second)
      fail($sformatf("STATUS %s: state %0d, expected %0d or %0d", what, status[1:0], first, second));
  endtask

  task automatic write_twiddle(int entry, logic [27:0] value, bit expect_error, string what);
    apb_write(ADDR_TWIDDLE + 12'(4 * entry), {4'd0, value}, 4'b1111, expect_error, what);
  endtask

  task automatic write_reference(int word, logic [31:0] low, logic [31:0] high, bit expect_error, string what);
    apb_write(ADDR_REF + 12'(8 * word), low, 4'b1111, 1'b0, what);
    apb_write(ADDR_REF + 12'(8 * word + 4), high, 4'b1111, expect_error, what);
  endtask

  // Twiddles and reference spectrum, only the words that differ from what the design holds.
  task automatic load_memories();
    int written;
    written = 0;
    for (int m = 0; m < 64; m++) begin
      if (!memories_loaded || twiddle_loaded[m] !== twiddle[m]) begin
        write_twiddle(m, twiddle[m], 1'b0, "twiddle");
        twiddle_loaded[m] = twiddle[m];
        written++;
      end
    end
    for (int k = 0; k < 256; k++) begin
      if (!memories_loaded || reference_loaded[k] !== reference[k] || reference_loaded[k + 256] !== reference[k + 256])
      begin
        write_reference(k, reference[k], reference[k + 256], 1'b0, "reference");
        reference_loaded[k] = reference[k];
        reference_loaded[k + 256] = reference[k + 256];
        written++;
      end
    end
    memories_loaded = 1;
    $display("bench: %0d memory words loaded for case %s at %0.1f ns", written, case_name, $realtime);
  endtask

  task automatic set_threshold();
    if (threshold_loaded !== meta[3]) begin
      apb_write(ADDR_THRESHOLD, meta[3], 4'b1111, 1'b0, "THRESHOLD");
      apb_check(ADDR_THRESHOLD, meta[3], 32'hFFFF_FFFF, 1'b0, "THRESHOLD");
      threshold_loaded = meta[3];
    end
  endtask

  // ------------------------------------------------------------------------------------------------------
  // cases and traffic
  // ------------------------------------------------------------------------------------------------------

  task automatic read_case(int index);
    case_name = case_names[index];
    case_dir = {"tests/cases/", case_name, "/"};
    meta[0] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "meta.hex"}, meta);
    if (meta[0] === 32'hFFFF_FFFF || $isunknown(meta[0])) begin
      fail($sformatf("case %s: no meta.hex", case_name));
      finish_run();
    end
    stim_lines = int'(meta[0]);
    report_count = int'(meta[4]);
    estimate_count = int'(meta[5]);
    word_count = int'(meta[14]);
    if (stim_lines > MAX_LINES || stim_lines < 1) begin
      fail($sformatf("case %s: %0d stimulus lines", case_name, stim_lines));
      finish_run();
    end
    if (int'(meta[2]) != CORR_BITS)
      fail($sformatf("case %s was made for CORR_BITS %0d, the design has %0d", case_name, meta[2], CORR_BITS));
    $readmemh({case_dir, "stim.hex"}, stim, 0, stim_lines - 1);
    $readmemh({case_dir, "twiddle.hex"}, twiddle);
    $readmemh({case_dir, "ref.hex"}, reference);
    $display("bench: case %s, %0d lines, mode %s, CORR_BITS %0d, THRESHOLD %08h, %0d reports, %0d estimates",
             case_name, stim_lines, meta[1] != 0 ? "N" : "W", meta[2], meta[3], report_count, estimate_count);
  endtask

  // '@' in a case name stands for the package's CORR_BITS
  function automatic string with_corr_bits(string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++)
      result = (name[i] == "@") ? {result, $sformatf("%0d", CORR_BITS)} : {result, name.substr(i, i)};
    return result;
  endfunction

  function automatic int case_mode(int index);
    logic [31:0] other [0:15];
    other[1] = 32'd0;
    $readmemh({"tests/cases/", case_names[index], "/meta.hex"}, other);
    return int'(other[1]);
  endfunction

  // Expectations of the case for the checkers; the traffic clock must already be the case's.
  task automatic open_segment();
    if (int'(meta[1]) != mode)
      fail($sformatf("case %s needs mode %0d, the bench is in mode %0d", case_name, meta[1], mode));
    u_monitor.load(case_dir, case_name, mode, report_count, estimate_count);
    if (meta[15][0])
      u_monitor.load_requirement((words_file != "") ? words_file : {case_dir, "words.hex"},
                                 (words_file != "") ? -1 : word_count);
    else if (words_file != "")
      u_monitor.load_words(words_file, -1);
    else if (word_count > 0)
      u_monitor.load_words({case_dir, "words.hex"}, word_count);
    u_equalizer.load(case_dir, case_name, estimate_count);
    abort_traffic = 0;
    current_line = -1;
    driving = 1;
  endtask

  // One stimulus line a cycle from line 0; an abort leaves smp_valid low.
  task automatic drive_stim();
    real start;
    driving = 1;
    if (traffic_start_ns < 0.0)
      traffic_start_ns = $realtime;
    for (int i = 0; i < stim_lines; i++) begin
      next_edge(start);
      #(0.25 * period());
      if (abort_traffic)
        break;
      smp_valid = stim[i][128];
      smp_data = stim[i][127:0];
      u_monitor.line_driven(i, start, stim[i][128]);
      u_equalizer.line_driven(i, start);
      current_line = i;
    end
    if (!abort_traffic) begin
      next_edge(start);
      #(0.25 * period());
    end
    smp_valid = 1'b0;
    driving = 0;
  endtask

  task automatic wait_drain(int limit);
    int count;
    count = 0;
    while (!(u_monitor.finished() && u_equalizer.finished()) && count < limit) begin
      wait_cycles(1);
      count++;
    end
    u_monitor.end_segment();
    u_equalizer.end_segment();
    traffic_end_ns = $realtime;
  endtask

  task automatic wait_line(int line);
    while (driving && current_line < line)
      wait_cycles(1);
  endtask

  task automatic abort_and_wait();
    abort_traffic = 1;
    while (driving)
      wait_cycles(1);
  endtask

  // stimulus line of the block end of expected report i
  function automatic int report_block_line(int index);
    return int'(u_monitor.expected[index][63:48]);
  endfunction

  function automatic int report_word_line(int index);
    return int'(u_monitor.expected[index][79:64]);
  endfunction

  function automatic int field_line(int index);
    return int'(u_equalizer.field_last[index]);
  endfunction

  // ------------------------------------------------------------------------------------------------------
  // resets and rate switches
  // ------------------------------------------------------------------------------------------------------

  // Start of the run: both resets low, then the registers and memories of the first case.
  task automatic power_up();
    real start;

    #20;
    u_monitor.judge = 1;
    u_equalizer.judge = 1;
    #20;
    next_edge(start);
    #(0.25 * period());
    acq_rst_n = 1'b1;
    in_acq_reset = 0;
    @(posedge pclk);
    #1;
    presetn = 1'b1;

    apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID");
    apb_check(ADDR_CTRL, 32'd1, 32'd1, 1'b0, "CTRL after reset");
    apb_check(ADDR_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF, 1'b0, "THRESHOLD after reset");
    set_threshold();
    load_memories();
    check_status(0, 0, "after load");
  endtask

  // Start delay after reset release or a rate switch: the lane clear must be over before line 0.
  task automatic start_delay();
    wait_cycles((mode == 1) ? START_CYCLES_N : START_CYCLES_W);
  endtask

  // acq_rst_n low in mid-traffic: valid outputs fall at once, samples and est_ren are ignored, acquisition-side
  // APB accesses end with pslverr after one wait state, and APB-side registers and memory contents are kept.
  task automatic acq_reset(real length);
    real  start;
    real  asserted;
    real  released;
    logic [31:0] data;
    logic error;
    int   waits;
    bit   abandoned;

    next_edge(start);
    #(0.1 * period());
    acq_rst_n = 1'b0;
    in_acq_reset = 1;
    asserted = $realtime;
    u_monitor.cut_segment(start, 0.0);
    u_equalizer.cut_segment();
    abort_and_wait();
    $display("bench: acq_rst_n low at %0.1f ns", asserted);

    fork
      begin
        // samples in reset are ignored
        while (in_acq_reset) begin
          next_edge(start);
          #(0.25 * period());
          if (in_acq_reset) begin
            smp_valid = 1'b1;
            smp_data = {$urandom, $urandom, $urandom, $urandom};
          end
        end
      end
      begin
        #40;
        apb_read(ADDR_STATUS, data, error, waits);
        if (error !== 1'b1 || waits != 1 || data !== 32'd0)
          fail($sformatf("STATUS in acq reset: pslverr %b after %0d wait states, prdata %08h", error, waits, data));
        u_apb.transfer(1'b1, ADDR_TWIDDLE, 32'h0ABC_DEF0, 4'b1111, data, error, waits, abandoned);
        if (error !== 1'b1 || waits != 1)
          fail($sformatf("TWIDDLE write in acq reset: pslverr %b after %0d wait states", error, waits));
        apb_check(ADDR_THRESHOLD, threshold_loaded, 32'hFFFF_FFFF, 1'b0, "THRESHOLD in acq reset");
        while ($realtime < asserted + length)
          @(posedge pclk);
        next_edge(start);
        #(0.1 * period());
        acq_rst_n = 1'b1;
        in_acq_reset = 0;
        released = $realtime;
        smp_valid = 1'b0;
        u_equalizer.probe_next = 1;
        $display("bench: acq_rst_n released at %0.1f ns", $realtime);
      end
    join

    // First access after release: either still refused or already answered from SEARCH. An answer waits for
    // the one resend of CTRL and THRESHOLD and then for its own handshake, and no more.
    apb_read(ADDR_STATUS, data, error, waits);
    if (error === 1'b1) begin
      if (data !== 32'd0)
        fail($sformatf("STATUS right after acq reset: prdata %08h with pslverr", data));
    end else begin
      if (data[2:0] !== 3'd0)
        fail($sformatf("STATUS right after acq reset: %08h, expected SEARCH without estimate", data));
      if (waits > RESTART_WAITS)
        fail($sformatf("STATUS right after acq reset: %0d wait states, at most %0d for two handshakes", waits,
                       RESTART_WAITS));
    end
    // CTRL and THRESHOLD reach the engine again within 8 pclk cycles of the release
    while ($realtime < released + 10 * period_p)
      wait_cycles(1);
    start_delay();
  endtask

  // rate_sel toggled under traffic: reports in flight may still leave for a few cycles, then nothing until the
  // new mode runs; the equalizer keeps reading on the old clock until est_ready falls.
  task automatic rate_switch(int new_mode);
    real  start;
    real  old_period;
    logic [31:0] data;
    logic error;
    int   waits;
    bit   abandoned;

    old_period = period();
    next_edge(start);
    #(0.25 * old_period);
    rate_sel = new_mode[0];
    $display("bench: rate_sel %0d at %0.1f ns", new_mode, $realtime);
    u_monitor.cut_segment(start, 4 * old_period);
    u_equalizer.cut_segment();
    u_equalizer.begin_switch(new_mode);

    fork
      begin
        // the source keeps sending a few vectors before it changes rate
        wait_cycles(4);
        abort_and_wait();
        while ($realtime < start + 4 * old_period)
          wait_cycles(1);
        u_monitor.stop_window = 1;
        u_monitor.mode = new_mode;
        mode = new_mode;
        u_equalizer.probe_permille = 300;
        while ($realtime < start + SWITCH_CYCLES * period())
          wait_cycles(1);
      end
      begin
        // Acquisition-side accesses wait through the clock stop. A table write may meet the abort of an FFT and
        // be refused, so it rewrites the value already loaded.
        apb_check(ADDR_STATUS, 32'd0, 32'd0, 1'b0, "STATUS during the rate switch");
        u_apb.transfer(1'b1, ADDR_TWIDDLE + 12'd4, {4'd0, twiddle_loaded[1]}, 4'b1111, data, error, waits, abandoned);
        if (abandoned || waits < 1)
          fail("TWIDDLE write during the rate switch");
      end
    join
    if (u_equalizer.switching)
      fail("equalizer still on the old clock 64 cycles after the rate switch");
    if (u_equalizer.restore_due)
      fail("est_ready not back 64 cycles after the rate switch");
    u_monitor.stop_window = 0;
    u_equalizer.probe_permille = 200;
  endtask

  // ------------------------------------------------------------------------------------------------------
  // runs
  // ------------------------------------------------------------------------------------------------------

  task automatic play_whole_case();
    open_segment();
    drive_stim();
    wait_drain(DRAIN_CYCLES);
  endtask

  // Cases one after another: a rate switch where the mode changes, else an acq reset between them.
  task automatic run_cases();
    for (int c = 0; c < case_count; c++) begin
      if (c > 0) begin
        read_case(c);
        if (int'(meta[1]) != mode) begin
          rate_switch(int'(meta[1]));
        end else begin
          acq_reset(200.0);
        end
        set_threshold();
        load_memories();
      end
      play_whole_case();
    end
  endtask

  // W, N and W again, each switch under traffic: the first while tracking with the equalizer reading, the
  // second during an FFT, which is dropped while the front estimate stays.
  task automatic run_rate_switch();
    int line;
    int target;

    for (int c = 0; c < case_count; c++) begin
      // line 0 goes out 64 cycles after the switch, unless the tables differ
      if (c > 0) begin
        set_threshold();
        load_memories();
      end
      open_segment();
      if (c == case_count - 1) begin
        fork
          drive_stim();
          check_status(-1, -1, "after the rate switch");
        join
        wait_drain(DRAIN_CYCLES);
      end else begin
        // switch point
        line = stim_lines * 2 / 3;
        if (c == 0 && estimate_count > 0) begin
          target = field_line(0) + 3200;
          for (int r = 0; r < report_count; r++) begin
            if (report_word_line(r) > target && r + 3 < report_count) begin
              line = report_block_line(r + 3) + 24;
              break;
            end
          end
        end else if (estimate_count > 0) begin
          line = field_line(0) + 600;
        end
        if (line >= stim_lines)
          line = stim_lines - 1;
        fork
          drive_stim();
          begin
            check_status(-1, -1, "before the rate switch");
            wait_line(line);
          end
        join_any
        if (!driving)
          fail($sformatf("case %s ended before its rate switch point", case_name));
        rate_switch(case_mode(c + 1));
        u_monitor.end_segment();
        u_equalizer.end_segment();
        read_case(c + 1);
      end
    end
  endtask

  // For each case, acq_rst_n while tracking, during the FFT and during an estimate read burst, then the case
  // once whole. Cases in another mode follow a rate switch.
  task automatic run_reset_acq();
    int line;
    int seen;

    for (int c = 0; c < case_count; c++) begin
      if (c > 0) begin
        read_case(c);
        if (int'(meta[1]) != mode)
          rate_switch(int'(meta[1]));
        set_threshold();
        load_memories();
      end
      for (int step = 0; step < 3; step++) begin
        open_segment();
        case (step)
          0: line = (report_count > 3) ? report_block_line(3) + 2 : stim_lines / 3;
          1: line = (estimate_count > 0) ? field_line(0) + 800 : stim_lines / 2;
          default: line = -1;
        endcase
        if (line >= stim_lines)
          line = stim_lines - 1;
        seen = u_equalizer.estimates_seen;
        fork
          drive_stim();
          begin
            if (line >= 0) begin
              wait_line(line);
            end else begin
              while (u_equalizer.estimates_seen == seen && (driving || !u_equalizer.finished()))
                wait_cycles(1);
              wait_cycles(250);
            end
          end
        join_any
        if (step == 2 && u_equalizer.estimates_seen == seen)
          fail("no estimate to read before the third acq reset");
        acq_reset(150.0);
        u_monitor.end_segment();
        u_equalizer.end_segment();
      end
      play_whole_case();
      check_status(-1, (estimate_count > 0) ? 1 : -1, "after the case");
    end
  endtask

  // presetn alone during an FFT, with a STATUS read in flight: the engine runs on, the registers return to
  // their reset values and the REF_LO holding register to 0.
  task automatic run_reset_apb();
    logic [31:0] data;
    logic error;
    int   waits;
    bit   abandoned;
    int   line;
    int   bin;

    bin = 17;
    open_segment();
    line = (estimate_count > 0) ? field_line(0) + 300 : stim_lines / 2;
    fork
      drive_stim();
      begin
        wait_line(line);
        if (estimate_count > 0)
          check_status(3, 0, "during the FFT");
        apb_write(ADDR_REF + 12'(8 * bin), 32'hDEAD_BEEF, 4'b1111, 1'b0, "REF_LO before presetn");
        // no block can qualify with this value, so the next frame needs the reset value in the engine
        apb_write(ADDR_THRESHOLD, 32'hFFFF_FFFF, 4'b1111, 1'b0, "THRESHOLD before presetn");
        fork
          u_apb.transfer(1'b0, ADDR_STATUS, 32'd0, 4'b0000, data, error, waits, abandoned);
          begin
            @(posedge pclk);
            @(posedge pclk);
            #3;
            presetn = 1'b0;
            $display("bench: presetn low at %0.1f ns", $realtime);
          end
        join
        repeat (3) begin
          @(negedge pclk);
          if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0)
            fail($sformatf("APB outputs in presetn: pready %b pslverr %b prdata %08h", pready, pslverr, prdata));
        end
        @(posedge pclk);
        #1;
        presetn = 1'b1;
        apb_check(ADDR_CTRL, 32'd1, 32'hFFFF_FFFF, 1'b0, "CTRL after presetn");
        apb_check(ADDR_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF, 1'b0, "THRESHOLD after presetn");
        threshold_loaded = THRESHOLD_RESET;
        set_threshold();
        if (estimate_count > 0)
          check_status(3, 0, "after presetn");
        // the holding register is 0 now, so bin 17 of the next estimates reads 0
        if (estimate_count > 1) begin
          while (u_equalizer.estimates_seen == 0 && driving)
            wait_cycles(1);
          apb_write(ADDR_REF + 12'(8 * bin + 4), reference[bin + 256], 4'b1111, 1'b0, "REF_HI after presetn");
          reference_loaded[bin] = 32'd0;
          u_equalizer.clear_bin(bin, 1);
        end
      end
    join
    wait_drain(DRAIN_CYCLES);
  endtask

  // Register map errors and collisions with the engine.
  task automatic run_apb();
    logic [31:0] status;
    logic [31:0] front_first;
    int bin;

    // unmapped, read-only, write-only
    apb_check(12'h010, 32'd0, 32'd0, 1'b1, "unmapped");
    apb_check(12'h0FC, 32'd0, 32'd0, 1'b1, "unmapped");
    apb_check(12'h200, 32'd0, 32'd0, 1'b1, "unmapped");
    apb_check(12'h7FC, 32'd0, 32'd0, 1'b1, "unmapped");
    apb_write(12'h010, 32'hFFFF_FFFF, 4'b1111, 1'b1, "unmapped");
    apb_write(12'h400, 32'hFFFF_FFFF, 4'b1111, 1'b1, "unmapped");
    apb_write(ADDR_ID, 32'h0, 4'b1111, 1'b1, "ID");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1111, 1'b1, "STATUS");
    apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID after write");
    apb_check(ADDR_TWIDDLE, 32'd0, 32'd0, 1'b1, "TWIDDLE");
    apb_check(ADDR_TWIDDLE + 12'h0FC, 32'd0, 32'd0, 1'b1, "TWIDDLE");
    apb_check(ADDR_REF, 32'd0, 32'd0, 1'b1, "REF_LO");
    apb_check(ADDR_REF + 12'd4, 32'd0, 32'd0, 1'b1, "REF_HI");
    apb_check(12'hFFC, 32'd0, 32'd0, 1'b1, "REF_HI");
    apb_check(12'h001, 32'd0, 32'd0, 1'b1, "unaligned");
    apb_check(ADDR_STATUS + 12'd2, 32'd0, 32'd0, 1'b1, "unaligned");
    apb_write(ADDR_THRESHOLD + 12'd1, 32'hFFFF_FFFF, 4'b1111, 1'b1, "unaligned");
    apb_write(ADDR_CTRL + 12'd3, 32'h0, 4'b1111, 1'b1, "unaligned");
    apb_write(ADDR_REF + 12'd6, 32'h0, 4'b1111, 1'b1, "unaligned");
    apb_check(ADDR_THRESHOLD, meta[3], 32'hFFFF_FFFF, 1'b0, "THRESHOLD after unaligned write");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1111, 1'b0, "CTRL");
    apb_check(ADDR_CTRL, 32'd1, 32'hFFFF_FFFF, 1'b0, "CTRL upper bits");

    // partial strobes change nothing
    apb_write(ADDR_THRESHOLD, ~meta[3], 4'b0111, 1'b1, "THRESHOLD with pstrb 0111");
    apb_check(ADDR_THRESHOLD, meta[3], 32'hFFFF_FFFF, 1'b0, "THRESHOLD after partial write");
    apb_write(ADDR_CTRL, 32'd0, 4'b1110, 1'b1, "CTRL with pstrb 1110");
    apb_check(ADDR_CTRL, 32'd1, 32'hFFFF_FFFF, 1'b0, "CTRL after partial write");
    apb_write(ADDR_TWIDDLE + 12'd8, 32'h0FFF_FFFF, 4'b0001, 1'b1, "TWIDDLE with pstrb 0001");
    bin = 10;
    apb_write(ADDR_REF + 12'(8 * bin), reference[bin], 4'b1111, 1'b0, "REF_LO");
    apb_write(ADDR_REF + 12'(8 * bin), 32'h1234_5678, 4'b1011, 1'b1, "REF_LO with pstrb 1011");
    apb_write(ADDR_REF + 12'(8 * bin + 4), 32'h1234_5678, 4'b0000, 1'b1, "REF_HI with pstrb 0000");
    apb_write(ADDR_REF + 12'(8 * bin + 4), reference[bin + 256], 4'b1111, 1'b0, "REF_HI");

    // one holding register, kept across other accesses
    bin = 20;
    apb_write(ADDR_REF + 12'(8 * 3), reference[bin], 4'b1111, 1'b0, "REF_LO of another word");
    apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID");
    apb_write(ADDR_THRESHOLD, meta[3], 4'b1111, 1'b0, "THRESHOLD");
    check_status(0, 0, "before the frames");
    apb_write(ADDR_REF + 12'(8 * bin + 4), reference[bin + 256], 4'b1111, 1'b0, "REF_HI");
    apb_write(ADDR_CTRL, 32'd1, 4'b1111, 1'b0, "CTRL");
    apb_check(ADDR_CTRL, 32'd1, 32'hFFFF_FFFF, 1'b0, "CTRL");

    // memory writes while the engine owns the memories
    open_segment();
    fork
      drive_stim();
      begin
        if (estimate_count > 0) begin
          while (u_monitor.reports_seen == 0 && driving)
            wait_cycles(1);
          check_status_in(2'd1, 2'd2, "after the first report");
          wait_line(field_line(0) + 200);
          check_status(3, 0, "during the FFT");
          write_twiddle(5, ~twiddle[5], 1'b1, "twiddle during the FFT");
          write_twiddle(63, 28'd0, 1'b1, "twiddle during the FFT");
          write_reference(7, ~reference[7], ~reference[263], 1'b1, "reference during the FFT");
          write_reference(255, 32'd0, 32'd0, 1'b1, "reference during the FFT");
          check_status(3, 0, "during the FFT");
          while (u_equalizer.estimates_seen == 0 && driving)
            wait_cycles(1);
          read_status(front_first);
          if (front_first[2] !== 1'b1)
            fail("STATUS estimate valid not set after the first estimate");
          // holding register written during the FFT; set it back
          write_reference(7, reference[7], reference[263], 1'b0, "reference after the FFT");
          if (estimate_count > 1) begin
            while (u_equalizer.estimates_seen == 1 && driving)
              wait_cycles(1);
            while (u_equalizer.estimates_seen == 1 && !u_equalizer.finished())
              wait_cycles(1);
            read_status(status);
            if (status[3] === front_first[3])
              fail("STATUS front buffer did not change at the second swap");
          end
        end
      end
    join
    wait_drain(DRAIN_CYCLES);

    // CTRL.ENABLE low, then a THRESHOLD above every metric: no detection, no report, no swap
    apb_write(ADDR_CTRL, 32'd0, 4'b1111, 1'b0, "CTRL");
    apb_check(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0, "CTRL");
    play_silent("ENABLE low");
    apb_write(ADDR_CTRL, 32'd1, 4'b1111, 1'b0, "CTRL");
    apb_write(ADDR_THRESHOLD, 32'hFFFF_FFFF, 4'b1111, 1'b0, "THRESHOLD");
    threshold_loaded = 32'hFFFF_FFFF;
    play_silent("THRESHOLD at its maximum");
  endtask

  // The case's first frame again, with nothing expected at the report and estimate ports.
  task automatic play_silent(string what);
    u_monitor.load_silent(mode);
    u_equalizer.cut_segment();
    abort_traffic = 0;
    current_line = -1;
    driving = 1;
    fork
      drive_stim();
      begin
        wait_line((estimate_count > 0) ? field_line(0) + 200 : stim_lines - 1);
        check_status(0, -1, what);
        abort_and_wait();
      end
    join
    wait_cycles(3100);
    u_monitor.end_segment();
  endtask

  // ------------------------------------------------------------------------------------------------------
  // main
  // ------------------------------------------------------------------------------------------------------

  task automatic finish_run();
    int total;
    bit workload;
    total = errors + u_monitor.errors + u_equalizer.errors + u_apb.errors;
    workload = (test.len() >= 8 && test.substr(0, 7) == "workload");
    $display("bench: run %s, %0d reports, %0d estimates, %0d reads, %0d refused est_ren, %0d APB transfers",
             test, u_monitor.reports_seen, u_equalizer.estimates_seen, u_equalizer.reads_accepted,
             u_equalizer.probes, u_apb.transfers);
    // Samples of the reported words over the cycles that carried them: tracked stretches only, since the
    // estimation field and the data between frames hold no word to report.
    if (workload && total == 0 && u_monitor.reports_seen > 0) begin
      $display("FIGURE samples_per_cycle %0.3f", u_monitor.samples_per_cycle());
      $display("FIGURE cycles %0d", $rtoi((traffic_end_ns - traffic_start_ns) / period()));
      $display("FIGURE traffic_start_ns %0d", $rtoi(traffic_start_ns));
      $display("FIGURE traffic_end_ns %0d", $rtoi(traffic_end_ns));
    end
    if (u_monitor.reports_seen > 0)
      $display("FIGURE report_latency_cycles %0d", u_monitor.max_latency);
    if (u_equalizer.estimates_seen > 0)
      $display("FIGURE estimate_latency_cycles %0d", u_equalizer.max_latency);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    string list;
    int    seed;
    int    first;
    real   lines;

    // after the components' own start values
    #0.001;
    errors = 0;
    mode = 0;
    driving = 0;
    abort_traffic = 0;
    current_line = -1;
    in_acq_reset = 1;
    traffic_start_ns = -1.0;
    traffic_end_ns = 0.0;
    memories_loaded = 0;
    threshold_loaded = THRESHOLD_RESET;
    smp_data = 128'd0;
    smp_valid = 1'b0;
    presetn = 1'b0;
    acq_rst_n = 1'b0;
    rate_sel = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int m = 0; m < 64; m++)
      twiddle_loaded[m] = 28'd0;
    for (int k = 0; k < 512; k++)
      reference_loaded[k] = 32'd0;

    if (!$value$plusargs("test=%s", test))
      test = "cases";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("case=%s", list))
      list = "workload_w";
    if (!$value$plusargs("words=%s", words_file))
      words_file = "";
    case_count = 0;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > first && case_count == MAX_CASES) begin
          $fatal(1, "bench: more than %0d cases in +case=%s", MAX_CASES, list);
        end else if (i > first) begin
          case_names[case_count] = with_corr_bits(list.substr(first, i - 1));
          case_count++;
        end
        first = i + 1;
      end
    end

    // watchdog from the length of the cases
    lines = 0.0;
    for (int c = 0; c < case_count; c++) begin
      read_case(c);
      lines += stim_lines;
    end
    watchdog_ns = 100.0e3 + 5.0 * lines * period_n;
    read_case(0);
    mode = int'(meta[1]);
    rate_sel = mode[0];
    u_monitor.mode = mode;
    u_equalizer.side = mode;
    u_monitor.period_w = period_w;
    u_monitor.period_n = period_n;
    u_equalizer.period_w = period_w;
    u_equalizer.period_n = period_n;
    $display("bench: run %s on %0d case(s), clk_w %0.3f ns, watchdog %0.0f ns", test, case_count, period_w,
             watchdog_ns);

    power_up();
    start_delay();
    case (test)
      "rate_switch": run_rate_switch();
      "reset_acq":   run_reset_acq();
      "reset_apb":   run_reset_apb();
      "apb":         run_apb();
      default:       run_cases();
    endcase
    finish_run();
  end

endmodule
