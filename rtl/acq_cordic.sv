module acq_cordic (
  input  logic               clk,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  output logic [11:0]        angle
);

  // Vectoring CORDIC: the angle of (x_in, y_in) in turns/4096. A vector in the
  // left half plane is first turned by half a turn, then twelve rotations drive
  // y to zero, two per pipeline stage, six stages in all. The angle register
  // starts at 8 so that its top twelve bits are the rounded result.

  localparam int WIDTH = 19;
  localparam int STAGES = 6;

  // round(atan(2^-i) / 2pi * 65536)
  localparam logic [15:0] ARCTANGENT [12] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  logic signed [WIDTH-1:0] x_stage [STAGES+1];
  logic signed [WIDTH-1:0] y_stage [STAGES+1];
  logic [15:0]             z_stage [STAGES+1];

  // half turn for the left half plane
  always_comb begin
    if (x_in < 0) begin
      x_stage[0] = -WIDTH'(x_in);
      y_stage[0] = -WIDTH'(y_in);
      z_stage[0] = 16'd32776;
    end else begin
      x_stage[0] = WIDTH'(x_in);
      y_stage[0] = WIDTH'(y_in);
      z_stage[0] = 16'd8;
    end
  end

  // two rotations per stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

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

    always_comb begin
      if (y_stage[stage] >= 0) begin
        x_middle = x_stage[stage] + (y_stage[stage] >>> FIRST);
        y_middle = y_stage[stage] - (x_stage[stage] >>> FIRST);
        z_middle = z_stage[stage] + ARCTANGENT[FIRST];
      end else begin
        x_middle = x_stage[stage] - (y_stage[stage] >>> FIRST);
        y_middle = y_stage[stage] + (x_stage[stage] >>> FIRST);
        z_middle = z_stage[stage] - ARCTANGENT[FIRST];
      end
    end

    // Both directions of the second rotation are formed at once and picked
    // by the sign of y_middle, to keep its carry chain off the adders.
    assign x_plus = x_middle + (y_middle >>> SECOND);
    assign x_minus = x_middle - (y_middle >>> SECOND);
    assign y_plus = y_middle + (x_middle >>> SECOND);
    assign y_minus = y_middle - (x_middle >>> SECOND);
    assign x_next = y_middle[WIDTH-1] ? x_minus : x_plus;
    assign y_next = y_middle[WIDTH-1] ? y_plus : y_minus;
    assign z_next = y_middle[WIDTH-1] ? z_middle - ARCTANGENT[SECOND] : z_middle + ARCTANGENT[SECOND];

    always_ff @(posedge clk) begin
      x_stage[stage+1] <= x_next;
      y_stage[stage+1] <= y_next;
      z_stage[stage+1] <= z_next;
    end
  end

  assign angle = z_stage[STAGES][15:4];

endmodule
