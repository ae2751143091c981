module acq_arbiter
  import acq_pkg::*;
(
  input  logic                                clk,
  input  logic                                flush,

  input  logic [7:0]                          pk_valid,
  input  logic [7:0][METRIC_BITS-1:0]         pk_metric,
  input  logic [7:0][OFFSET_BITS-1:0]         pk_offset,
  input  logic [7:0][CA_BITS-1:0]             pk_ca_i,
  input  logic [7:0][CA_BITS-1:0]             pk_ca_q,
  input  logic [7:0][CA_BITS-1:0]             pk_cb_i,
  input  logic [7:0][CA_BITS-1:0]             pk_cb_q,
  input  logic [7:0][LAG_BITS-1:0]            pk_lag_i,
  input  logic [7:0][LAG_BITS-1:0]            pk_lag_q,

  output logic                                winner_valid,
  output logic                                winner_valid_next,
  output logic [METRIC_BITS-1:0]              winner_metric,
  output logic [OFFSET_BITS-1:0]              winner_offset,
  output logic [2:0]                          winner_lane,
  output logic signed [CA_BITS-1:0]           winner_ca_i,
  output logic signed [CA_BITS-1:0]           winner_ca_q,
  output logic signed [CA_BITS-1:0]           winner_cb_i,
  output logic signed [CA_BITS-1:0]           winner_cb_q,
  output logic signed [15:0]                  winner_lag_i,
  output logic signed [15:0]                  winner_lag_q,
  output logic signed [LAG_BITS-1:0]          winner_block_lag_i,
  output logic signed [LAG_BITS-1:0]          winner_block_lag_q
);

  // Picks the lane record with the largest metric, the lowest lane on a tie,
  // in two cycles. The first registers the 28 pairwise comparisons, half a
  // metric at a time, and each lane's lag normalisation shift; the second joins
  // the halves, forms the one-hot winner, takes its record straight from the
  // lane outputs, which hold between pulses, and shifts its lag up to 16
  // significant bits.

  localparam int SHIFT_LIMIT = LAG_BITS - 16;
  localparam int GROUPS = SHIFT_LIMIT / 4 + 1;

  localparam int LOW_BITS = METRIC_BITS / 2;

  logic [7:0][7:0]            greater_equal;
  logic [7:0][7:0]            high_greater_next;
  logic [7:0][7:0]            high_equal_next;
  logic [7:0][7:0]            low_greater_equal_next;
  logic [7:0][7:0]            high_greater;
  logic [7:0][7:0]            high_equal;
  logic [7:0][7:0]            low_greater_equal;
  logic [7:0][4*GROUPS-1:0]   examined;
  logic [7:0][GROUPS-1:0][3:0] group_bits;
  logic [7:0][GROUPS-1:0][1:0] group_count;
  logic [7:0][4:0]            shift_next;
  logic [7:0][4:0]            shift;
  logic                       record_valid;
  logic [7:0]                 winner;

  logic [METRIC_BITS-1:0]     select_metric;
  logic [OFFSET_BITS-1:0]     select_offset;
  logic [2:0]                 select_lane;
  logic [CA_BITS-1:0]         select_ca_i;
  logic [CA_BITS-1:0]         select_ca_q;
  logic [CA_BITS-1:0]         select_cb_i;
  logic [CA_BITS-1:0]         select_cb_q;
  logic [LAG_BITS-1:0]        select_lag_i;
  logic [LAG_BITS-1:0]        select_lag_q;
  logic [4:0]                 select_shift;
  logic [15:0]                normal_i;
  logic [15:0]                normal_q;

  // Pairwise comparisons, lane i against every later lane j. The metrics arrive
  // from the lanes' pins across the lane row, so each half of a metric is
  // compared in the first cycle and the halves are joined in the second.
  always_comb begin
    high_greater_next = '0;
    high_equal_next = '0;
    low_greater_equal_next = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        high_greater_next[i][j] = pk_metric[i][METRIC_BITS-1:LOW_BITS] > pk_metric[j][METRIC_BITS-1:LOW_BITS];
        high_equal_next[i][j] = pk_metric[i][METRIC_BITS-1:LOW_BITS] == pk_metric[j][METRIC_BITS-1:LOW_BITS];
        low_greater_equal_next[i][j] = pk_metric[i][LOW_BITS-1:0] >= pk_metric[j][LOW_BITS-1:0];
      end
    end
  end

  // Redundant sign bits of I and Q together: leading zeros of the OR of the
  // sign-change vectors, found per group of four. Ones below the shift limit
  // clamp the count there.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      examined[lane] = '1;
      examined[lane][4*GROUPS-1 -: SHIFT_LIMIT] = pk_lag_i[lane][LAG_BITS-1 -: SHIFT_LIMIT] ^ pk_lag_i[lane][LAG_BITS-2 -: SHIFT_LIMIT];
      examined[lane][4*GROUPS-1 -: SHIFT_LIMIT] = examined[lane][4*GROUPS-1 -: SHIFT_LIMIT] | (pk_lag_q[lane][LAG_BITS-1 -: SHIFT_LIMIT] ^ pk_lag_q[lane][LAG_BITS-2 -: SHIFT_LIMIT]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_bits[lane][group] = examined[lane][4*(GROUPS-group)-1 -: 4];
        if (group_bits[lane][group][3]) begin
          group_count[lane][group] = 2'd0;
        end else if (group_bits[lane][group][2]) begin
          group_count[lane][group] = 2'd1;
        end else if (group_bits[lane][group][1]) begin
          group_count[lane][group] = 2'd2;
        end else begin
          group_count[lane][group] = 2'd3;
        end
      end
      shift_next[lane] = '0;
      for (int group = GROUPS - 1; group >= 0; group--) begin
        if (group_bits[lane][group] != 4'd0) begin
          shift_next[lane] = {3'(group), group_count[lane][group]};
        end
      end
    end
  end

  assign winner_valid_next = record_valid & ~flush;

  // first cycle
  always_ff @(posedge clk) begin
    high_greater <= high_greater_next;
    high_equal <= high_equal_next;
    low_greater_equal <= low_greater_equal_next;
    shift <= shift_next;
    record_valid <= (&pk_valid) & ~flush;
  end

  // halves joined
  assign greater_equal = high_greater | (high_equal & low_greater_equal);

  // one-hot winner
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (j > i) begin
          winner[i] = winner[i] & greater_equal[i][j];
        end else if (j < i) begin
          winner[i] = winner[i] & ~greater_equal[j][i];
        end
      end
    end
  end

  // winner's record
  always_comb begin
    select_metric = '0;
    select_offset = '0;
    select_lane = '0;
    select_ca_i = '0;
    select_ca_q = '0;
    select_cb_i = '0;
    select_cb_q = '0;
    select_lag_i = '0;
    select_lag_q = '0;
    select_shift = '0;
    for (int lane = 0; lane < 8; lane++) begin
      select_metric = select_metric | ({METRIC_BITS{winner[lane]}} & pk_metric[lane]);
      select_offset = select_offset | ({OFFSET_BITS{winner[lane]}} & pk_offset[lane]);
      select_lane = select_lane | ({3{winner[lane]}} & 3'(lane));
      select_ca_i = select_ca_i | ({CA_BITS{winner[lane]}} & pk_ca_i[lane]);
      select_ca_q = select_ca_q | ({CA_BITS{winner[lane]}} & pk_ca_q[lane]);
      select_cb_i = select_cb_i | ({CA_BITS{winner[lane]}} & pk_cb_i[lane]);
      select_cb_q = select_cb_q | ({CA_BITS{winner[lane]}} & pk_cb_q[lane]);
      select_lag_i = select_lag_i | ({LAG_BITS{winner[lane]}} & pk_lag_i[lane]);
      select_lag_q = select_lag_q | ({LAG_BITS{winner[lane]}} & pk_lag_q[lane]);
      select_shift = select_shift | ({5{winner[lane]}} & shift[lane]);
    end
  end

  // lag normalisation
  assign normal_i = 16'((select_lag_i << select_shift) >> SHIFT_LIMIT);
  assign normal_q = 16'((select_lag_q << select_shift) >> SHIFT_LIMIT);

  // second cycle
  always_ff @(posedge clk) begin
    winner_valid <= winner_valid_next;
    winner_metric <= select_metric;
    winner_offset <= select_offset;
    winner_lane <= select_lane;
    winner_ca_i <= select_ca_i;
    winner_ca_q <= select_ca_q;
    winner_cb_i <= select_cb_i;
    winner_cb_q <= select_cb_q;
    winner_lag_i <= normal_i;
    winner_lag_q <= normal_q;
    winner_block_lag_i <= select_lag_i;
    winner_block_lag_q <= select_lag_q;
  end

endmodule
