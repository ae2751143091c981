`timescale 1ns/1ps
// Lane testbench: acq_lane on its own pins, each block record against a model of the lane
module acq_lane_tb;
  import acq_pkg::*;

  localparam int RECORD_DELAY = 9;
  localparam int RESET_CYCLES = 40;
  localparam int CLEAR_CYCLES = 4;
  localparam int DRAIN_CYCLES = 16;
  localparam int MAX_BLOCK = 31;
  // rate_sel is moved a quarter cycle after an edge, so two synchroniser edges and four held ones are exact.
  // One more is allowed, as for a change that meets an edge.
  localparam int DROP_EDGES = 6;
  localparam int SWITCH_LIMIT = 64;

  // clocks
  real period_w;
  real period_n;
  logic clk_w;
  logic clk_n;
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
    scan_clk = 1'b0;
    #3.33;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // design
  logic                          rate_sel;
  logic                          test_mode;
  logic                          acq_rst_n;
  logic [127:0]                  smp_data;
  logic                          smp_valid;
  logic                          ctl_clear;
  logic                          ctl_block_end;
  logic                          ctl_word128;
  logic                          pk_valid;
  logic [METRIC_BITS-1:0]        pk_metric;
  logic [OFFSET_BITS-1:0]        pk_offset;
  logic [CA_BITS-1:0]            pk_ca_i;
  logic [CA_BITS-1:0]            pk_ca_q;
  logic [CA_BITS-1:0]            pk_cb_i;
  logic [CA_BITS-1:0]            pk_cb_q;
  logic [LAG_BITS-1:0]           pk_lag_i;
  logic [LAG_BITS-1:0]           pk_lag_q;
  logic                          clk_sel_w;
  logic                          clk_sel_n;
  logic                          scan_en;
  logic [LANE_CHAINS-1:0]        scan_in;
  logic [LANE_CHAINS-1:0]        scan_out;

  acq_lane dut (
    .clk_w         (clk_w),
    .clk_n         (clk_n),
    .scan_clk      (scan_clk),
    .rate_sel      (rate_sel),
    .test_mode     (test_mode),
    .acq_rst_n     (acq_rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .ctl_clear     (ctl_clear),
    .ctl_block_end (ctl_block_end),
    .ctl_word128   (ctl_word128),
    .pk_valid      (pk_valid),
    .pk_metric     (pk_metric),
    .pk_offset     (pk_offset),
    .pk_ca_i       (pk_ca_i),
    .pk_ca_q       (pk_ca_q),
    .pk_cb_i       (pk_cb_i),
    .pk_cb_q       (pk_cb_q),
    .pk_lag_i      (pk_lag_i),
    .pk_lag_q      (pk_lag_q),
    .clk_sel_w     (clk_sel_w),
    .clk_sel_n     (clk_sel_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  int  errors;
  int  mode;
  int  cycle;
  int  records_seen;
  real watchdog_ns;
  bit  judge = 1'b0;
  bit  switching;
  bit  in_reset;
  int  release_cycle;
  int  vectors;
  int  clear_after;

  task automatic fail(string text);
    errors++;
    $error("lane bench at %0.3f ns: %s", $realtime, text);
  endtask

  function automatic real period();
    return (mode == 1) ? period_n : period_w;
  endfunction

  // ------------------------------------------------------------------------------------------------------
  // lane model
  // ------------------------------------------------------------------------------------------------------

  int ga [0:63];
  int gb [0:63];

  int window_i [0:63];
  int window_q [0:63];
  int early_i [0:7];
  int early_q [0:7];
  int history_i [0:15];
  int history_q [0:15];

  bit      block_open;
  int      position;
  longint  peak_metric;
  int      peak_offset;
  int      peak_ca_i;
  int      peak_ca_q;
  int      peak_cb_i;
  int      peak_cb_q;
  longint  lag_i;
  longint  lag_q;

  // records in flight, by the cycle of their pulse
  typedef struct {
    int     due;
    longint metric;
    int     offset;
    int     ca_i;
    int     ca_q;
    int     cb_i;
    int     cb_q;
    longint lag_i;
    longint lag_q;
  } record_t;

  record_t pending [$];

  // Ga(2n) = [Ga(n) Gb(n)], Gb(2n) = [Ga(n) -Gb(n)]
  function automatic void golay();
    int length;
    int a [0:63];
    int b [0:63];
    ga[0] = 1;
    gb[0] = 1;
    for (length = 1; length < 64; length *= 2) begin
      for (int i = 0; i < length; i++) begin
        a[i] = ga[i];
        b[i] = gb[i];
      end
      for (int i = 0; i < length; i++) begin
        ga[length + i] = b[i];
        gb[i] = a[i];
        gb[length + i] = -b[i];
      end
    end
  endfunction

  function automatic int wrap(longint value, int bits);
    longint field;
    field = value & ((64'sd1 <<< bits) - 1);
    if (field >= (64'sd1 <<< (bits - 1)))
      field -= (64'sd1 <<< bits);
    return int'(field);
  endfunction

  function automatic longint wrap_long(longint value, int bits);
    longint field;
    field = value & ((64'sd1 <<< bits) - 1);
    if (field >= (64'sd1 <<< (bits - 1)))
      field -= (64'sd1 <<< bits);
    return field;
  endfunction

  // 8-bit sample rounded and saturated to CORR_BITS
  function automatic int rounded(logic [7:0] raw);
    int x;
    int y;
    int top;
    x = int'($signed(raw));
    if (CORR_BITS == 8)
      return x;
    y = (x + (1 << (7 - CORR_BITS))) >>> (8 - CORR_BITS);
    top = (1 << (CORR_BITS - 1)) - 1;
    if (y > top)
      y = top;
    if (y < -top - 1)
      y = -top - 1;
    return y;
  endfunction

  function automatic void model_clear();
    for (int i = 0; i < 64; i++) begin
      window_i[i] = 0;
      window_q[i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      early_i[i] = 0;
      early_q[i] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      history_i[i] = 0;
      history_q[i] = 0;
    end
    block_open = 0;
    position = 0;
  endfunction

  // records due after a clear or a reset never leave
  function automatic void drop_after(int last_cycle);
    record_t kept [$];
    foreach (pending[r])
      if (pending[r].due <= last_cycle)
        kept.push_back(pending[r]);
    pending = kept;
  endfunction

  // one valid vector at the lane inputs in the current cycle
  function automatic void model_vector(logic [127:0] data, bit block_end, bit word128);
    int ca64_i;
    int ca64_q;
    int cb64_i;
    int cb64_q;
    int ca_i;
    int ca_q;
    int cb_i;
    int cb_q;
    int lagged_i;
    int lagged_q;
    longint metric;
    longint product_i;
    longint product_q;

    // window
    for (int i = 0; i < 56; i++) begin
      window_i[i] = window_i[i + 8];
      window_q[i] = window_q[i + 8];
    end
    for (int j = 0; j < 8; j++) begin
      window_i[56 + j] = rounded(data[16*j +: 8]);
      window_q[56 + j] = rounded(data[16*j + 8 +: 8]);
    end

    // correlators
    ca64_i = 0;
    ca64_q = 0;
    cb64_i = 0;
    cb64_q = 0;
    for (int i = 0; i < 64; i++) begin
      ca64_i += ga[i] * window_i[i];
      ca64_q += ga[i] * window_q[i];
      cb64_i += gb[i] * window_i[i];
      cb64_q += gb[i] * window_q[i];
    end

    // word128
    if (word128) begin
      ca_i = wrap(early_i[7] + cb64_i, CA_BITS);
      ca_q = wrap(early_q[7] + cb64_q, CA_BITS);
      cb_i = wrap(early_i[7] - cb64_i, CA_BITS);
      cb_q = wrap(early_q[7] - cb64_q, CA_BITS);
    end else begin
      ca_i = ca64_i;
      ca_q = ca64_q;
      cb_i = cb64_i;
      cb_q = cb64_q;
    end
    for (int i = 7; i > 0; i--) begin
      early_i[i] = early_i[i - 1];
      early_q[i] = early_q[i - 1];
    end
    early_i[0] = ca64_i;
    early_q[0] = ca64_q;

    metric = longint'(ca_i) * ca_i + longint'(ca_q) * ca_q;

    // lag against Ca one word back
    lagged_i = history_i[word128 ? 15 : 7];
    lagged_q = history_q[word128 ? 15 : 7];
    for (int i = 15; i > 0; i--) begin
      history_i[i] = history_i[i - 1];
      history_q[i] = history_q[i - 1];
    end
    history_i[0] = ca_i;
    history_q[0] = ca_q;
    product_i = longint'(ca_i) * lagged_i + longint'(ca_q) * lagged_q;
    product_q = longint'(ca_q) * lagged_i - longint'(ca_i) * lagged_q;

    // peak hold and block lag
    if (!block_open) begin
      block_open = 1;
      position = 0;
      lag_i = product_i;
      lag_q = product_q;
      peak_metric = metric;
      peak_offset = 0;
      peak_ca_i = ca_i;
      peak_ca_q = ca_q;
      peak_cb_i = cb_i;
      peak_cb_q = cb_q;
    end else begin
      position++;
      lag_i = wrap_long(lag_i + product_i, LAG_BITS);
      lag_q = wrap_long(lag_q + product_q, LAG_BITS);
      if (metric > peak_metric) begin
        peak_metric = metric;
        peak_offset = position;
        peak_ca_i = ca_i;
        peak_ca_q = ca_q;
        peak_cb_i = cb_i;
        peak_cb_q = cb_q;
      end
    end

    if (block_end)
      model_close();
  endfunction

  // block end, with or without a vector in the same cycle
  function automatic void model_close();
    record_t record;

    record.due = cycle + RECORD_DELAY;
    record.metric = peak_metric;
    record.offset = peak_offset;
    record.ca_i = peak_ca_i;
    record.ca_q = peak_ca_q;
    record.cb_i = peak_cb_i;
    record.cb_q = peak_cb_q;
    record.lag_i = lag_i;
    record.lag_q = lag_q;
    pending.push_back(record);
    block_open = 0;
  endfunction

  // ------------------------------------------------------------------------------------------------------
  // cycles and checks
  // ------------------------------------------------------------------------------------------------------

  logic [METRIC_BITS-1:0] held_metric;
  logic [OFFSET_BITS-1:0] held_offset;
  logic [CA_BITS-1:0]     held_ca_i;
  logic [CA_BITS-1:0]     held_ca_q;
  logic [CA_BITS-1:0]     held_cb_i;
  logic [CA_BITS-1:0]     held_cb_q;
  logic [LAG_BITS-1:0]    held_lag_i;
  logic [LAG_BITS-1:0]    held_lag_q;

  function automatic bit outputs_held();
    return pk_metric === held_metric && pk_offset === held_offset && pk_ca_i === held_ca_i && pk_ca_q === held_ca_q
           && pk_cb_i === held_cb_i && pk_cb_q === held_cb_q && pk_lag_i === held_lag_i && pk_lag_q === held_lag_q;
  endfunction

  function automatic void hold_outputs();
    held_metric = pk_metric;
    held_offset = pk_offset;
    held_ca_i = pk_ca_i;
    held_ca_q = pk_ca_q;
    held_cb_i = pk_cb_i;
    held_cb_q = pk_cb_q;
    held_lag_i = pk_lag_i;
    held_lag_q = pk_lag_q;
  endfunction

  function automatic string describe(longint metric, longint offset, longint ca_i, longint ca_q, longint cb_i,
                                     longint cb_q, longint lag_i, longint lag_q);
    return $sformatf("metric %0d offset %0d Ca (%0d, %0d) Cb (%0d, %0d) lag (%0d, %0d)", metric, offset, ca_i, ca_q,
                     cb_i, cb_q, lag_i, lag_q);
  endfunction

  task automatic check_record(record_t record);
    if (pk_metric !== METRIC_BITS'(record.metric) || pk_offset !== OFFSET_BITS'(record.offset)
        || pk_ca_i !== CA_BITS'(record.ca_i) || pk_ca_q !== CA_BITS'(record.ca_q)
        || pk_cb_i !== CA_BITS'(record.cb_i) || pk_cb_q !== CA_BITS'(record.cb_q)
        || pk_lag_i !== LAG_BITS'(record.lag_i) || pk_lag_q !== LAG_BITS'(record.lag_q))
      fail($sformatf("record %0d: %s, expected %s", records_seen,
                     describe(pk_metric, pk_offset, $signed(pk_ca_i), $signed(pk_ca_q), $signed(pk_cb_i),
                              $signed(pk_cb_q), $signed(pk_lag_i), $signed(pk_lag_q)),
                     describe(record.metric, record.offset, record.ca_i, record.ca_q, record.cb_i, record.cb_q,
                              record.lag_i, record.lag_q)));
  endtask

  // the middle of the current cycle: pk_valid and the record exactly when one is due, held outputs otherwise
  task automatic check_cycle();
    bit due;
    due = pending.size() > 0 && pending[0].due == cycle;
    if (pk_valid !== due) begin
      fail($sformatf("pk_valid %b in cycle %0d, expected %b", pk_valid, cycle, due));
    end else if (due) begin
      check_record(pending[0]);
      records_seen++;
    end else if (!in_reset && cycle > release_cycle + 2 && !outputs_held()) begin
      fail($sformatf("record outputs changed in cycle %0d without pk_valid", cycle));
    end
    if (due)
      void'(pending.pop_front());
    if (pending.size() > 0 && pending[0].due < cycle) begin
      fail($sformatf("record due in cycle %0d was missed", pending[0].due));
      void'(pending.pop_front());
    end
    hold_outputs();
    if (scan_out !== '0)
      fail($sformatf("scan_out %b with test_mode 0", scan_out));
    if (!switching && (clk_sel_w !== (mode == 0) || clk_sel_n !== (mode == 1)))
      fail($sformatf("clk_sel_w %b clk_sel_n %b in mode %s", clk_sel_w, clk_sel_n, mode == 1 ? "N" : "W"));
  endtask

  // One cycle of the lane clock: inputs a quarter into it, outputs judged at its middle. The vector is ignored
  // in reset and in the two cycles after the release, while the reset synchroniser still holds the lane.
  task automatic step(bit valid, bit block_end, bit clear, logic [127:0] data);
    if (mode == 1)
      @(posedge clk_n);
    else
      @(posedge clk_w);
    cycle++;
    #(0.25 * period());
    smp_valid = valid;
    ctl_block_end = block_end;
    ctl_clear = clear;
    smp_data = data;
    if (in_reset || cycle <= release_cycle + 1) begin
      model_clear();
      drop_after(cycle);
    end else if (clear) begin
      model_clear();
      drop_after(cycle);
    end else if (valid) begin
      model_vector(data, block_end, ctl_word128);
    end else if (block_end) begin
      model_close();
    end
    #(0.25 * period());
    check_cycle();
  endtask

  function automatic logic [127:0] random_vector();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic idle(int count);
    repeat (count)
      step(1'b0, 1'b0, 1'b0, random_vector());
  endtask

  // ------------------------------------------------------------------------------------------------------
  // traffic
  // ------------------------------------------------------------------------------------------------------

  // Clear for CLEAR_CYCLES, with or without vectors; +clear_after=8 starts a clear exactly 8 cycles after
  // a block end, which drops that record while its values reach the output registers.
  task automatic clear_lane();
    repeat (CLEAR_CYCLES)
      step($urandom_range(1), 1'b0, 1'b1, random_vector());
  endtask

  // Blocks of 1 to 31 valid vectors with gaps. A block holds full-scale noise, Ga words whose Q part turns
  // from word to word, which give peaks and lags, or noise between silent vectors that tie the metric at 0.
  // Now and then a clear follows a block or cuts one short.
  task automatic traffic(int blocks);
    int length;
    int kind;
    int shape;
    int gap;
    int chip;
    int turn;
    bit late_end;
    bit cut;
    logic [127:0] data;

    for (int b = 0; b < blocks; b++) begin
      kind = $urandom_range(9);
      length = (kind == 0) ? $urandom_range(1, 3) : (kind == 1) ? $urandom_range(17, MAX_BLOCK)
               : $urandom_range(6, 17);
      shape = $urandom_range(3);
      late_end = $urandom_range(4) == 0;
      cut = 0;
      for (int v = 0; v < length; v++) begin
        gap = ($urandom_range(9) < 2) ? $urandom_range(1, 3) : 0;
        repeat (gap)
          step(1'b0, 1'b0, 1'b0, random_vector());
        case (shape)
          0: data = ($urandom_range(1) == 0) ? '0 : random_vector();
          1: begin
            turn = 20 * ((vectors / 8) % 3) - 20;
            for (int j = 0; j < 8; j++) begin
              chip = ga[(8 * vectors + j) % 64];
              data[16*j +: 16] = {8'(turn * chip), 8'(90 * chip)};
            end
          end
          default: data = random_vector();
        endcase
        vectors++;
        if (v > 0 && $urandom_range(99) == 0 && clear_after < 0) begin
          clear_lane();
          cut = 1;
          break;
        end
        step(1'b1, v == length - 1 && !late_end, 1'b0, data);
      end

      // block end in a gap, after the last vector
      if (late_end && !cut) begin
        idle($urandom_range(0, 3));
        step(1'b0, 1'b1, 1'b0, random_vector());
      end
      if ($urandom_range(9) == 0) begin
        gap = (clear_after > 0) ? clear_after - 1 : $urandom_range(0, 12);
        repeat (gap)
          step(1'b0, 1'b0, 1'b0, random_vector());
        clear_lane();
      end
    end
  endtask

  // acq_rst_n falls a tenth into a cycle of clk_w: pk_valid falls at once and no record due from then on leaves
  task automatic assert_reset();
    @(posedge clk_w);
    cycle++;
    #(0.1 * period());
    acq_rst_n = 1'b0;
    in_reset = 1;
    drop_after(cycle - 1);
    #0.05;
    if (pk_valid !== 1'b0)
      fail("pk_valid did not fall with acq_rst_n");
    #(0.15 * period() - 0.05);
    smp_valid = 1'b1;
    ctl_block_end = 1'b1;
    ctl_clear = 1'b0;
    smp_data = random_vector();
    #(0.25 * period());
    check_cycle();
  endtask

  // Vectors and block ends at the pins through the reset and the two cycles after its release, none of which
  // may count.
  task automatic release_reset();
    repeat (RESET_CYCLES)
      step(1'b1, $urandom_range(1), 1'b0, random_vector());
    @(posedge clk_w);
    cycle++;
    #(0.1 * period());
    acq_rst_n = 1'b1;
    in_reset = 0;
    release_cycle = cycle;
    #(0.15 * period());
    smp_valid = 1'b1;
    ctl_block_end = 1'b1;
    ctl_clear = 1'b0;
    smp_data = random_vector();
    model_clear();
    drop_after(cycle);
    #(0.25 * period());
    check_cycle();
    step(1'b1, 1'b1, 1'b0, random_vector());
  endtask

  // ------------------------------------------------------------------------------------------------------
  // rate switch
  // ------------------------------------------------------------------------------------------------------

  // The old side drops its enable exactly DROP_EDGES edges of its clock after rate_sel moves (or one more), and
  // the new side takes over; then the lanes are cleared and ctl_word128 takes the new mode, as the top does.
  task automatic rate_switch(int new_mode);
    int edges;
    bit old_enable;

    idle(DRAIN_CYCLES);
    if (pending.size() > 0)
      fail("records still in flight before the rate switch");
    switching = 1;
    if (mode == 1)
      @(posedge clk_n);
    else
      @(posedge clk_w);
    #(0.25 * period());
    rate_sel = new_mode[0];
    edges = 0;
    old_enable = 1'b1;
    while (old_enable === 1'b1 && edges < SWITCH_LIMIT) begin
      if (mode == 1)
        @(posedge clk_n);
      else
        @(posedge clk_w);
      #0.05;
      edges++;
      old_enable = (mode == 1) ? clk_sel_n : clk_sel_w;
    end
    if (edges < DROP_EDGES || edges > DROP_EDGES + 1)
      fail($sformatf("clk_sel_%s fell %0d edges after rate_sel, expected %0d or %0d", mode == 1 ? "n" : "w", edges,
                     DROP_EDGES, DROP_EDGES + 1));
    mode = new_mode;
    edges = 0;
    while (((mode == 1) ? clk_sel_n : clk_sel_w) !== 1'b1 && edges < SWITCH_LIMIT) begin
      if (mode == 1)
        @(posedge clk_n);
      else
        @(posedge clk_w);
      #0.05;
      edges++;
    end
    if (edges >= SWITCH_LIMIT)
      fail($sformatf("clk_sel_%s not up %0d cycles after the rate switch", mode == 1 ? "n" : "w", SWITCH_LIMIT));
    $display("lane bench: mode %s after %0d cycles of the new clock", mode == 1 ? "N" : "W", edges);
    switching = 0;
    ctl_word128 = mode[0];
    repeat (CLEAR_CYCLES)
      step(1'b0, 1'b0, 1'b1, random_vector());
  endtask

  // break before make, at every moment once the reset has acted
  always @(clk_sel_w or clk_sel_n) begin
    if (judge && clk_sel_w === 1'b1 && clk_sel_n === 1'b1)
      fail("both clock enables high");
  end

  // ------------------------------------------------------------------------------------------------------
  // main
  // ------------------------------------------------------------------------------------------------------

  // watchdog
  initial begin
    watchdog_ns = 200.0e3;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail("watchdog");
        finish_run();
      end
    end
  end

  task automatic finish_run();
    $display("lane bench: %0d records", records_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("lane bench: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    int seed;
    int blocks;

    errors = 0;
    mode = 0;
    cycle = 0;
    records_seen = 0;
    switching = 1;
    in_reset = 1;
    release_cycle = 0;
    vectors = 0;
    rate_sel = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    acq_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    ctl_clear = 1'b0;
    ctl_block_end = 1'b0;
    ctl_word128 = 1'b0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("blocks=%d", blocks))
      blocks = 150;
    if (!$value$plusargs("clear_after=%d", clear_after))
      clear_after = -1;
    golay();
    model_clear();
    judge = 0;
    #20;
    judge = 1;

    // power-up: clk_w reaches the lane once the W side has seen the N side off
    release_reset();
    switching = 0;

    traffic(blocks);
    assert_reset();
    release_reset();
    traffic(blocks / 3);
    rate_switch(1);
    traffic(blocks);
    rate_switch(0);
    traffic(blocks / 3);
    idle(DRAIN_CYCLES);
    if (pending.size() > 0)
      fail($sformatf("%0d records never came", pending.size()));
    finish_run();
  end

endmodule
