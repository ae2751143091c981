`timescale 1ns/1ps
// Equalizer model of the acquisition testbench
//
// It runs on the raw clock of the mode and reads the front estimate whenever est_ready is high, one bin a cycle
// with random pauses, restarting at bin 0 on every rise of est_ready. Each accepted est_ren must return its bin
// exactly 3 cycles later, equal to the estimate that was in front when it was accepted. While est_ready is low
// it tries est_ren now and then, and no est_rvalid may follow.
module acq_tb_equalizer (
  input  logic        clk_w,
  input  logic        clk_n,
  input  logic        acq_rst_n,
  input  logic        est_ready,
  input  logic        est_rvalid,
  input  logic [31:0] est_rdata,
  output logic        est_ren,
  output logic [8:0]  est_raddr
);

  localparam int MAX_ESTIMATES = 32;
  localparam int READ_LATENCY = 3;
  localparam int SWAP_LOW_CYCLES = 4;
  localparam int LATENCY_LIMIT = 3000;

  int  errors;
  bit  judge;
  bit  verbose;
  int  trace_left;
  real period_w;
  real period_n;

  // clock side, and the handover at a rate switch
  int  side;
  int  target_side;
  bit  switching;
  bit  switch_active;
  bit  restore_due;

  // read pattern
  bit  reads_on;
  int  pause_permille;
  int  probe_permille;
  bit  probe_next;
  int  steady_cycles;

  // expected estimates of the segment
  logic [31:0] expected [0:MAX_ESTIMATES*512-1];
  logic [31:0] field_last [0:MAX_ESTIMATES-1];
  real field_end_time [0:MAX_ESTIMATES-1];
  int  estimate_count;
  int  fields_seen;
  int  next_estimate;
  bit  segment_open;
  bit  cut;
  string segment_name;

  // front estimate as the port shows it
  logic [31:0] front [0:511];
  bit  front_valid;
  int  front_number;
  int  front_index;
  bit  verified [0:511];
  int  verified_count;
  int  ready_cycles;
  int  sweep;

  // est_ready edges
  logic ready_previous;
  real fall_time;
  bit  fall_is_swap;

  // reads in flight, [0] accepted one cycle ago
  bit          pipe_valid [0:READ_LATENCY-1];
  logic [8:0]  pipe_address [0:READ_LATENCY-1];
  logic [31:0] pipe_data [0:READ_LATENCY-1];
  int          pipe_front [0:READ_LATENCY-1];

  // figures
  int  estimates_seen;
  int  max_latency;
  int  reads_accepted;
  int  probes;

  initial begin
    errors = 0;
    judge = 0;
    verbose = $test$plusargs("verbose");
    trace_left = 0;
    period_w = 1.0;
    period_n = 1.6;
    side = 0;
    target_side = 0;
    switching = 0;
    switch_active = 0;
    restore_due = 0;
    reads_on = 1;
    pause_permille = 100;
    probe_permille = 200;
    probe_next = 0;
    steady_cycles = 0;
    estimate_count = 0;
    fields_seen = 0;
    next_estimate = 0;
    segment_open = 0;
    cut = 0;
    segment_name = "";
    front_valid = 0;
    front_number = 0;
    front_index = -1;
    verified_count = 0;
    ready_cycles = 0;
    sweep = 0;
    ready_previous = 1'b0;
    fall_time = 0.0;
    fall_is_swap = 0;
    estimates_seen = 0;
    max_latency = 0;
    reads_accepted = 0;
    probes = 0;
    est_ren = 1'b0;
    est_raddr = 9'd0;
    for (int i = 0; i < 512; i++) begin
      verified[i] = 0;
      front[i] = 32'd0;
    end
    clear_pipe();
  end

  function automatic void clear_pipe();
    for (int i = 0; i < READ_LATENCY; i++) begin
      pipe_valid[i] = 0;
      pipe_address[i] = 9'd0;
      pipe_data[i] = 32'd0;
      pipe_front[i] = 0;
    end
  endfunction

  function automatic bit pipe_empty();
    for (int i = 0; i < READ_LATENCY; i++)
      if (pipe_valid[i])
        return 0;
    return 1;
  endfunction

  function automatic int cycles(real span, real unit);
    return $rtoi(span / unit + 0.5);
  endfunction

  task automatic fail(string text);
    errors++;
    $error("equalizer at %0.3f ns: %s", $realtime, text);
  endtask

  // segment set-up, from the top
  task automatic load(string dir, string name, int estimates);
    segment_name = name;
    estimate_count = estimates;
    if (estimate_count > MAX_ESTIMATES)
      estimate_count = MAX_ESTIMATES;
    if (estimate_count > 0) begin
      $readmemh({dir, "estimates.hex"}, expected, 0, estimate_count * 512 - 1);
      $readmemh({dir, "est_meta.hex"}, field_last, 0, estimate_count - 1);
    end
    fields_seen = 0;
    next_estimate = 0;
    cut = 0;
    segment_open = 1;
  endtask

  function automatic void line_driven(int index, real start);
    while (segment_open && fields_seen < estimate_count && int'(field_last[fields_seen]) <= index) begin
      field_end_time[fields_seen] = start;
      fields_seen++;
    end
  endfunction

  // bin k of every later estimate reads 0, after its reference bin was cleared
  function automatic void clear_bin(int bin, int from_estimate);
    for (int e = from_estimate; e < estimate_count; e++)
      expected[e * 512 + bin] = 32'd0;
  endfunction

  function automatic void cut_segment();
    cut = 1;
  endfunction

  function automatic void begin_switch(int new_side);
    target_side = new_side;
    switching = 1;
    switch_active = 1;
    trace_left = verbose ? 14 : 0;
    steady_cycles = 8;
    restore_due = front_valid;
  endfunction

  function automatic bit finished();
    return (!segment_open || cut || next_estimate >= estimate_count)
           && (!front_valid || verified_count == 512) && !switching && pipe_empty();
  endfunction

  task automatic end_segment();
    if (segment_open && !cut && next_estimate < estimate_count)
      fail($sformatf("case %s: %0d of %0d estimates seen", segment_name, next_estimate, estimate_count));
    if (front_valid && verified_count < 512 && !cut)
      fail($sformatf("estimate %0d read back only in %0d of 512 bins", front_index, verified_count));
    segment_open = 0;
  endtask

  // one cycle of the equalizer: drive a quarter into the cycle, sample at its middle
  initial begin
    real start;
    real unit;
    #0.01;
    forever begin
      if (side == 1)
        @(posedge clk_n);
      else
        @(posedge clk_w);
      start = $realtime;
      unit = (side == 1) ? period_n : period_w;
      #(0.25 * unit);
      drive();
      #(0.25 * unit);
      sample(start, unit);
    end
  end

  task automatic drive();
    est_ren = 1'b0;
    if (!judge)
      return;
    if (probe_next) begin
      probe_next = 0;
      est_ren = 1'b1;
      est_raddr = 9'($urandom);
      return;
    end
    // no pause right after a rate switch request, so a read meets the last cycle before the idle
    if (steady_cycles > 0)
      steady_cycles--;
    if (est_ready === 1'b1) begin
      if (reads_on && (steady_cycles > 0 || int'($urandom_range(999)) >= pause_permille)) begin
        est_ren = 1'b1;
        est_raddr = 9'(sweep);
      end
    end else if (int'($urandom_range(999)) < probe_permille) begin
      est_ren = 1'b1;
      est_raddr = 9'($urandom);
    end
  endtask

  task automatic sample(real start, real unit);
    logic ready;
    bit   accepted;

    ready = est_ready;
    if (trace_left > 0) begin
      trace_left--;
      $display("equalizer: cycle at %0.3f ns side %0d est_ready %b est_ren %b addr %0d est_rvalid %b in flight %b%b%b",
               start, side, ready, est_ren, est_raddr, est_rvalid, pipe_valid[0], pipe_valid[1], pipe_valid[2]);
    end
    if (!judge) begin
      ready_previous = ready;
      return;
    end

    // reset drops every read in flight and the estimate valid flag
    if (acq_rst_n !== 1'b1) begin
      if (est_rvalid !== 1'b0)
        fail("est_rvalid high in reset");
      if (ready !== 1'b0)
        fail("est_ready high in reset");
      clear_pipe();
      front_valid = 0;
      fall_is_swap = 0;
      restore_due = 0;
      ready_previous = 1'b0;
      return;
    end

    if (ready !== 1'b0 && ready !== 1'b1)
      fail("est_ready unknown");
    if (ready_previous === 1'b0 && ready === 1'b1)
      rise(start, unit);
    if (ready_previous === 1'b1 && ready === 1'b0)
      fall(start);
    ready_previous = ready;
    if (fall_is_swap && ready === 1'b0 && start - fall_time > (SWAP_LOW_CYCLES + 0.5) * unit) begin
      fail($sformatf("est_ready low for more than %0d cycles at a swap", SWAP_LOW_CYCLES));
      fall_is_swap = 0;
    end
    if (ready === 1'b1)
      ready_cycles++;

    // read data due this cycle
    if (pipe_valid[READ_LATENCY-1]) begin
      if (est_rvalid !== 1'b1) begin
        fail($sformatf("no est_rvalid %0d cycles after est_ren for bin %0d", READ_LATENCY,
                       pipe_address[READ_LATENCY-1]));
      end else if (est_rdata !== pipe_data[READ_LATENCY-1]) begin
        fail($sformatf("estimate %0d bin %0d is %08h, expected %08h", front_index, pipe_address[READ_LATENCY-1],
                       est_rdata, pipe_data[READ_LATENCY-1]));
      end else if (pipe_front[READ_LATENCY-1] == front_number && front_valid) begin
        if (!verified[pipe_address[READ_LATENCY-1]]) begin
          verified[pipe_address[READ_LATENCY-1]] = 1;
          verified_count++;
        end
      end
    end else if (est_rvalid !== 1'b0) begin
      fail("est_rvalid without an accepted est_ren");
    end
    for (int i = READ_LATENCY - 1; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i-1];
      pipe_address[i] = pipe_address[i-1];
      pipe_data[i] = pipe_data[i-1];
      pipe_front[i] = pipe_front[i-1];
    end
    pipe_valid[0] = 0;

    // this cycle's request
    if (est_ren === 1'b1 && ready !== 1'b1)
      probes++;
    accepted = (est_ren === 1'b1 && ready === 1'b1);
    if (accepted) begin
      if (!front_valid)
        fail("est_ren accepted with no estimate expected in front");
      pipe_valid[0] = 1;
      pipe_address[0] = est_raddr;
      pipe_data[0] = front[est_raddr];
      pipe_front[0] = front_number;
      reads_accepted++;
      if (int'(est_raddr) == sweep)
        sweep = (sweep + 1) % 512;
    end

    // hand the port to the new clock once the old one has nothing in flight and the
    // last est_rvalid has fallen, which happens on the old clock's last edge
    if (switching && ready !== 1'b1 && pipe_empty() && est_rvalid !== 1'b1) begin
      switching = 0;
      side = target_side;
      est_ren = 1'b0;
    end
  endtask

  task automatic rise(real start, real unit);
    int latency;
    sweep = 0;
    if (restore_due) begin
      restore_due = 0;
      switch_active = 0;
    end else if (segment_open && !cut && next_estimate < estimate_count && next_estimate < fields_seen) begin
      latency = cycles(start - field_end_time[next_estimate], unit);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("case %s: estimate %0d ready %0d cycles after its field", segment_name, next_estimate, latency));
      if (latency > max_latency)
        max_latency = latency;
      if (fall_is_swap && cycles(start - fall_time, unit) != SWAP_LOW_CYCLES)
        fail($sformatf("est_ready low for %0d cycles at a swap, expected %0d", cycles(start - fall_time, unit),
                       SWAP_LOW_CYCLES));
      if (front_valid && verified_count < 512 && ready_cycles > 700)
        fail($sformatf("estimate %0d replaced after %0d bins were read", front_index, verified_count));
      for (int k = 0; k < 512; k++) begin
        front[k] = expected[next_estimate * 512 + k];
        verified[k] = 0;
      end
      front_valid = 1;
      front_number++;
      front_index = next_estimate;
      verified_count = 0;
      ready_cycles = 0;
      next_estimate++;
      estimates_seen++;
      switch_active = 0;
    end else begin
      fail("est_ready rose with no estimate due");
    end
    fall_is_swap = 0;
  endtask

  task automatic fall(real start);
    fall_time = start;
    fall_is_swap = 0;
    if (switch_active)
      return;
    if (segment_open && !cut && next_estimate < estimate_count && next_estimate < fields_seen)
      fall_is_swap = 1;
    else
      fail("est_ready fell with no swap due");
  endtask

  always @(negedge acq_rst_n) begin
    clear_pipe();
    front_valid = 0;
    fall_is_swap = 0;
    restore_due = 0;
  end

endmodule
