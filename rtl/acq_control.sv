module acq_control
  import acq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // rate select and the nine clock muxes, asynchronous
  input  logic                                rate_sel,
  input  logic [8:0]                          clk_sel_w,
  input  logic [8:0]                          clk_sel_n,

  // ingress
  input  logic                                input_valid,
  output logic                                block_end,
  output logic                                clear,
  output logic                                word128,

  // lanes
  input  logic [7:0]                          pk_valid,
  input  logic [7:0][METRIC_BITS-1:0]         pk_metric,
  input  logic [7:0][OFFSET_BITS-1:0]         pk_offset,
  input  logic [7:0][CA_BITS-1:0]             pk_ca_i,
  input  logic [7:0][CA_BITS-1:0]             pk_ca_q,
  input  logic [7:0][CA_BITS-1:0]             pk_cb_i,
  input  logic [7:0][CA_BITS-1:0]             pk_cb_q,
  input  logic [7:0][LAG_BITS-1:0]            pk_lag_i,
  input  logic [7:0][LAG_BITS-1:0]            pk_lag_q,

  // estimator
  output logic                                cap_valid,
  output logic [15:0]                         cap_vec,
  output logic                                cap_enable,
  output logic                                cap_arm,
  output logic [18:0]                         cap_fs,
  input  logic                                cap_done,
  output logic                                abort,
  output logic                                idle_port,
  input  logic                                est_done,

  // registers
  input  logic                                enable,
  input  logic [31:0]                         threshold,
  output logic [1:0]                          engine_state,
  output logic                                mode_n,

  // report
  output logic [47:0]                         rpt_data,
  output logic                                rpt_valid
);

  // Acquisition control on clk_acq: block scheduler, lane arbitration, the two
  // angle units, the acquisition states and the report register. It also runs
  // the restart after reset and after a rate switch: the ports go idle as soon
  // as the synchronised rate_sel differs from the current mode, and once all
  // nine clock muxes report the new clock the lanes are cleared for 4 cycles.

  localparam int REPORT_DELAY = 3;

  logic        rst;
  logic        rate_request;
  logic [8:0]  on_w;
  logic [8:0]  on_n;
  logic        switched;
  logic        change;
  logic        switching;
  logic [2:0]  clear_count;
  logic        hold;

  logic [15:0] head_first;
  logic        head_split;
  logic        head_wide;
  logic        head_tail;
  logic        result_valid;
  logic        tail_present;
  logic        tail_ready;
  logic        tail_take;
  logic        tail_drop;
  logic        tail_waiting;
  logic        result_next;
  logic        winner_valid_next;
  logic        head_tail_next;
  logic        split_in_step1;
  logic        deferred;
  logic        tail_armed_next;
  logic        tail_armed;
  logic        split_kept;
  logic        split_kept_armed;
  logic        phase_skip;
  logic        follow;
  logic        follow_hold;
  logic [18:0] follow_position;
  logic [1:0]  widen;
  logic [5:0]  captured_vectors;

  logic                        winner_valid;
  logic [METRIC_BITS-1:0]      winner_metric;
  logic [OFFSET_BITS-1:0]      winner_offset;
  logic [2:0]                  winner_lane;
  logic signed [CA_BITS-1:0]   winner_ca_i;
  logic signed [CA_BITS-1:0]   winner_ca_q;
  logic signed [CA_BITS-1:0]   winner_cb_i;
  logic signed [CA_BITS-1:0]   winner_cb_q;
  logic signed [15:0]          winner_lag_i;
  logic signed [15:0]          winner_lag_q;
  logic signed [LAG_BITS-1:0]  winner_block_lag_i;
  logic signed [LAG_BITS-1:0]  winner_block_lag_q;

  logic [11:0] phase;
  logic [11:0] frequency;
  logic        frequency_busy_next;
  logic signed [15:0] frequency_x;
  logic signed [15:0] frequency_y;
  logic signed [15:0] candidate_i;
  logic signed [15:0] candidate_q;
  logic        rephase_next;
  logic        rephase_armed;
  logic        rephased;

  logic        report_fire;
  logic        report_measure;
  logic        reported;
  logic        measured;
  logic        measure_clear;
  logic        reference_known;
  logic        report_end;
  logic        report_stepped;
  logic        phase_busy;
  logic        phase_busy_next;
  logic        phase_started;
  logic        phase_ready_next;
  logic        ready_next;
  logic        started_next;
  logic [11:0] previous_phase;
  logic        previous_phase_ready;
  logic [11:0] turn_first;
  logic [11:0] turn_second;
  logic [11:0] turn_frequency;
  logic [11:0] frequency_field;
  logic        frequency_turned;
  logic        report_on_track;
  logic        report_after_miss;
  logic        frequency_bridged;
  logic        frequency_known;
  logic [11:0] hit_phase;
  logic [11:0] last_frequency;
  logic [11:0] bridge_turn;
  logic [11:0] bridge_half;
  logic [11:0] bridge_other;
  logic [11:0] half_distance;
  logic [11:0] other_distance;
  logic [11:0] bridge_frequency;
  logic [6:0]  report_position;
  logic [15:0] report_magnitude;
  logic [REPORT_DELAY-1:0] fire_delay;
  logic        report_valid;
  logic [23:0] report_angles;

  assign rst = ~rst_n;

  // distance on the circle of 4096
  function automatic logic [11:0] circle_distance(input logic [11:0] difference);
    return difference[11] ? 12'd0 - difference : difference;
  endfunction

  // synchronisers
  acq_sync2 u_rate_sync (
    .clk      (clk),
    .data_in  (rate_sel),
    .data_out (rate_request)
  );

  for (genvar mux = 0; mux < 9; mux++) begin : gen_select_sync
    acq_sync2 u_sync_w (
      .clk      (clk),
      .data_in  (clk_sel_w[mux]),
      .data_out (on_w[mux])
    );

    acq_sync2 u_sync_n (
      .clk      (clk),
      .data_in  (clk_sel_n[mux]),
      .data_out (on_n[mux])
    );
  end

  // rate switch and restart
  assign switched = rate_request ? ((&on_n) & ~(|on_w)) : ((&on_w) & ~(|on_n));
  assign change = rate_request != mode_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_n <= 1'b0;
      switching <= 1'b0;
      clear_count <= 3'd4;
    end else if (switching & switched) begin
      mode_n <= rate_request;
      switching <= 1'b0;
      clear_count <= 3'd4;
    end else if (change) begin
      switching <= 1'b1;
    end else if (clear_count != 3'd0) begin
      clear_count <= clear_count - 3'd1;
    end
  end

  assign clear = clear_count != 3'd0;
  assign hold = switching | change | clear;
  assign word128 = mode_n;
  assign abort = switching | change;
  assign idle_port = hold;

  // block scheduler
  acq_scheduler u_scheduler (
    .clk             (clk),
    .clear           (clear),
    .word128         (mode_n),
    .input_valid     (input_valid),
    .vector_index    (cap_vec),
    .block_end       (block_end),
    .pop             (result_valid | tail_drop),
    .head_first      (head_first),
    .head_split      (head_split),
    .head_wide       (head_wide),
    .head_tail       (head_tail),
    .head_tail_next  (head_tail_next),
    .follow          (follow),
    .follow_hold     (follow_hold),
    .follow_position (follow_position),
    .widen           (widen)
  );

  assign cap_valid = input_valid & ~clear;

  // vectors written since capture restarted after an estimate or a clear, up to 63
  always_ff @(posedge clk) begin
    if (~cap_enable) begin
      captured_vectors <= '0;
    end else if (cap_valid & (captured_vectors != 6'd63)) begin
      captured_vectors <= captured_vectors + 6'd1;
    end
  end

  // arbitration
  acq_arbiter u_arbiter (
    .clk                (clk),
    .flush              (hold),
    .pk_valid           (pk_valid),
    .pk_metric          (pk_metric),
    .pk_offset          (pk_offset),
    .pk_ca_i            (pk_ca_i),
    .pk_ca_q            (pk_ca_q),
    .pk_cb_i            (pk_cb_i),
    .pk_cb_q            (pk_cb_q),
    .pk_lag_i           (pk_lag_i),
    .pk_lag_q           (pk_lag_q),
    .winner_valid       (winner_valid),
    .winner_valid_next  (winner_valid_next),
    .winner_metric      (winner_metric),
    .winner_offset      (winner_offset),
    .winner_lane        (winner_lane),
    .winner_ca_i        (winner_ca_i),
    .winner_ca_q        (winner_ca_q),
    .winner_cb_i        (winner_cb_i),
    .winner_cb_q        (winner_cb_q),
    .winner_lag_i       (winner_lag_i),
    .winner_lag_q       (winner_lag_q),
    .winner_block_lag_i (winner_block_lag_i),
    .winner_block_lag_q (winner_block_lag_q)
  );

  // A tail block's result is taken in the cycle after the decision on the
  // block that the gap split, or on the tail before it, when that one was put
  // aside, or when it was taken and the tail holds the vector after the window,
  // which can start the next word. It comes at least three cycles after the
  // split block. Otherwise it is dropped. Its record stays at the arbiter's
  // outputs meanwhile, since the next block ends at least three cycles later.
  assign tail_present = (winner_valid & head_tail) | tail_waiting;
  assign tail_ready = tail_present & ~split_in_step1;
  assign tail_take = tail_ready & (tail_armed_next | (head_wide & (split_kept | split_kept_armed)));
  assign tail_drop = tail_ready & ~tail_take;

  always_ff @(posedge clk) begin
    if (rst | hold) begin
      tail_waiting <= 1'b0;
    end else begin
      tail_waiting <= tail_present & ~tail_ready;
    end
  end

  // The start of each angle unit fans out to its whole first rotation, so it
  // comes straight from a register: a block's result as the arbiter's record
  // arrives, or a tail's a cycle after its take.
  assign result_next = (winner_valid_next & ~head_tail_next) | (tail_take & ~rst);

  always_ff @(posedge clk) begin
    if (hold) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_next;
    end
  end

  // angles
  acq_cordic u_phase (
    .clk       (clk),
    .start     (result_valid),
    .x_in      (16'(winner_ca_i)),
    .y_in      (16'(winner_ca_q)),
    .angle     (phase),
    .busy      (phase_busy),
    .busy_next (phase_busy_next)
  );

  assign phase_ready_next = phase_skip ? previous_phase_ready : phase_started & ~phase_busy;
  assign ready_next = result_valid ? phase_ready_next : previous_phase_ready;
  assign started_next = result_valid | phase_started;

  // A run word whose angles a close result would cut: its phase is taken again by the frequency unit, from
  // the tracker's copy of its Ca, when the first result after it starts within its six cycles. Such a
  // result's lag angle is not computed; its own phase is, in the phase unit, and the phase before the run
  // word stays in place. The word's angles are read 4 cycles after its decision, so a result from then on
  // starts both units as usual.
  always_ff @(posedge clk) begin
    if (rst | hold) begin
      rephase_armed <= 1'b0;
    end else begin
      rephase_armed <= (rephase_next & previous_phase_ready) | (rephase_armed & ~result_valid & frequency_busy_next);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | hold) begin
      rephased <= 1'b0;
    end else if (result_valid) begin
      rephased <= rephase_armed;
    end
  end

  assign frequency_x = rephase_armed ? candidate_i : winner_lag_i;
  assign frequency_y = rephase_armed ? candidate_q : winner_lag_q;

  acq_cordic u_frequency (
    .clk       (clk),
    .start     (result_valid),
    .x_in      (frequency_x),
    .y_in      (frequency_y),
    .angle     (frequency),
    .busy      (),
    .busy_next (frequency_busy_next)
  );

  // states
  acq_tracker u_tracker (
    .clk                (clk),
    .rst                (rst),
    .flush              (hold),
    .word128            (mode_n),
    .enable             (enable),
    .threshold          (threshold),
    .winner_valid       (result_valid),
    .winner_metric      (winner_metric),
    .winner_offset      (winner_offset),
    .winner_lane        (winner_lane),
    .winner_ca_i        (winner_ca_i),
    .winner_ca_q        (winner_ca_q),
    .winner_cb_i        (winner_cb_i),
    .winner_cb_q        (winner_cb_q),
    .pop                (),
    .head_first         (head_first),
    .head_split         (head_split),
    .head_wide          (head_wide),
    .deferred           (deferred),
    .tail_armed         (tail_armed),
    .tail_armed_next    (tail_armed_next),
    .split_in_step1     (split_in_step1),
    .split_kept         (split_kept),
    .split_kept_armed   (split_kept_armed),
    .tail_drop          (tail_drop),
    .phase_skip         (phase_skip),
    .follow             (follow),
    .follow_hold        (follow_hold),
    .follow_position    (follow_position),
    .widen              (widen),
    .capture_vector     (cap_vec),
    .captured_vectors   (captured_vectors),
    .frequency          (last_frequency),
    .frequency_known    (reference_known),
    .state              (engine_state),
    .cap_arm            (cap_arm),
    .cap_fs             (cap_fs),
    .cap_done           (cap_done),
    .est_done           (est_done),
    .report_fire        (report_fire),
    .measure_clear      (measure_clear),
    .report_end         (report_end),
    .report_stepped     (report_stepped),
    .report_on_track    (report_on_track),
    .report_after_miss  (report_after_miss),
    .report_measure     (report_measure),
    .report_position    (report_position),
    .candidate_i        (candidate_i),
    .candidate_q        (candidate_q),
    .rephase_next       (rephase_next),
    .rephased           (rephased),
    .report_magnitude   (report_magnitude)
  );

  assign cap_enable = ~hold & (engine_state != 2'd3);

  // Phase of the previous result, for the frequency of a word one sample off
  // it. The phase unit's angle is read as the next result starts, if it had
  // finished. A split block put aside, or a tail that is ignored, leaves the
  // phase before it in place, and so does a rephased result, whose previous
  // phase is in the frequency unit.
  always_ff @(posedge clk) begin
    if (rst | hold) begin
      phase_started <= 1'b0;
    end else begin
      phase_started <= started_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | hold) begin
      previous_phase_ready <= 1'b0;
    end else begin
      previous_phase_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid & ~phase_skip & ~rephase_armed) begin
      previous_phase <= phase;
    end
  end

  // Align the decision with the angle units. A measurement and a hit are never
  // in the line together, since a result within four cycles of a measured word
  // drops the measurement, so report_measure holds for the one in it.
  always_ff @(posedge clk) begin
    if (rst | hold) begin
      fire_delay <= '0;
    end else begin
      fire_delay <= {fire_delay[REPORT_DELAY-2:0], report_fire} & ~{REPORT_DELAY{result_valid & report_measure}};
    end
  end

  // report register, frequency turned by half a turn on the end marker
  // After a rephase the frequency unit holds the phase of the run word before: a result a word after it
  // within a sample takes the turn from it, and any other takes that word's turn from the phase before it.
  assign turn_first = (rephased & ~report_stepped) ? frequency : phase;
  assign turn_second = (rephased & report_stepped) ? frequency : previous_phase;
  assign turn_frequency = turn_first - turn_second;
  assign frequency_turned = rephased | (report_stepped & previous_phase_ready);

  // A word that moved across one missed word takes half the turn from the
  // last hit, on the side nearer the last reported frequency.
  assign frequency_bridged = ~frequency_turned & ~report_on_track & report_after_miss & frequency_known;
  // The end marker's half turn of sign is taken out before halving and put
  // back after, as its lag and its stepped turn carry it.
  assign bridge_turn = phase - hit_phase - {report_end, 11'd0};
  assign bridge_half = {1'b0, bridge_turn[11:1]};
  assign bridge_other = {1'b1, bridge_turn[11:1]};
  assign half_distance = circle_distance(bridge_half - last_frequency);
  assign other_distance = circle_distance(bridge_other - last_frequency);
  assign bridge_frequency = (half_distance <= other_distance) ? {bridge_half[11] ^ report_end, bridge_half[10:0]} :
                                                                {bridge_other[11] ^ report_end, bridge_other[10:0]};

  always_comb begin
    if (frequency_turned) begin
      frequency_field = turn_frequency;
    end else if (frequency_bridged) begin
      frequency_field = bridge_frequency;
    end else begin
      frequency_field = frequency;
    end
  end

  // A hit with no measured frequency is followed but not reported.
  assign reported = fire_delay[REPORT_DELAY-1] & ~report_measure &
                    (frequency_turned | report_on_track | frequency_bridged);
  assign measured = fire_delay[REPORT_DELAY-1] & report_measure & (frequency_turned | report_on_track);

  always_ff @(posedge clk) begin
    if (rst | hold) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= reported;
    end
  end

  // Phase of the last hit, and the last measured frequency in this TRACK. That
  // is the last reported one, or before any report the last one of the
  // detection run, which only the tracker reads: the bridge asks for a reported
  // one.
  always_ff @(posedge clk) begin
    if (fire_delay[REPORT_DELAY-1] & ~report_measure) begin
      hit_phase <= phase;
    end
  end

  always_ff @(posedge clk) begin
    if (reported | measured) begin
      last_frequency <= frequency_field;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | hold | (engine_state == 2'd0)) begin
      frequency_known <= 1'b0;
    end else if (reported) begin
      frequency_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | hold | measure_clear) begin
      reference_known <= 1'b0;
    end else if (reported | measured) begin
      reference_known <= 1'b1;
    end
  end

  // The angles are registered as they stand. The timing, magnitude and end flag hold in the tracker's
  // registers from the hit to the next hit, at least a block later, so they go to the pins from there.
  always_ff @(posedge clk) begin
    report_angles[11:0] <= phase;
    report_angles[23:12] <= {frequency_field[11] ^ report_end, frequency_field[10:0]};
  end

  assign rpt_data = {report_end, report_magnitude, report_angles, report_position};

  assign rpt_valid = report_valid & rst_n;

endmodule
