module acq_tracker
  import acq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        flush,
  input  logic                        word128,
  input  logic                        enable,
  input  logic [31:0]                 threshold,

  input  logic                        winner_valid,
  input  logic [METRIC_BITS-1:0]      winner_metric,
  input  logic [OFFSET_BITS-1:0]      winner_offset,
  input  logic [2:0]                  winner_lane,
  input  logic signed [CA_BITS-1:0]   winner_ca_i,
  input  logic signed [CA_BITS-1:0]   winner_ca_q,
  input  logic signed [CA_BITS-1:0]   winner_cb_i,
  input  logic signed [CA_BITS-1:0]   winner_cb_q,

  output logic                        pop,
  input  logic [15:0]                 head_first,
  input  logic                        head_split,
  input  logic                        head_wide,

  output logic                        deferred,
  output logic                        tail_armed,
  output logic                        tail_armed_next,
  output logic                        split_in_step1,
  output logic                        split_kept,
  output logic                        split_kept_armed,
  input  logic                        tail_drop,
  output logic                        phase_skip,

  output logic                        follow,
  output logic                        follow_hold,
  output logic [18:0]                 follow_position,
  output logic [1:0]                  widen,

  input  logic [15:0]                 capture_vector,
  input  logic [5:0]                  captured_vectors,
  input  logic [11:0]                 frequency,
  input  logic                        frequency_known,

  output logic [1:0]                  state,
  output logic                        cap_arm,
  output logic [18:0]                 cap_fs,
  input  logic                        cap_done,
  input  logic                        est_done,

  output logic                        report_fire,
  output logic                        measure_clear,
  output logic                        report_end,
  output logic                        report_stepped,
  output logic                        report_on_track,
  output logic                        report_after_miss,
  output logic                        report_measure,
  output logic [6:0]                  report_position,
  output logic signed [15:0]          candidate_i,
  output logic signed [15:0]          candidate_q,
  output logic                        rephase_next,
  input  logic                        rephased,
  output logic [15:0]                 report_magnitude
);

  // Qualifies each block result, tests it for the end-marker sign flip and
  // runs the acquisition states. Three pipeline steps lead to the decision:
  // peak vector, squares and turn products; peak metric tests and circular
  // distances; then the flip and the state update, which also hands the peak's
  // position to the block scheduler. The flip is taken from the turn between
  // the Ca of this peak and of the last kept one (a qualified peak, in TRACK a
  // hit), against the last turn between kept peaks a word apart, or that turn
  // doubled across one result that was not kept. Both turns must join peaks
  // within a factor of 8 in metric. In TRACK a turn across two or three missed
  // words is tested against the TRACK's last measured frequency over as many
  // words, that of its last report or of the detection run. A
  // block split by a gap whose peak is not taken is put aside, and its tail
  // block is then taken in its place.

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] TRACK = 2'd1;
  localparam logic [1:0] CAPTURE = 2'd2;
  localparam logic [1:0] ESTIMATE = 2'd3;

  localparam int SQUARE_BITS = 2 * CA_BITS;
  localparam int LOW = CA_BITS / 2;
  localparam int HIGH = CA_BITS - LOW;

  // peak vector, squares, products
  logic [15:0]               peak_vector;
  logic signed [15:0]        current_i;
  logic signed [15:0]        current_q;
  logic signed [15:0]        kept_i;
  logic signed [15:0]        kept_q;
  logic [METRIC_BITS-1:0]    kept_metric;
  logic signed [15:0]        previous_i;
  logic signed [15:0]        previous_q;
  logic [METRIC_BITS-1:0]    previous_metric;
  logic [6:0]                previous_position;
  logic                      step1_split;
  logic                      step1_optional;
  logic                      step1_comparable;
  logic                      step1_valid;
  logic [15:0]               step1_vector;
  logic [2:0]                step1_lane;
  logic [METRIC_BITS-1:0]    step1_metric;
  logic                      step1_threshold;
  logic signed [2*HIGH-1:0]  high_square_i;
  logic signed [2*HIGH-1:0]  high_square_q;
  logic [2*LOW-1:0]          low_square_i;
  logic [2*LOW-1:0]          low_square_q;
  logic [2*HIGH-1:0]         high_power_part;
  logic signed [CA_BITS-1:0] cross_i;
  logic signed [CA_BITS-1:0] cross_q;
  logic [2*LOW:0]            low_power_part;
  logic signed [23:0]        product_high_ii;
  logic signed [23:0]        product_high_qq;
  logic signed [23:0]        product_high_qi;
  logic signed [23:0]        product_high_iq;
  logic signed [23:0]        product_low_ii;
  logic signed [23:0]        product_low_qq;
  logic signed [23:0]        product_low_qi;
  logic signed [23:0]        product_low_iq;

  // qualification, flip, distances
  logic signed [SQUARE_BITS+1:0] high_power;
  logic signed [SQUARE_BITS+1:0] cross_power;
  logic [SQUARE_BITS+1:0]    low_power;
  logic [SQUARE_BITS+1:0]    cb_power;
  logic signed [35:0]        turn_i;
  logic signed [35:0]        turn_q;
  logic signed [39:0]        along_high;
  logic signed [39:0]        along_low;
  logic signed [39:0]        dot;
  logic signed [37:0]        double_i_plus_q;
  logic signed [37:0]        double_i_minus_q;
  logic signed [37:0]        double_q_plus_i;
  logic signed [37:0]        double_q_minus_i;
  logic                      turn_i_on;
  logic                      turn_q_on;
  logic [6:0]                position;
  logic [6:0]                position_mask;
  logic [6:0]                run_position;
  logic [6:0]                track_position;
  logic [6:0]                run_difference;
  logic [6:0]                track_difference;
  logic [6:0]                previous_difference;
  logic [6:0]                track_reach;
  logic [6:0]                track_reach_back;
  logic                      step2_split;
  logic                      step2_stepped;
  logic                      step2_valid;
  logic                      step2_qualified;
  logic                      flip;
  logic                      step2_comparable;
  logic                      step2_near_run;
  logic                      step2_near_track;
  logic                      step2_on_track;
  logic                      step2_position_top;
  logic                      step2_captured;
  logic [6:0]                step2_position;
  logic [15:0]               field_vector;
  logic [15:0]               field_age;

  // turn reference, one of eight directions, and the last turn between kept peaks a word apart
  logic                      reference_i_on;
  logic                      reference_i_negative;
  logic                      reference_q_on;
  logic                      reference_q_negative;
  logic [9:0]                kept_index;
  logic [9:0]                apart;
  logic [4:0]                apart_words;
  logic [2:0]                words;
  logic [2:0]                step1_words;
  logic                      step1_one_word;
  logic                      step1_two_words;
  logic                      step1_more_words;
  logic                      turn_tested;
  logic                      word_valid;
  logic                      word_i_on;
  logic                      word_i_negative;
  logic                      word_q_on;
  logic                      word_q_negative;
  logic                      doubled_i_on;
  logic                      doubled_i_negative;
  logic                      doubled_q_on;
  logic                      doubled_q_negative;
  logic [11:0]               three_turns;
  logic [11:0]               four_turns;
  logic [11:0]               three_rounded;
  logic [11:0]               four_rounded;
  logic [2:0]                word_three_direction;
  logic [2:0]                word_four_direction;
  logic                      word_frequency_known;
  logic [3:0]                three_reference;
  logic [3:0]                four_reference;
  logic [1:0]                since_kept;
  logic [1:0]                since_kept_next;

  // states
  logic [1:0]                run;
  logic [2:0]                misses;
  logic                      result;
  logic                      continued;
  logic                      taken;
  logic                      ignored;
  logic                      kept;
  logic                      qualified_next;
  logic                      near_run_next;
  logic                      near_track_next;
  logic                      kept_next;
  logic                      step2_kept;
  logic                      decided;
  logic                      detection;
  logic                      counted;
  logic                      near_hit;
  logic                      hit;
  logic                      miss;
  logic                      capture_start;
  logic                      measuring;
  logic                      pair_turn;
  logic                      rephase_measure;

  // One of eight directions as {i on, i negative, q on, q negative}, from an eighth of a turn counted up
  // from the I axis.
  function automatic logic [3:0] direction_signs(input logic [2:0] direction);
    case (direction)
      3'd0: return 4'b1000;
      3'd1: return 4'b1010;
      3'd2: return 4'b0010;
      3'd3: return 4'b1110;
      3'd4: return 4'b1100;
      3'd5: return 4'b1111;
      3'd6: return 4'b0011;
      default: return 4'b1011;
    endcase
  endfunction

  // one product along a reference component
  function automatic logic signed [39:0] along(input logic signed [23:0] product, input logic on,
                                               input logic negative);
    if (!on) begin
      return '0;
    end else if (negative) begin
      return -40'(product);
    end else begin
      return 40'(product);
    end
  endfunction

  // step 1
  assign pop = winner_valid;
  assign current_i = 16'(winner_ca_i);
  assign current_q = 16'(winner_ca_q);
  assign peak_vector = head_first + 16'(winner_offset);

  // Results come at least two cycles apart, so the step-1 fields still hold in
  // the decision cycle, and the peak's vector, lane and metric need no copy there.
  always_ff @(posedge clk) begin
    step1_valid <= winner_valid & ~flush;
  end

  always_ff @(posedge clk) begin
    if (winner_valid) begin
      step1_split <= head_split;
      step1_optional <= head_wide & ~tail_armed;
      step1_words <= words;
      step1_vector <= peak_vector;
      step1_lane <= winner_lane;
      step1_metric <= winner_metric;
      step1_threshold <= 32'(winner_metric) >= threshold;
      step1_comparable <= (winner_metric >= (previous_metric >> 3)) & (previous_metric >= (winner_metric >> 3));
    end
  end

  // Power of Cb and the turn products in parts, summed in the next step: the
  // full multipliers miss the cycle. Cb = high * 2^LOW + low, with low
  // unsigned, and the previous Ca is split the same way at bit 8. Each part is
  // kept at the width its range needs, since every flop here is a scan cell
  // on the top's chains.
  assign high_square_i = $signed(winner_cb_i[CA_BITS-1:LOW]) * $signed(winner_cb_i[CA_BITS-1:LOW]);
  assign high_square_q = $signed(winner_cb_q[CA_BITS-1:LOW]) * $signed(winner_cb_q[CA_BITS-1:LOW]);
  assign low_square_i = winner_cb_i[LOW-1:0] * winner_cb_i[LOW-1:0];
  assign low_square_q = winner_cb_q[LOW-1:0] * winner_cb_q[LOW-1:0];

  always_ff @(posedge clk) begin
    high_power_part <= (2*HIGH)'(high_square_i) + (2*HIGH)'(high_square_q);
    cross_i <= $signed(winner_cb_i[CA_BITS-1:LOW]) * $signed({1'b0, winner_cb_i[LOW-1:0]});
    cross_q <= $signed(winner_cb_q[CA_BITS-1:LOW]) * $signed({1'b0, winner_cb_q[LOW-1:0]});
    low_power_part <= (2*LOW+1)'(low_square_i) + (2*LOW+1)'(low_square_q);
  end

  // The turn products hold until the next result, because the turn's direction
  // is read from them two cycles after they are loaded.
  always_ff @(posedge clk) begin
    if (winner_valid) begin
      product_high_ii <= current_i * $signed(previous_i[15:8]);
      product_high_qq <= current_q * $signed(previous_q[15:8]);
      product_high_qi <= current_q * $signed(previous_i[15:8]);
      product_high_iq <= current_i * $signed(previous_q[15:8]);
      product_low_ii <= current_i * $signed({1'b0, previous_i[7:0]});
      product_low_qq <= current_q * $signed({1'b0, previous_q[7:0]});
      product_low_qi <= current_q * $signed({1'b0, previous_i[7:0]});
      product_low_iq <= current_i * $signed({1'b0, previous_q[7:0]});
    end
  end

  // Words between this peak and the last kept one, from the low bits of their
  // sample indices, rounded to whole words, and 0 beyond four. The kept index is
  // written a step ahead, as the choice below.
  assign apart = {peak_vector[6:0], winner_lane} - kept_index;
  assign apart_words = word128 ? 5'((11'(apart) + 11'd64) >> 7) : 5'((11'(apart) + 11'd32) >> 6);
  assign words = (apart_words <= 5'd4) ? apart_words[2:0] : 3'd0;

  assign step1_one_word = step1_words == 3'd1;
  assign step1_two_words = step1_words == 3'd2;
  assign step1_more_words = (step1_words == 3'd3) | (step1_words == 3'd4);

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      kept_index <= '0;
    end else if (step1_valid & kept_next) begin
      kept_index <= {step1_vector[6:0], step1_lane};
    end
  end

  // Last kept peak. A result can come in the decision cycle of the one before, so
  // that one's peak is taken straight from its step-1 copy when it is kept.
  always_ff @(posedge clk) begin
    if (winner_valid) begin
      candidate_i <= current_i;
      candidate_q <= current_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      kept_i <= '0;
      kept_q <= '0;
      kept_metric <= '0;
    end else if (kept) begin
      kept_i <= candidate_i;
      kept_q <= candidate_q;
      kept_metric <= step1_metric;
    end
  end

  // A flush clears the pipeline behind, so the choice can leave it out.
  assign previous_i = step2_kept ? candidate_i : kept_i;
  assign previous_q = step2_kept ? candidate_q : kept_q;
  assign previous_metric = step2_kept ? step1_metric : kept_metric;

  // step 2
  assign high_power = (SQUARE_BITS+2)'(high_power_part);
  assign cross_power = (SQUARE_BITS+2)'(cross_i) + (SQUARE_BITS+2)'(cross_q);
  assign low_power = (SQUARE_BITS+2)'(low_power_part);
  assign cb_power = (high_power <<< (2 * LOW)) + (cross_power <<< (LOW + 1)) + low_power;
  // turn = Ca * conj(previous Ca), projected on the reference direction
  assign turn_i = ((36'(product_high_ii) + 36'(product_high_qq)) <<< 8) + 36'(product_low_ii) + 36'(product_low_qq);
  assign turn_q = ((36'(product_high_qi) - 36'(product_high_iq)) <<< 8) + 36'(product_low_qi) - 36'(product_low_iq);
  // The reference's signs go onto each product, which are registers, so that
  // no negation follows the sums.
  assign along_high = along(product_high_ii, reference_i_on, reference_i_negative) +
                      along(product_high_qq, reference_i_on, reference_i_negative) +
                      along(product_high_qi, reference_q_on, reference_q_negative) +
                      along(product_high_iq, reference_q_on, ~reference_q_negative);
  assign along_low = along(product_low_ii, reference_i_on, reference_i_negative) +
                     along(product_low_qq, reference_i_on, reference_i_negative) +
                     along(product_low_qi, reference_q_on, reference_q_negative) +
                     along(product_low_iq, reference_q_on, ~reference_q_negative);
  assign dot = (along_high <<< 8) + along_low;

  // Direction of this turn for the next block: a component counts when it is
  // at least half the other, which rounds the turn to an eighth of a circle.
  // |2i| >= |q| is read from the sign of 2i + q or 2i - q, by quadrant.
  // The direction goes straight into the reference in the decision cycle, so
  // the products' registers reach the reference in two cycles (a multicycle
  // path in the constraints, held by an assertion in the testbench).
  assign double_i_plus_q = ((38'(product_high_ii) + 38'(product_high_qq)) <<< 9) +
                           (38'(product_low_ii) <<< 1) + (38'(product_low_qq) <<< 1) +
                           ((38'(product_high_qi) - 38'(product_high_iq)) <<< 8) +
                           38'(product_low_qi) - 38'(product_low_iq);
  assign double_i_minus_q = ((38'(product_high_ii) + 38'(product_high_qq)) <<< 9) +
                            (38'(product_low_ii) <<< 1) + (38'(product_low_qq) <<< 1) -
                            ((38'(product_high_qi) - 38'(product_high_iq)) <<< 8) -
                            38'(product_low_qi) + 38'(product_low_iq);
  assign double_q_plus_i = ((38'(product_high_qi) - 38'(product_high_iq)) <<< 9) +
                           (38'(product_low_qi) <<< 1) - (38'(product_low_iq) <<< 1) +
                           ((38'(product_high_ii) + 38'(product_high_qq)) <<< 8) +
                           38'(product_low_ii) + 38'(product_low_qq);
  assign double_q_minus_i = ((38'(product_high_qi) - 38'(product_high_iq)) <<< 9) +
                            (38'(product_low_qi) <<< 1) - (38'(product_low_iq) <<< 1) -
                            ((38'(product_high_ii) + 38'(product_high_qq)) <<< 8) -
                            38'(product_low_ii) - 38'(product_low_qq);

  always_comb begin
    case ({turn_i < 0, turn_q < 0})
      2'b00: turn_i_on = double_i_minus_q >= 0;
      2'b01: turn_i_on = double_i_plus_q >= 0;
      2'b10: turn_i_on = double_i_plus_q <= 0;
      default: turn_i_on = double_i_minus_q <= 0;
    endcase
    case ({turn_q < 0, turn_i < 0})
      2'b00: turn_q_on = double_q_minus_i >= 0;
      2'b01: turn_q_on = double_q_plus_i >= 0;
      2'b10: turn_q_on = double_q_plus_i <= 0;
      default: turn_q_on = double_q_minus_i <= 0;
    endcase
  end

  assign position_mask = word128 ? 7'h7f : 7'h3f;
  assign position = {step1_vector[3:0], step1_lane} & position_mask;
  assign run_difference = (position - run_position) & position_mask;
  assign track_difference = (position - track_position) & position_mask;
  assign previous_difference = (position - previous_position) & position_mask;

  // A word moves a sample a word at most, the missed words included.
  assign track_reach = 7'(misses) + 7'd1;
  assign track_reach_back = position_mask - 7'(misses);

  always_ff @(posedge clk) begin
    step2_valid <= step1_valid & ~flush;
    step2_split <= step1_split;
    step2_stepped <= (previous_difference == 7'd1) | (previous_difference == position_mask);
    step2_qualified <= qualified_next;
    step2_comparable <= step1_comparable;
    step2_near_run <= near_run_next;
    step2_near_track <= near_track_next;
    step2_kept <= step1_valid & kept_next;
    step2_on_track <= track_difference == 7'd0;
    step2_position_top <= position[6];
    step2_captured <= (captured_vectors == 6'd63) | ((field_age[15:6] == '0) & (field_age[5:0] <= captured_vectors));
  end

  assign qualified_next = step1_threshold & ((SQUARE_BITS+3)'(step1_metric) >= {cb_power, 1'b0});
  assign near_run_next = (run_difference <= 7'd1) | (run_difference == position_mask);
  assign near_track_next = (track_difference <= track_reach) | (track_difference >= track_reach_back);

  // Whether the result will be kept is settled a step ahead, from the states as
  // they stand then, because it selects the previous peak for a result that
  // arrives in its decision cycle. Only a TRACK left for SEARCH when enable
  // falls changes them in between, and that is taken into account.
  always_comb begin
    if ((state == TRACK) & enable) begin
      kept_next = qualified_next & near_track_next;
    end else if (state[1]) begin
      kept_next = qualified_next;
    end else begin
      kept_next = qualified_next & (((run == 2'd0) | ~enable | near_run_next) | ~(step1_split | step1_optional));
    end
  end

  // A field can be captured only if its first vector came after capture restarted.
  assign field_vector = step1_vector + 16'(step1_lane == 3'd7);
  assign field_age = capture_vector - field_vector;

  // The flip is read in the decision cycle, the second after the products and
  // the step-1 fields were loaded, and the reference holds since the decision
  // before. Its paths into the decision's registers have two cycles (a
  // multicycle path in the constraints, held by the testbench's turn check).
  assign turn_tested = (step1_one_word | step1_two_words) ? word_valid :
                       step1_more_words & (state == TRACK) & word_frequency_known;
  assign flip = (dot < 0) & step1_comparable & turn_tested;

  // peak position in the word, and the peak's sample index for the scheduler
  assign step2_position = {step2_position_top, step1_vector[2:0], step1_lane};
  assign follow_position = {step1_vector, step1_lane};

  always_ff @(posedge clk) begin
    if (kept) begin
      previous_position <= step2_position;
    end
  end

  // The reference is the last turn between kept peaks a word apart, doubled for
  // peaks two words apart. In TRACK a turn over two to four words keeps it,
  // since missed words left the gap. Any other kept turn leaves none, since its
  // blocks did not follow the words.
  assign since_kept_next = kept ? 2'd0 : (since_kept == 2'd0) ? 2'd1 : 2'd2;

  assign doubled_i_on = word_i_on ^ word_q_on;
  assign doubled_i_negative = word_q_on;
  assign doubled_q_on = word_i_on & word_q_on;
  assign doubled_q_negative = word_i_negative ^ word_q_negative;

  // Over three or four words in TRACK the rounded turn of one word is too coarse,
  // since its error grows with each word, so the reference is the direction of
  // the last measured frequency over as many words, rounded to an eighth of a turn.
  assign three_turns = frequency + {frequency[10:0], 1'b0};
  assign four_turns = {frequency[9:0], 2'b00};
  assign three_rounded = three_turns + 12'd256;
  assign four_rounded = four_turns + 12'd256;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      word_frequency_known <= 1'b0;
    end else if (decided) begin
      word_frequency_known <= frequency_known;
    end
  end

  always_ff @(posedge clk) begin
    if (decided) begin
      word_three_direction <= three_rounded[11:9];
      word_four_direction <= four_rounded[11:9];
    end
  end

  assign three_reference = direction_signs(word_three_direction);
  assign four_reference = direction_signs(word_four_direction);

  always_comb begin
    case (step1_words)
      3'd2: {reference_i_on, reference_i_negative, reference_q_on, reference_q_negative} =
                {doubled_i_on, doubled_i_negative, doubled_q_on, doubled_q_negative};
      3'd3: {reference_i_on, reference_i_negative, reference_q_on, reference_q_negative} = three_reference;
      3'd4: {reference_i_on, reference_i_negative, reference_q_on, reference_q_negative} = four_reference;
      default: {reference_i_on, reference_i_negative, reference_q_on, reference_q_negative} =
                   {word_i_on, word_i_negative, word_q_on, word_q_negative};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      since_kept <= 2'd2;
      word_valid <= 1'b0;
    end else if (decided) begin
      since_kept <= since_kept_next;
      if (kept & step1_one_word) begin
        word_valid <= step2_comparable;
      end else if (kept & ~((state == TRACK) & (step1_two_words | step1_more_words))) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kept & step1_one_word) begin
      word_i_on <= turn_i_on;
      word_q_on <= turn_q_on;
      word_i_negative <= turn_i < 0;
      word_q_negative <= turn_q < 0;
    end
  end

  // decision
  assign result = step2_valid & ~flush;
  assign continued = step2_qualified & ((run == 2'd0) | step2_near_run);
  assign near_hit = step2_qualified & step2_near_track;
  assign taken = (state == TRACK) ? near_hit : continued;
  assign deferred = result & step2_split & ~taken & ~state[1];
  // a tail after a split block that was taken counts only if it is taken itself
  assign ignored = result & step1_optional & ~taken;
  assign decided = result & ~deferred & ~ignored;
  assign kept = result & step2_kept;
  assign detection = (state == SEARCH) & decided & enable & continued & (run == 2'd2);
  assign counted = (state == TRACK) & decided;
  assign hit = counted & near_hit;
  assign miss = counted & ~near_hit;
  assign capture_start = (detection | hit) & flip & step2_captured;

  // Every qualified peak in SEARCH and every hit moves the scheduler's window,
  // and a miss widens it.
  assign follow = decided & ((state == SEARCH) ? step2_qualified : hit);
  assign follow_hold = miss;
  assign widen = (state == TRACK) ? misses[1:0] : 2'd0;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      state <= SEARCH;
    end else begin
      case (state)
        SEARCH: begin
          if (capture_start) begin
            state <= CAPTURE;
          end else if (detection & ~flip) begin
            state <= TRACK;
          end
        end
        TRACK: begin
          if (~enable) begin
            state <= SEARCH;
          end else if (capture_start) begin
            state <= CAPTURE;
          end else if ((hit & flip) | (miss & (misses == 3'd3))) begin
            state <= SEARCH;
          end
        end
        CAPTURE: begin
          if (cap_done) begin
            state <= ESTIMATE;
          end
        end
        default: begin
          if (est_done) begin
            state <= SEARCH;
          end
        end
      endcase
    end
  end

  // detection run
  always_ff @(posedge clk) begin
    if (rst | flush | ~enable | (state != SEARCH)) begin
      run <= 2'd0;
    end else if (detection & flip) begin
      run <= 2'd0;
    end else if (decided & continued) begin
      run <= run + 2'd1;
    end else if (decided & step2_qualified) begin
      run <= 2'd1;
    end else if (decided) begin
      run <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (decided & step2_qualified & (state == SEARCH)) begin
      run_position <= step2_position;
    end
  end

  // The tail of a split block put aside is the next result, and only it may clear this.
  assign tail_armed_next = (rst | flush) ? 1'b0 : result ? deferred : tail_armed;

  always_ff @(posedge clk) begin
    tail_armed <= tail_armed_next;
  end

  // A split block taken in SEARCH, for a tail that took the vector after the
  // window. In TRACK the window follows the word, so that vector holds no word,
  // and the split block's own report still needs the angle units. A detecting
  // split block is left out too: the tail would restart the phase unit, whose
  // angle the next word needs if it is one sample off.
  assign split_kept = result & step2_split & taken & (state == SEARCH) & ~detection;

  always_ff @(posedge clk) begin
    if (rst | flush | tail_drop) begin
      split_kept_armed <= 1'b0;
    end else if (result) begin
      split_kept_armed <= split_kept;
    end
  end

  // the phase unit's angle of a result put aside or ignored is not a previous phase
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      phase_skip <= 1'b0;
    end else if (result) begin
      phase_skip <= deferred | ignored;
    end
  end

  // a split block's result a cycle ahead of its decision
  assign split_in_step1 = step1_valid & step1_split;

  // tracking
  always_ff @(posedge clk) begin
    if (detection | hit) begin
      track_position <= step2_position;
    end
  end

  always_ff @(posedge clk) begin
    if (detection | hit) begin
      misses <= 3'd0;
    end else if (miss) begin
      misses <= misses + 3'd1;
    end
  end

  // capture arm
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_arm <= 1'b0;
    end else begin
      cap_arm <= capture_start & enable;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start) begin
      cap_fs <= {step1_vector, step1_lane} + 19'd1;
    end
  end

  // The frequency of each word that continues a detection run is measured as
  // a hit's would be, but not reported, so that a turn over three or four words
  // before the first report of the TRACK has a reference. Such a word fires the
  // report's pipeline with report_measure set. A result in the decision cycle
  // restarts the angle units, so it drops the measurement. A run that breaks or
  // starts again drops those before it.
  assign measuring = decided & (state == SEARCH) & enable & continued & (run != 2'd0);
  assign measure_clear = (state == SEARCH) & ((run == 2'd0) | (decided & ~continued));

  // A word that continues a run at its second or third word, a word after the last kept peak. When its
  // previous phase has finished, the next result that comes before its own angles finish has the frequency
  // unit take this word's phase again in place of that result's lag (the control's rephase), so that the
  // later result takes its turn from it, or the word's own turn is measured, and the run keeps a
  // measurement.
  assign rephase_next = step1_valid & ~flush & (state == SEARCH) & enable & (run != 2'd0) & qualified_next &
                        near_run_next & (since_kept == 2'd0) & step1_one_word;

  // After a rephase the frequency unit holds the phase of the last kept peak, so a result a word after it,
  // within a sample of it and near it in metric, takes its frequency from the turn between the two phases,
  // whether it moved or not. In TRACK any other result, hit or miss, measures the turn of that peak from
  // the one before it instead, and a hit is then followed without a report.
  assign pair_turn = (since_kept == 2'd0) & step1_one_word & step2_comparable &
                     (step2_stepped | (previous_difference == 7'd0));
  assign rephase_measure = rephased & counted & ~(near_hit & pair_turn);

  // report of a tracking hit, or a measurement
  always_ff @(posedge clk) begin
    if (rst) begin
      report_fire <= 1'b0;
    end else begin
      report_fire <= (hit & enable & ~rephase_measure) | ((measuring | (rephase_measure & enable)) & ~winner_valid);
    end
  end

  // The fields hold until the next hit, at least a block later, so the report
  // register can take them as the angles stand, without a delay line.
  always_ff @(posedge clk) begin
    if (hit | measuring | rephase_measure) begin
      report_stepped <= rephased ? pair_turn & ~rephase_measure :
                                   step2_stepped & step2_comparable & (since_kept == 2'd0) & step1_one_word;
      report_measure <= measuring | rephase_measure;
    end
  end

  // A run's lag holds if the word before lay at the same position. The run's
  // position and the step-1 fields still stand in the decision cycle, so the
  // comparison needs no step-2 copy.
  always_ff @(posedge clk) begin
    if (hit) begin
      report_on_track <= step2_on_track & (misses == 3'd0);
      report_after_miss <= misses == 3'd1;
    end else if (measuring) begin
      report_on_track <= (run_difference == 7'd0) & (since_kept == 2'd0) & step1_one_word;
      report_after_miss <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      report_end <= flip;
      report_position <= step2_position;
      report_magnitude <= step1_metric[METRIC_BITS-1 -: 16];
    end
  end

endmodule
