module acq_cordic (
  input  logic               clk,
  input  logic               start,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  output logic [11:0]        angle,
  output logic               busy,
  output logic               busy_next
);

  // Vectoring CORDIC: the angle of (x_in, y_in) in turns/4096, for the
  // inputs present with start. A vector in the left half plane is first turned
  // by half a turn, then twelve rotations drive y to zero, two per cycle on one
  // set of registers, so the angle stands 6 cycles after start, as from a
  // six-stage pipeline, and holds until the next start. A start during the
  // rotations drops the vector in progress. The angle register starts at 8 so
  // that its top twelve bits are the rounded result.

  localparam int WIDTH = 19;
  localparam int STEPS = 6;

  // round(atan(2^-i) / 2pi * 65536)
  localparam logic [15:0] ARCTANGENT [12] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  logic [STEPS-1:1]        step;
  logic [STEPS-1:0]        select;

  logic [STEPS-1:0]        first_select;

  logic                    turn;
  logic                    up;
  logic signed [WIDTH-1:0] x_wide;
  logic signed [WIDTH-1:0] y_wide;
  logic signed [WIDTH-1:0] sum;
  logic signed [WIDTH-1:0] difference;
  logic signed [WIDTH-1:0] reverse;
  logic signed [WIDTH-1:0] negative_sum;
  logic signed [WIDTH-1:0] x_start;
  logic signed [WIDTH-1:0] y_start;
  logic [15:0]             z_start;
  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic [15:0]             z;

  logic signed [WIDTH-1:0] x_first_options [STEPS];
  logic signed [WIDTH-1:0] y_first_options [STEPS];
  logic signed [WIDTH-1:0] x_second_options [STEPS];
  logic signed [WIDTH-1:0] y_second_options [STEPS];
  logic signed [WIDTH-1:0] x_first_shifted;
  logic signed [WIDTH-1:0] y_first_shifted;
  logic signed [WIDTH-1:0] x_second_shifted;
  logic signed [WIDTH-1:0] y_second_shifted;
  logic [15:0]             first_angle;
  logic [15:0]             second_angle;

  logic signed [WIDTH-1:0] x_rotated;
  logic signed [WIDTH-1:0] y_rotated;
  logic [15:0]             z_rotated;
  logic signed [WIDTH-1:0] x_middle;
  logic signed [WIDTH-1:0] y_middle;
  logic [15:0]             z_middle;
  logic signed [WIDTH-1:0] x_plus;
  logic signed [WIDTH-1:0] x_minus;
  logic signed [WIDTH-1:0] y_plus;
  logic signed [WIDTH-1:0] y_minus;
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic [15:0]             z_next;

  // One-hot step: step[k] is high in the cycle that does rotations 2k and
  // 2k+1, and all bits are low when idle. Rotations 0 and 1 are done in the
  // start cycle itself, from the new inputs.
  always_ff @(posedge clk) begin
    if (start) begin
      step <= (STEPS-1)'(1);
    end else begin
      step <= step << 1;
    end
  end

  assign select = start ? STEPS'(1) : {step, 1'b0};
  assign first_select = {step, 1'b0};

  // Half turn and rotation 0 in the start cycle. Rotation 0 shifts by
  // nothing, so in each quadrant its result is a plain sum of the inputs.
  // The four sums are formed side by side and picked by the quadrant, which
  // keeps the half turn's negation and its carry chain out of the start path.
  assign x_wide = WIDTH'(x_in);
  assign y_wide = WIDTH'(y_in);
  assign sum = x_wide + y_wide;
  assign difference = x_wide - y_wide;
  assign reverse = y_wide - x_wide;
  // -(x + y) as one adder, not an adder and a negation
  assign negative_sum = ~x_wide + ~y_wide + WIDTH'(2);

  // y after the half turn is not negative
  assign turn = x_in < 0;
  assign up = turn ? y_in <= 0 : y_in >= 0;

  always_comb begin
    if (!turn && up) begin
      x_start = sum;
      y_start = reverse;
      z_start = 16'd8 + ARCTANGENT[0];
    end else if (!turn) begin
      x_start = difference;
      y_start = sum;
      z_start = 16'd8 - ARCTANGENT[0];
    end else if (up) begin
      x_start = negative_sum;
      y_start = difference;
      z_start = 16'd32776 + ARCTANGENT[0];
    end else begin
      x_start = reverse;
      y_start = negative_sum;
      z_start = 16'd32776 - ARCTANGENT[0];
    end
  end

  // shifts of rotations 2k and 2k+1
  for (genvar option = 0; option < STEPS; option++) begin : gen_option
    assign x_first_options[option] = x >>> (2 * option);
    assign y_first_options[option] = y >>> (2 * option);
    assign x_second_options[option] = x_middle >>> (2 * option + 1);
    assign y_second_options[option] = y_middle >>> (2 * option + 1);
  end

  // The selects are AND-OR on the one-hot step, so that they need no decoder.
  always_comb begin
    x_first_shifted = '0;
    y_first_shifted = '0;
    first_angle = '0;
    second_angle = '0;
    for (int option = 0; option < STEPS; option++) begin
      x_first_shifted = x_first_shifted | ({WIDTH{first_select[option]}} & x_first_options[option]);
      y_first_shifted = y_first_shifted | ({WIDTH{first_select[option]}} & y_first_options[option]);
      first_angle = first_angle | ({16{first_select[option]}} & ARCTANGENT[2*option]);
      second_angle = second_angle | ({16{select[option]}} & ARCTANGENT[2*option+1]);
    end
  end

  always_comb begin
    x_second_shifted = '0;
    y_second_shifted = '0;
    for (int option = 0; option < STEPS; option++) begin
      x_second_shifted = x_second_shifted | ({WIDTH{select[option]}} & x_second_options[option]);
      y_second_shifted = y_second_shifted | ({WIDTH{select[option]}} & y_second_options[option]);
    end
  end

  // first rotation of the vector in progress
  always_comb begin
    if (y >= 0) begin
      x_rotated = x + y_first_shifted;
      y_rotated = y - x_first_shifted;
      z_rotated = z + first_angle;
    end else begin
      x_rotated = x - y_first_shifted;
      y_rotated = y + x_first_shifted;
      z_rotated = z - first_angle;
    end
  end

  assign x_middle = start ? x_start : x_rotated;
  assign y_middle = start ? y_start : y_rotated;
  assign z_middle = start ? z_start : z_rotated;

  // Both directions of the second rotation are formed at once and picked
  // by the sign of y_middle, to keep its carry chain off the adders.
  assign x_plus = x_middle + y_second_shifted;
  assign x_minus = x_middle - y_second_shifted;
  assign y_plus = y_middle + x_second_shifted;
  assign y_minus = y_middle - x_second_shifted;
  assign x_next = y_middle[WIDTH-1] ? x_minus : x_plus;
  assign y_next = y_middle[WIDTH-1] ? y_plus : y_minus;
  assign z_next = y_middle[WIDTH-1] ? z_middle - second_angle : z_middle + second_angle;

  // When idle no select is high, so both rotations add zero and the
  // registers hold the result without an enable.
  always_ff @(posedge clk) begin
    x <= x_next;
    y <= y_next;
    z <= z_next;
  end

  assign angle = z[15:4];
  assign busy = |step;
  assign busy_next = start | (|step[STEPS-2:1]);

endmodule
