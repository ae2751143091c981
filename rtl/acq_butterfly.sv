// Radix-2 DIF butterfly on {Q16, I16} points with a Q13 twiddle c - j s.
// The first register holds the rounded half sum and the difference, the second the four
// products of the difference with c and s, the third the rounded outputs, so both results
// leave three cycles after the operands. Each output is half the textbook value.
module acq_butterfly (
  input  logic               clk,
  input  logic [31:0]        point_a,
  input  logic [31:0]        point_b,
  input  logic signed [14:0] cosine,
  input  logic signed [14:0] sine,
  output logic [31:0]        result_a,
  output logic [31:0]        result_b
);

  // operands
  logic signed [16:0] a_real;
  logic signed [16:0] a_imag;
  logic signed [16:0] b_real;
  logic signed [16:0] b_imag;
  logic signed [15:0] half_real;
  logic signed [15:0] half_imag;

  assign a_real = {point_a[15], point_a[15:0]};
  assign a_imag = {point_a[31], point_a[31:16]};
  assign b_real = {point_b[15], point_b[15:0]};
  assign b_imag = {point_b[31], point_b[31:16]};
  assign half_real = 16'((a_real + b_real + 17'sd1) >>> 1);
  assign half_imag = 16'((a_imag + b_imag + 17'sd1) >>> 1);

  // half sum and difference
  logic [31:0]        half_sum;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic signed [14:0] twiddle_cosine;
  logic signed [14:0] twiddle_sine;

  always_ff @(posedge clk) begin
    half_sum <= {half_imag, half_real};
    difference_real <= a_real - b_real;
    difference_imag <= a_imag - b_imag;
    twiddle_cosine <= cosine;
    twiddle_sine <= sine;
  end

  // products
  logic [31:0]        product_half_sum;
  logic signed [31:0] real_cosine;
  logic signed [31:0] imag_sine;
  logic signed [31:0] imag_cosine;
  logic signed [31:0] real_sine;

  always_ff @(posedge clk) begin
    product_half_sum <= half_sum;
    real_cosine <= difference_real * twiddle_cosine;
    imag_sine <= difference_imag * twiddle_sine;
    imag_cosine <= difference_imag * twiddle_cosine;
    real_sine <= difference_real * twiddle_sine;
  end

  // rounded sums, the scaling keeps them inside 16 bits
  logic signed [15:0] rotated_real;
  logic signed [15:0] rotated_imag;

  assign rotated_real = 16'((real_cosine + imag_sine + 33'sd8192) >>> 14);
  assign rotated_imag = 16'((imag_cosine - real_sine + 33'sd8192) >>> 14);

  always_ff @(posedge clk) begin
    result_a <= product_half_sum;
    result_b <= {rotated_imag, rotated_real};
  end

endmodule
