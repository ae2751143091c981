module acq_correlator
  import acq_pkg::*;
(
  input  logic                                clk,
  input  logic [63:0][CORR_BITS-1:0]          window_i,
  input  logic [63:0][CORR_BITS-1:0]          window_q,

  output logic signed [CA64_BITS-1:0]         ca64_i,
  output logic signed [CA64_BITS-1:0]         ca64_q,
  output logic signed [CA64_BITS-1:0]         cb64_i,
  output logic signed [CA64_BITS-1:0]         cb64_q
);

  // Four direct-form adder trees correlate the window with Ga64 and Gb64, for I
  // and Q apart. The chip signs are constants, so a negative tap is added as its
  // complement and the first stage adds one for each of them. The trees add four
  // operands per stage and take three stages.

  localparam int FIRST_BITS = CORR_BITS + 3;
  localparam int SECOND_BITS = CORR_BITS + 5;

  // chip signs of Ga64 (first) or Gb64, a set bit for -1, chip 0 sent first
  function automatic logic [63:0] golay_negative(input logic second);
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] a_next;
    logic [63:0] b_next;
    a = '0;
    b = '0;
    for (int n = 1; n < 64; n = 2 * n) begin
      a_next = a;
      b_next = a;
      for (int i = 0; i < n; i++) begin
        a_next[n+i] = b[i];
        b_next[n+i] = ~b[i];
      end
      a = a_next;
      b = b_next;
    end
    return second ? b : a;
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] bits);
    logic [2:0] count;
    count = '0;
    for (int k = 0; k < 4; k++) begin
      count = count + 3'(bits[k]);
    end
    return count;
  endfunction

  function automatic logic [FIRST_BITS-1:0] signed_tap(input logic [CORR_BITS-1:0] value, input logic negative);
    logic [FIRST_BITS-1:0] extended;
    extended = FIRST_BITS'($signed(value));
    return negative ? ~extended : extended;
  endfunction

  localparam logic [63:0] GA_NEGATIVE = golay_negative(1'b0);
  localparam logic [63:0] GB_NEGATIVE = golay_negative(1'b1);

  // trees: 0 Ga I, 1 Ga Q, 2 Gb I, 3 Gb Q
  localparam logic [3:0][63:0] NEGATIVE = {GB_NEGATIVE, GB_NEGATIVE, GA_NEGATIVE, GA_NEGATIVE};

  logic [3:0][63:0][CORR_BITS-1:0]   taps;
  logic [3:0][15:0][FIRST_BITS-1:0]  first_sum;
  logic [3:0][3:0][SECOND_BITS-1:0]  second_sum;
  logic [3:0][CA64_BITS-1:0]         total;

  assign taps[0] = window_i;
  assign taps[1] = window_q;
  assign taps[2] = window_i;
  assign taps[3] = window_q;

  // stage 1: signed taps in groups of four
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int g = 0; g < 16; g++) begin
        first_sum[t][g] <= signed_tap(taps[t][4*g], NEGATIVE[t][4*g]) + signed_tap(taps[t][4*g+1], NEGATIVE[t][4*g+1]) + signed_tap(taps[t][4*g+2], NEGATIVE[t][4*g+2]) + signed_tap(taps[t][4*g+3], NEGATIVE[t][4*g+3]) + FIRST_BITS'(ones(NEGATIVE[t][4*g +: 4]));
      end
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int g = 0; g < 4; g++) begin
        second_sum[t][g] <= SECOND_BITS'($signed(first_sum[t][4*g])) + SECOND_BITS'($signed(first_sum[t][4*g+1])) + SECOND_BITS'($signed(first_sum[t][4*g+2])) + SECOND_BITS'($signed(first_sum[t][4*g+3]));
      end
    end
  end

  // stage 3
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      total[t] <= CA64_BITS'($signed(second_sum[t][0])) + CA64_BITS'($signed(second_sum[t][1])) + CA64_BITS'($signed(second_sum[t][2])) + CA64_BITS'($signed(second_sum[t][3]));
    end
  end

  assign ca64_i = total[0];
  assign ca64_q = total[1];
  assign cb64_i = total[2];
  assign cb64_q = total[3];

endmodule
