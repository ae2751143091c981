// Tracker against an earlier version of itself, cycle by cycle, under random block results
module tracker_compare_tb;
  import acq_pkg::*;

  logic                       clk = 1'b0;
  logic                       rst;
  logic                       flush;
  logic                       word128;
  logic                       enable;
  logic [31:0]                threshold;
  logic                       winner_valid;
  logic [METRIC_BITS-1:0]     winner_metric;
  logic [OFFSET_BITS-1:0]     winner_offset;
  logic [2:0]                 winner_lane;
  logic signed [CA_BITS-1:0]  ca_i;
  logic signed [CA_BITS-1:0]  ca_q;
  logic signed [CA_BITS-1:0]  cb_i;
  logic signed [CA_BITS-1:0]  cb_q;
  logic [15:0]                head_first;
  logic                       cap_done;
  logic                       est_done;
  logic [11:0]                frequency;
  logic                       frequency_known;

  // outputs of both, in one vector each
  localparam int OUTPUT_BITS = 1 + 4 + 1 + 1 + 2 + 1 + 19 + 1 + 1 + 7 + 16;
  logic [OUTPUT_BITS-1:0]     reference_out;
  logic [OUTPUT_BITS-1:0]     design_out;
  logic [OUTPUT_BITS-1:0]     compared;
  logic                       design_fire;
  logic                       design_measure;
  localparam logic [OUTPUT_BITS-1:0] REPORT_FIELDS = {{24{1'b1}}, 30'd0};
  localparam logic [OUTPUT_BITS-1:0] SCHEDULER_FIELDS = {{(OUTPUT_BITS-7){1'b0}}, 6'h3f, 1'b0};
  localparam logic [OUTPUT_BITS-1:0] START_FIELD = {{(OUTPUT_BITS-29){1'b0}}, {19{1'b1}}, 10'd0};

  acq_tracker_reference u_reference (
    .clk, .rst, .flush, .word128, .enable, .threshold, .winner_valid, .winner_metric, .winner_offset,
    .winner_lane, .winner_ca_i(ca_i), .winner_ca_q(ca_q), .winner_cb_i(cb_i), .winner_cb_q(cb_q),
    .head_first, .head_aligned(1'b1), .cap_done, .est_done, .frequency, .frequency_known,
    .pop(reference_out[0]), .realign_residue(reference_out[4:1]), .realign_track(reference_out[5]),
    .realign_detect(reference_out[6]), .state(reference_out[8:7]), .cap_arm(reference_out[9]),
    .cap_fs(reference_out[28:10]), .report_fire(reference_out[29]), .report_end(reference_out[30]),
    .report_position(reference_out[37:31]), .report_magnitude(reference_out[53:38])
  );

  // No block is split by a gap here and every field counts as captured, so the design's own additions stay
  // idle. The reference takes
  // every result as aligned, which is the design's rule, and its scheduler outputs, which the
  // design replaced by the followed position, are left out.
  acq_tracker u_design (
    .clk, .rst, .flush, .word128, .enable, .threshold, .winner_valid, .winner_metric, .winner_offset,
    .winner_lane, .winner_ca_i(ca_i), .winner_ca_q(ca_q), .winner_cb_i(cb_i), .winner_cb_q(cb_q),
    .head_first, .head_split(1'b0), .head_wide(1'b0), .cap_done, .est_done,
    .deferred(), .tail_armed(), .tail_armed_next(), .split_in_step1(), .split_kept(), .split_kept_armed(),
    .tail_drop(1'b0), .phase_skip(), .follow(), .follow_hold(), .follow_position(), .widen(),
    .capture_vector(16'd0), .captured_vectors(6'd63), .frequency, .frequency_known,
    .report_stepped(), .report_on_track(), .report_after_miss(), .report_measure(design_measure),
    .candidate_i(), .candidate_q(), .rephase_next(), .rephased(1'b0),
    .measure_clear(), .pop(design_out[0]), .state(design_out[8:7]), .cap_arm(design_out[9]),
    .cap_fs(design_out[28:10]), .report_fire(design_fire), .report_end(design_out[30]),
    .report_position(design_out[37:31]), .report_magnitude(design_out[53:38])
  );

  // A detection run's measurements fire the design's report pipeline too, with no report.
  assign design_out[29] = design_fire & ~design_measure;
  assign design_out[6:1] = '0;

  always #1 clk = ~clk;

  // Ca and Cb with the extremes of the range and small values mixed in
  function automatic logic signed [CA_BITS-1:0] pick();
    case ($urandom_range(0, 5))
      0: return {1'b1, {(CA_BITS-1){1'b0}}};
      1: return {1'b0, {(CA_BITS-1){1'b1}}};
      2: return CA_BITS'($urandom_range(0, 15)) - CA_BITS'(8);
      default: return CA_BITS'($urandom);
    endcase
  endfunction

  int cycles;
  int mismatches = 0;
  int reports = 0;
  int captures = 0;
  int gap = 0;
  logic [6:0] peak = '0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    rst = 1'b1;
    flush = 1'b0;
    word128 = 1'b0;
    enable = 1'b1;
    threshold = 32'd100;
    winner_valid = 1'b0;
    winner_metric = '0;
    winner_offset = '0;
    winner_lane = '0;
    ca_i = '0;
    ca_q = '0;
    cb_i = '0;
    cb_q = '0;
    head_first = '0;
    cap_done = 1'b0;
    est_done = 1'b0;
    frequency = '0;
    frequency_known = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // The design takes its decision's fields from registers that hold from one
    // result or hit to the next, and the reference loads them in every cycle, so
    // the field start and the report fields are compared in the cycles that use
    // them.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compared = ~SCHEDULER_FIELDS;
      if (!reference_out[9])
        compared &= ~START_FIELD;
      if (!reference_out[29])
        compared &= ~REPORT_FIELDS;
      if ((design_out & compared) !== (reference_out & compared)) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH cycle %0d: reference %h design %h", cycle, reference_out, design_out);
        end
      end
      reports += reference_out[29];
      captures += reference_out[9];

      // controls, mostly steady
      rst = $urandom_range(0, 20000) == 0;
      flush = $urandom_range(0, 3000) == 0;
      if ($urandom_range(0, 5000) == 0) word128 = ~word128;
      if ($urandom_range(0, 5000) == 0) enable = ~enable;
      cap_done = $urandom_range(0, 200) == 0;
      est_done = $urandom_range(0, 200) == 0;
      threshold = ($urandom_range(0, 50) == 0) ? $urandom : 32'd100;
      if ($urandom_range(0, 300) == 0) frequency = $urandom;
      if ($urandom_range(0, 500) == 0) frequency_known = ~frequency_known;

      // Block results at least two cycles apart, as the scheduler gives them, near one peak position
      // so that tracking starts. The design keeps a result's step-1 fields until the next one.
      if (gap > 0) begin
        gap--;
        winner_valid = 1'b0;
      end else begin
        winner_valid = 1'b1;
        gap = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : $urandom_range(4, 20);
      end
      if ($urandom_range(0, 500) == 0) peak = $urandom;
      if ($urandom_range(0, 1)) begin
        winner_metric = ($urandom_range(0, 7) == 0) ? METRIC_BITS'($urandom)
                                                  : METRIC_BITS'($urandom_range(1000, 1 << 20)) << $urandom_range(0, 9);
        {head_first[3:0], winner_lane} = peak + 7'($urandom_range(0, 2)) - 7'd1;
        head_first[15:4] = $urandom;
        winner_offset = $urandom_range(0, 1) ? '0 : OFFSET_BITS'($urandom);
        ca_i = pick();
        ca_q = pick();
        cb_i = ($urandom_range(0, 3) == 0) ? pick() : CA_BITS'($urandom_range(0, 20)) - CA_BITS'(10);
        cb_q = ($urandom_range(0, 3) == 0) ? pick() : CA_BITS'($urandom_range(0, 20)) - CA_BITS'(10);
      end
    end

    $display("%0d cycles, %0d reports, %0d captures, %0d mismatches", cycles, reports, captures, mismatches);
    if (mismatches == 0 && reports > 0 && captures > 0) begin
      $display("PASS tracker equal to the reference");
    end else begin
      $display("FAIL tracker differs from the reference, or the stimulus reached no report or capture");
    end
    $finish;
  end

endmodule
