`timescale 1ns/1ps
// Report checker of the acquisition testbench
//
// Every report is compared in order with the reference model's list, and its cycle with the pin cycles of the
// stimulus: exactly 20 cycles after the block's last vector, at most 24 after the word's last sample. The top
// tells it when each stimulus line was at the pins and when a reset or a rate switch cuts a segment short.
// Where a case lists its words (words.hex), every report is also held to the requirements on those words. A
// requirement case (meta word 15, bit 0) is judged on its words alone, without the model's reports.
module acq_tb_monitor (
  input  logic        clk_w,
  input  logic        clk_n,
  input  logic        acq_rst_n,
  input  logic [47:0] rpt_data,
  input  logic        rpt_valid,
  input  logic        est_rvalid,
  input  logic        est_ready
);

  localparam int MAX_LINES = 65536;
  localparam int MAX_REPORTS = 8192;
  localparam int MAX_ESTIMATES = 32;
  localparam int BLOCK_TO_REPORT = 20;
  localparam int LATENCY_LIMIT = 24;
  localparam int MAX_WORDS = 512;
  localparam int FREQUENCY_TOLERANCE = 8;

  int  errors;
  bit  judge;
  bit  verbose;
  int  mode;
  real period_w;
  real period_n;

  // expected reports of the segment: {word's last line, block's last line, report}
  logic [79:0] expected [0:MAX_REPORTS-1];
  logic [31:0] field_last [0:MAX_ESTIMATES-1];
  int  expected_count;
  int  estimate_count;
  int  next;
  bit  segment_open;
  bit  expect_none;
  string segment_name;

  // listed words of the segment: {line[15:0], flags[3:0], timing[7:0], frequency[11:0]}, flags bit 1
  // report required, bit 0 end marker
  logic [39:0] words [0:MAX_WORDS-1];
  int  word_count;
  int  word_reports [0:MAX_WORDS-1];
  bit  word_overdue [0:MAX_WORDS-1];
  int  word_next;
  int  word_matched;
  string words_file;
  bit  requirement_only;

  // figures of the words check
  int  words_late;
  int  words_unmatched;
  int  words_worst_latency;
  int  words_worst_frequency;

  // pin cycle of every stimulus line of the segment
  real line_time [0:MAX_LINES-1];
  int  invalid_upto [0:MAX_LINES-1];
  int  lines_driven;

  // segment cut short by a reset or a rate switch
  bit  cut;
  real cut_time;
  real cut_grace_end;

  // rate switch stop and estimation field: no report at all
  bit  stop_window;
  bit  field_quiet;
  int  quiet_line;

  // figures
  int  reports_seen;
  int  max_latency;
  real stretch_samples;
  real stretch_cycles;
  real last_word_time;
  bit  stretch_open;

  real rpt_rise_time;
  real rvalid_rise_time;
  real ready_edge_time;
  real reset_edge_time;

  initial begin
    errors = 0;
    judge = 0;
    verbose = $test$plusargs("verbose");
    mode = 0;
    period_w = 1.0;
    period_n = 1.6;
    expected_count = 0;
    estimate_count = 0;
    next = 0;
    segment_open = 0;
    expect_none = 0;
    segment_name = "";
    word_count = 0;
    words_file = "";
    requirement_only = 0;
    lines_driven = 0;
    cut = 0;
    cut_time = 0.0;
    cut_grace_end = 0.0;
    stop_window = 0;
    field_quiet = 0;
    quiet_line = 0;
    reports_seen = 0;
    max_latency = 0;
    stretch_samples = 0.0;
    stretch_cycles = 0.0;
    last_word_time = 0.0;
    stretch_open = 0;
    rpt_rise_time = 0.0;
    rvalid_rise_time = 0.0;
    ready_edge_time = 0.0;
    reset_edge_time = 0.0;
  end

  function automatic real period();
    return (mode == 1) ? period_n : period_w;
  endfunction

  function automatic int cycles(real span, real unit);
    return $rtoi(span / unit + 0.5);
  endfunction

  task automatic fail(string text);
    errors++;
    $error("report monitor at %0.3f ns: %s", $realtime, text);
  endtask

  // segment set-up, from the top
  task automatic load(string dir, string name, int segment_mode, int reports, int estimates);
    segment_name = name;
    mode = segment_mode;
    expected_count = reports;
    estimate_count = estimates;
    if (reports > MAX_REPORTS) begin
      fail($sformatf("case %s: %0d reports, bench holds %0d", name, reports, MAX_REPORTS));
      expected_count = MAX_REPORTS;
    end
    if (estimates > MAX_ESTIMATES) begin
      fail($sformatf("case %s: %0d estimates, bench holds %0d", name, estimates, MAX_ESTIMATES));
      estimate_count = MAX_ESTIMATES;
    end
    if (reports > 0)
      $readmemh({dir, "reports.hex"}, expected, 0, expected_count - 1);
    if (estimates > 0)
      $readmemh({dir, "est_meta.hex"}, field_last, 0, estimate_count - 1);
    next = 0;
    lines_driven = 0;
    cut = 0;
    stop_window = 0;
    field_quiet = 0;
    expect_none = 0;
    stretch_open = 0;
    word_count = 0;
    requirement_only = 0;
    segment_open = 1;
  endtask

  // A requirement case has no list of the model's reports, so its words must be there.
  task automatic load_requirement(string file, int count);
    if (expected_count != 0)
      fail($sformatf("case %s: a requirement case with %0d model reports", segment_name, expected_count));
    if (count == 0)
      fail($sformatf("case %s: a requirement case without words", segment_name));
    else
      load_words(file, count);
    requirement_only = 1;
  endtask

  // the words that the requirements ask a report for; count < 0 takes every line of the file
  task automatic load_words(string file, int count);
    int limit;
    for (int w = 0; w < MAX_WORDS; w++) begin
      words[w] = 'x;
      word_reports[w] = 0;
      word_overdue[w] = 0;
    end
    limit = (count < 0 || count > MAX_WORDS) ? MAX_WORDS : count;
    if (count < 0)
      $readmemh(file, words);
    else
      $readmemh(file, words, 0, limit - 1);
    word_count = 0;
    while (word_count < limit && !$isunknown(words[word_count]))
      word_count++;
    if (word_count == 0 || (count >= 0 && word_count != count))
      fail($sformatf("case %s: %0d words read from %s, expected %0d", segment_name, word_count, file, count));
    words_file = file;
    word_next = 0;
    word_matched = -1;
    words_late = 0;
    words_unmatched = 0;
    words_worst_latency = 0;
    words_worst_frequency = 0;
  endtask

  // a segment with CTRL.ENABLE low: no report may leave
  task automatic load_silent(int segment_mode);
    segment_name = "enable low";
    mode = segment_mode;
    expected_count = 0;
    estimate_count = 0;
    next = 0;
    lines_driven = 0;
    cut = 0;
    stop_window = 0;
    field_quiet = 0;
    expect_none = 1;
    stretch_open = 0;
    word_count = 0;
    requirement_only = 0;
    segment_open = 1;
  endtask

  function automatic void line_driven(int index, real start, bit valid);
    line_time[index] = start;
    invalid_upto[index] = ((index > 0) ? invalid_upto[index - 1] : 0) + (valid ? 0 : 1);
    lines_driven = index + 1;
  endfunction

  // reports due at or after the cut may be lost, reports after the grace time must not come
  function automatic void cut_segment(real at, real grace);
    cut = 1;
    cut_time = at;
    cut_grace_end = at + grace;
  endfunction

  function automatic bit finished();
    return !segment_open || next >= expected_count;
  endfunction

  task automatic end_segment();
    if (segment_open && !cut && next < expected_count)
      fail($sformatf("case %s: %0d of %0d reports seen", segment_name, next, expected_count));
    if (segment_open && word_count > 0)
      end_words();
    segment_open = 0;
    field_quiet = 0;
  endtask

  // samples of reported words per cycle, over stretches of tracked words
  function automatic real samples_per_cycle();
    return (stretch_cycles > 0.0) ? stretch_samples / stretch_cycles : 0.0;
  endfunction

  // sampling in the middle of each cycle of the traffic clock
  initial begin
    real start;
    real unit;
    #0.01;
    forever begin
      if (mode == 1)
        @(posedge clk_n);
      else
        @(posedge clk_w);
      start = $realtime;
      unit = period();
      #(0.5 * unit);
      sample(start, unit);
    end
  end

  task automatic sample(real start, real unit);
    if (!judge)
      return;
    if (acq_rst_n !== 1'b1) begin
      if (rpt_valid !== 1'b0)
        fail("rpt_valid not low in reset");
      return;
    end
    if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1)
      fail("rpt_valid unknown");
    check_missing(start, unit);
    if (word_count > 0)
      check_words_due(start, unit);
    if (rpt_valid === 1'b1) begin
      take_report(start, unit);
      if (word_count > 0 && segment_open)
        match_word(start, unit);
    end
  endtask

  task automatic check_missing(real start, real unit);
    int  block_line;
    real due;
    while (segment_open && next < expected_count) begin
      block_line = int'(expected[next][63:48]);
      if (block_line >= lines_driven) begin
        if (cut)
          next = expected_count;
        break;
      end
      due = line_time[block_line] + BLOCK_TO_REPORT * unit;
      if (cut && (due >= cut_grace_end - 0.01 || (due >= cut_time - 0.01 && start > due + 0.01))) begin
        next++;
        continue;
      end
      if (start > due + 0.01) begin
        fail($sformatf("case %s: report %0d missing, due %0d cycles after line %0d (word ends on line %0d)",
                       segment_name, next, BLOCK_TO_REPORT, block_line, expected[next][79:64]));
        next++;
      end else begin
        break;
      end
    end
  endtask

  task automatic take_report(real start, real unit);
    logic [79:0] entry;
    int  word_line;
    int  block_line;
    int  latency;
    int  gap;
    int  words;
    real word_time;

    if (stop_window) begin
      fail("rpt_valid during the rate switch");
      return;
    end
    if (expect_none) begin
      fail("report while CTRL.ENABLE is 0");
      return;
    end
    if (field_quiet) begin
      if (quiet_line >= lines_driven || start < line_time[quiet_line] + BLOCK_TO_REPORT * unit - 0.01)
        fail($sformatf("report inside the estimation field that ends on line %0d", quiet_line));
      else
        field_quiet = 0;
    end
    if (cut && start >= cut_grace_end - 0.01) begin
      fail("report after the segment was cut");
      return;
    end
    if (segment_open && requirement_only) begin
      reports_seen++;
      return;
    end
    if (!segment_open || next >= expected_count) begin
      fail($sformatf("unexpected report %012h", rpt_data));
      return;
    end

    if (verbose)
      $display("report monitor: %012h in cycle of line %0d (timing %0d phase %0d frequency %0d magnitude %0d end %0d)",
               rpt_data, lines_driven - 1 - cycles(line_time[lines_driven - 1] - start, unit), rpt_data[6:0],
               rpt_data[18:7], rpt_data[30:19], rpt_data[46:31], rpt_data[47]);
    entry = expected[next];
    word_line = int'(entry[79:64]);
    block_line = int'(entry[63:48]);
    if (rpt_data !== entry[47:0])
      fail($sformatf("case %s: report %0d is %012h, expected %012h (timing %0d/%0d phase %0d/%0d frequency %0d/%0d magnitude %0d/%0d end %0d/%0d)",
                     segment_name, next, rpt_data, entry[47:0],
                     rpt_data[6:0], entry[6:0], rpt_data[18:7], entry[18:7], rpt_data[30:19], entry[30:19],
                     rpt_data[46:31], entry[46:31], rpt_data[47], entry[47]));

    if (block_line >= lines_driven || word_line > block_line) begin
      fail($sformatf("case %s: report %0d arrived before line %0d was driven", segment_name, next, block_line));
    end else begin
      if (cycles(start - line_time[block_line], unit) != BLOCK_TO_REPORT)
        fail($sformatf("case %s: report %0d came %0d cycles after its block's last vector, expected %0d",
                       segment_name, next, cycles(start - line_time[block_line], unit), BLOCK_TO_REPORT));
      latency = cycles(start - line_time[word_line], unit);
      gap = invalid_upto[block_line] - invalid_upto[word_line];
      // with a list of words, the words check judges the limit
      if (latency > LATENCY_LIMIT && word_count == 0)
        fail($sformatf("case %s: report %0d latency %0d cycles (%0d of them without a valid vector)",
                       segment_name, next, latency, gap));
      if (latency > max_latency)
        max_latency = latency;

      // stretches of tracked words, one word apart; a lost word keeps its cycles but adds no samples
      words = (mode == 1) ? 16 : 8;
      word_time = line_time[word_line];
      if (stretch_open && word_time - last_word_time <= (4 * words + 1) * unit + 0.01)
        stretch_cycles += cycles(word_time - last_word_time, unit);
      else
        stretch_cycles += words;
      stretch_samples += 8 * words;
      last_word_time = word_time;
      stretch_open = 1;

      if (entry[47]) begin
        field_quiet = 0;
        for (int e = 0; e < estimate_count; e++) begin
          if (int'(field_last[e]) > word_line) begin
            field_quiet = 1;
            quiet_line = int'(field_last[e]);
            break;
          end
        end
      end
    end
    reports_seen++;
    next++;
  endtask

  // ------------------------------------------------------------------------------------------------------
  // requirements on the listed words: one report each, at most 24 cycles after the word's line, end flag and
  // frequency field as listed
  // ------------------------------------------------------------------------------------------------------

  function automatic int word_line(int index);
    return int'(words[index][39:24]);
  endfunction

  function automatic bit word_required(int index);
    return words[index][21];
  endfunction

  function automatic string word_name(int index);
    string name;
    name = $sformatf("word %0d (line %0d, timing %0d", index, word_line(index), words[index][19:12]);
    if (words[index][20])
      name = {name, ", end marker"};
    return {name, ")"};
  endfunction

  // a required word whose 24 cycles have passed without its report
  task automatic check_words_due(real start, real unit);
    real due;
    while (segment_open && word_next < word_count && word_line(word_next) < lines_driven) begin
      due = line_time[word_line(word_next)] + LATENCY_LIMIT * unit;
      if (start <= due + 0.01)
        break;
      if (word_reports[word_next] == 0 && word_required(word_next) && !(cut && due >= cut_time - 0.01)) begin
        fail($sformatf("case %s: %s has no report within %0d cycles", segment_name, word_name(word_next),
                       LATENCY_LIMIT));
        word_overdue[word_next] = 1;
      end
      word_next++;
    end
  endtask

  // Reports come in the order of their words, so a report belongs to a later word than the last one matched
  // that has its timing field and no report yet. A report leaves BLOCK_TO_REPORT cycles after its block's last
  // vector at the earliest, so words nearer than that are not its own. Of the rest, the first word within the
  // limit is taken, else the first beyond it: a late report, or a word lost before an on-time one.
  task automatic match_word(real start, real unit);
    int timing;
    int found;
    int late;
    int latency;
    int offset;

    timing = int'(rpt_data[6:0]);
    found = -1;
    late = -1;
    for (int w = word_matched + 1; w < word_count && word_line(w) < lines_driven; w++) begin
      latency = cycles(start - line_time[word_line(w)], unit);
      if (latency < BLOCK_TO_REPORT)
        break;
      if (word_reports[w] == 0 && int'(words[w][19:12]) == timing) begin
        if (latency <= LATENCY_LIMIT) begin
          found = w;
          break;
        end
        if (late < 0)
          late = w;
      end
    end
    if (found < 0)
      found = late;
    if (found < 0) begin
      fail($sformatf("case %s: report %012h (timing %0d) matches no listed word still without a report",
                     segment_name, rpt_data, timing));
      words_unmatched++;
      return;
    end

    word_reports[found]++;
    word_matched = found;
    latency = cycles(start - line_time[word_line(found)], unit);
    if (latency > words_worst_latency)
      words_worst_latency = latency;
    if (requirement_only) begin
      if (latency > max_latency)
        max_latency = latency;
      // no report may leave while the end marker's field is captured and transformed
      if (words[found][20]) begin
        field_quiet = 0;
        for (int e = 0; e < estimate_count; e++) begin
          if (int'(field_last[e]) > word_line(found)) begin
            field_quiet = 1;
            quiet_line = int'(field_last[e]);
            break;
          end
        end
      end
    end
    if (latency > LATENCY_LIMIT) begin
      words_late++;
      if (word_overdue[found])
        $display("report monitor: case %s, %s reported %0d cycles after its line", segment_name, word_name(found),
                 latency);
      else
        fail($sformatf("case %s: %s reported %0d cycles after its line, limit %0d", segment_name,
                       word_name(found), latency, LATENCY_LIMIT));
    end
    if (rpt_data[47] !== words[found][20])
      fail($sformatf("case %s: %s reported with end flag %0d", segment_name, word_name(found), rpt_data[47]));

    // frequency on the circle of 4096 steps
    offset = int'(rpt_data[30:19]) - int'(words[found][11:0]);
    if (offset >= 2048)
      offset -= 4096;
    else if (offset < -2048)
      offset += 4096;
    if (offset > words_worst_frequency || -offset > words_worst_frequency)
      words_worst_frequency = (offset < 0) ? -offset : offset;
    if (offset > FREQUENCY_TOLERANCE || offset < -FREQUENCY_TOLERANCE)
      fail($sformatf("case %s: %s reported with frequency %0d, expected %0d +- %0d (off by %0d)", segment_name,
                     word_name(found), rpt_data[30:19], words[found][11:0], FREQUENCY_TOLERANCE, offset));
  endtask

  task automatic end_words();
    int required;
    int reported;
    int missing;
    for (int w = word_next; w < word_count; w++)
      if (word_reports[w] == 0 && word_required(w) && !cut)
        fail($sformatf("case %s: %s has no report", segment_name, word_name(w)));
    required = 0;
    reported = 0;
    missing = 0;
    for (int w = 0; w < word_count; w++) begin
      if (word_required(w))
        required++;
      if (word_reports[w] > 0)
        reported++;
      else if (word_required(w))
        missing++;
    end
    $display("report monitor: case %s, words of %s: %0d listed, %0d required, %0d reported, %0d required without a report, %0d reported late, %0d reports unmatched, latency up to %0d cycles, frequency off by up to %0d",
             segment_name, words_file, word_count, required, reported, missing, words_late, words_unmatched,
             words_worst_latency, words_worst_frequency);
    word_count = 0;
  endtask

  // valid outputs in reset and pulse widths, seen at the pins whatever the clock
  always @(posedge rpt_valid) begin
    rpt_rise_time = $realtime;
    if (judge && acq_rst_n !== 1'b1)
      fail("rpt_valid rose in reset");
    if (judge && stop_window)
      fail("rpt_valid rose during the rate switch");
  end

  always @(negedge rpt_valid) begin
    if (judge && acq_rst_n === 1'b1 && $realtime - rpt_rise_time < period_w - 0.01)
      fail($sformatf("rpt_valid pulse of %0.3f ns", $realtime - rpt_rise_time));
  end

  always @(posedge est_rvalid) begin
    rvalid_rise_time = $realtime;
    if (judge && acq_rst_n !== 1'b1)
      fail("est_rvalid rose in reset");
  end

  always @(negedge est_rvalid) begin
    if (judge && acq_rst_n === 1'b1 && $realtime - rvalid_rise_time < period_w - 0.01)
      fail($sformatf("est_rvalid pulse of %0.3f ns", $realtime - rvalid_rise_time));
  end

  always @(posedge est_ready) begin
    if (judge && acq_rst_n !== 1'b1)
      fail("est_ready rose in reset");
  end

  always @(est_ready) begin
    if (judge && acq_rst_n === 1'b1 && reset_edge_time < ready_edge_time
        && $realtime - ready_edge_time < period_w - 0.01)
      fail($sformatf("est_ready pulse of %0.3f ns", $realtime - ready_edge_time));
    ready_edge_time = $realtime;
  end

  always @(acq_rst_n)
    reset_edge_time = $realtime;

  always @(negedge acq_rst_n) begin
    #0.05;
    if (judge && (rpt_valid !== 1'b0 || est_rvalid !== 1'b0 || est_ready !== 1'b0))
      fail("valid outputs did not fall with acq_rst_n");
  end

endmodule
