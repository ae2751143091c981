`timescale 1ns/1ps
// Enable check of the eight memories, bound into the top's testbench for its runs in the simulator
module sims_memory_check (
  input  logic acq_rst_n
);

  localparam int MEMORIES = 8;
  localparam int REFERENCE = 4;
  localparam int TWIDDLE = 5;
  localparam int ESTIMATE_GAP = 64;
  localparam int TABLE_LAG = 10;
  localparam int DATA_READS = 2304;
  localparam int REFERENCE_READS = 256;
  localparam int TWIDDLE_READS = 2560;

  int     errors;
  bit     judge;
  int     probes;
  longint enabled [MEMORIES];
  longint reads [MEMORIES];
  longint stray_reads [MEMORIES];
  bit     stray_seen [MEMORIES];
  bit     unknown_seen [MEMORIES];

  // current estimate
  int     estimates;
  longint last_data_read;
  int     data_reads;
  int     reference_reads;
  int     twiddle_reads;

  initial begin
    errors = 0;
    judge = 0;
    probes = 0;
    for (int m = 0; m < MEMORIES; m++) begin
      enabled[m] = 0;
      reads[m] = 0;
      stray_reads[m] = 0;
      stray_seen[m] = 0;
      unknown_seen[m] = 0;
    end
    estimates = 0;
    last_data_read = 0;
    data_reads = 0;
    reference_reads = 0;
    twiddle_reads = 0;
  end

  // The enables are unknown until the engine's reset has acted, so judging starts at the first release of
  // acq_rst_n. clk_acq runs through the reset, which has cleared them by then.
  always @(posedge acq_rst_n)
    judge = 1;

  function automatic string name(int memory);
    case (memory)
      0, 1, 2, 3: return $sformatf("u_data%0d", memory);
      REFERENCE:  return "u_ref";
      TWIDDLE:    return "u_twiddle";
      default:    return $sformatf("u_est%0d", memory - 6);
    endcase
  endfunction

  function automatic void fail(string text);
    errors++;
    $error("memory check at %0.3f ns: %s", $realtime, text);
  endfunction

  // the wrapper's instance name in a probe's path
  function automatic int memory_index(string path);
    string pattern;
    for (int m = 0; m < MEMORIES; m++) begin
      pattern = {name(m), "."};
      for (int i = 0; i + pattern.len() <= path.len(); i++) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern) begin
          probes++;
          return m;
        end
      end
    end
    fail($sformatf("probe %s sits in no memory of the engine", path));
    return -1;
  endfunction

  function automatic void access(int memory, longint cycle, logic read, logic write);
    if (!judge || memory < 0)
      return;
    if ($isunknown({read, write})) begin
      if (!unknown_seen[memory])
        fail($sformatf("%s enable unknown (read %b, write %b)", name(memory), read, write));
      unknown_seen[memory] = 1;
      return;
    end
    if (!read && !write)
      return;
    enabled[memory]++;
    if (!read)
      return;
    reads[memory]++;

    // data memory reads, which only the FFT makes
    if (memory < REFERENCE) begin
      if (estimates == 0 || cycle > last_data_read + ESTIMATE_GAP) begin
        estimates++;
        data_reads = 0;
        reference_reads = 0;
        twiddle_reads = 0;
        stray_seen[REFERENCE] = 0;
        stray_seen[TWIDDLE] = 0;
      end
      last_data_read = cycle;
      data_reads++;
      if (data_reads == DATA_READS + 1)
        fail($sformatf("data memories read more than %0d times in estimate %0d", DATA_READS, estimates));
      return;
    end

    // table reads, in an estimate or in the pass pipeline behind it
    if (memory != REFERENCE && memory != TWIDDLE)
      return;
    if (estimates == 0 || cycle > last_data_read + TABLE_LAG) begin
      stray_reads[memory]++;
      if (!stray_seen[memory] && estimates == 0)
        fail($sformatf("%s read before any FFT", name(memory)));
      else if (!stray_seen[memory])
        fail($sformatf("%s read outside an estimate, %0d cycles after the FFT's last data read", name(memory),
                       cycle - last_data_read));
      stray_seen[memory] = 1;
    end else if (memory == REFERENCE) begin
      reference_reads++;
      if (reference_reads == REFERENCE_READS + 1)
        fail($sformatf("u_ref read more than %0d times in estimate %0d", REFERENCE_READS, estimates));
    end else begin
      twiddle_reads++;
      if (twiddle_reads == TWIDDLE_READS + 1)
        fail($sformatf("u_twiddle read more than %0d times in estimate %0d", TWIDDLE_READS, estimates));
    end
  endfunction

  // after the bench's own verdict
  final begin
    string line;
    if (probes != MEMORIES)
      fail($sformatf("%0d memory probes, expected %0d", probes, MEMORIES));
    line = $sformatf("%s %0d", name(0), enabled[0]);
    for (int m = 1; m < MEMORIES; m++)
      line = {line, $sformatf(", %s %0d", name(m), enabled[m])};
    $display("memories enabled in cycles: %s", line);
    $display("%0d estimates; u_ref %0d reads, %0d outside an estimate; u_twiddle %0d reads, %0d outside",
             estimates, reads[REFERENCE], stray_reads[REFERENCE], reads[TWIDDLE], stray_reads[TWIDDLE]);
    if (errors == 0)
      $display("MEMORY CHECK PASS");
    else
      $display("MEMORY CHECK FAIL, %0d errors", errors);
  end

endmodule

// One probe in each macro, counting the edges of the macro's clock. Every macro runs on clk_acq, so the counts of
// all probes agree.
module sims_memory_probe (
  input  logic clk,
  input  logic read,
  input  logic write
);

  longint cycle;
  int     memory;

  initial begin
    cycle = 0;
    memory = -1;
    #1;
    memory = acq_tb.u_memory_check.memory_index($sformatf("%m"));
  end

  always @(posedge clk) begin
    cycle++;
    if (read !== 1'b0 || write !== 1'b0)
      acq_tb.u_memory_check.access(memory, cycle, read, write);
  end

endmodule

// The sign-off runs the testbench without this file, because its bench may not reach inside the design. Binding
// into the macro models keeps the probes working on flattened netlists as well.
bind acq_tb sims_memory_check u_memory_check (.acq_rst_n(acq_rst_n));
bind fakeram_256x64 sims_memory_probe u_memory_probe (.clk(clk), .read(ce_in & ~we_in), .write(ce_in & we_in));
bind fakeram7_64x28 sims_memory_probe u_memory_probe (.clk(clk), .read(ce_in & ~we_in), .write(ce_in & we_in));
bind fakeregfile_64x64 sims_memory_probe u_memory_probe (.clk(rclk), .read(ren_in), .write(wen_in));
