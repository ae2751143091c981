// Per-bin pass behind FFT stage 8: one bin a cycle, bin k and then bin k + 256.
// Each bin is turned back by conj(tw(r k mod 512)) to undo the field's rotation r in the
// circular memory, then multiplied by the reference bin. The lead of a bin comes four
// cycles before its value, which gives the twiddle lookup its latency, and both bins of a
// pair are written as one word k of the back estimate buffer.
module acq_perbin (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               rst,
  input  logic               abort,

  input  logic [8:0]         rotation,

  input  logic               lead_valid,
  input  logic [8:0]         lead_bin,
  input  logic               lead_last,
  input  logic [31:0]        bin_value,

  // phase ramp from the twiddle lookup
  output logic               twiddle_valid,
  output logic [8:0]         twiddle_index,
  input  logic signed [14:0] cosine,
  input  logic signed [14:0] sine,

  // reference spectrum
  output logic               reference_enable,
  output logic [7:0]         reference_address,
  input  logic [63:0]        reference_data,

  // back estimate buffer
  output logic               estimate_write,
  output logic [7:0]         estimate_address,
  output logic [63:0]        estimate_data,
  output logic               pass_done
);

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end
    else if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    else begin
      return value[15:0];
    end
  endfunction

  // entry n of the bin pipeline is the lead of n + 1 cycles ago, its value arrives at n = 3
  localparam int DEPTH = 9;

  logic [DEPTH-1:0] bin_valid;
  logic [DEPTH-1:0] bin_high;
  logic [DEPTH-1:0] bin_last;
  logic [7:0]       bin_number [DEPTH];

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      bin_valid <= '0;
    end
    else begin
      bin_valid <= {bin_valid[DEPTH-2:0], lead_valid};
    end
  end

  always_ff @(posedge clk) begin
    bin_high <= {bin_high[DEPTH-2:0], lead_bin[8]};
    bin_last <= {bin_last[DEPTH-2:0], lead_last};
    bin_number[0] <= lead_bin[7:0];
    for (int n = 1; n < DEPTH; n++) begin
      bin_number[n] <= bin_number[n-1];
    end
  end

  // ramp index r * bin mod 512
  logic [8:0] ramp_product;

  assign ramp_product = rotation * lead_bin;

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      twiddle_valid <= 1'b0;
    end
    else begin
      twiddle_valid <= lead_valid;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_index <= ramp_product;
  end

  // reference word for the pair, read with its low bin
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      reference_enable <= 1'b0;
    end
    else begin
      reference_enable <= bin_valid[3] & ~bin_high[3];
    end
  end

  always_ff @(posedge clk) begin
    reference_address <= bin_number[3];
  end

  logic [63:0] reference_word;

  always_ff @(posedge datapath_clk) begin
    if (bin_valid[5] & ~bin_high[5]) begin
      reference_word <= reference_data;
    end
  end

  // rotation removal: t = x * (c + j s), Q13
  logic signed [15:0] value_real;
  logic signed [15:0] value_imag;
  logic signed [30:0] real_cosine;
  logic signed [30:0] imag_sine;
  logic signed [30:0] real_sine;
  logic signed [30:0] imag_cosine;

  always_ff @(posedge datapath_clk) begin
    value_real <= bin_value[15:0];
    value_imag <= bin_value[31:16];
  end

  always_ff @(posedge datapath_clk) begin
    real_cosine <= value_real * cosine;
    imag_sine <= value_imag * sine;
    real_sine <= value_real * sine;
    imag_cosine <= value_imag * cosine;
  end

  logic signed [18:0] turned_real_wide;
  logic signed [18:0] turned_imag_wide;
  logic signed [15:0] turned_real;
  logic signed [15:0] turned_imag;

  assign turned_real_wide = 19'((real_cosine - imag_sine + 32'sd4096) >>> 13);
  assign turned_imag_wide = 19'((real_sine + imag_cosine + 32'sd4096) >>> 13);

  assign turned_real = saturate(turned_real_wide);
  assign turned_imag = saturate(turned_imag_wide);

  logic signed [15:0] ramp_real;
  logic signed [15:0] ramp_imag;

  always_ff @(posedge datapath_clk) begin
    ramp_real <= turned_real;
    ramp_imag <= turned_imag;
  end

  // reference multiply: est = t * ref, Q15
  logic signed [15:0] reference_real;
  logic signed [15:0] reference_imag;

  assign reference_real = bin_high[6] ? reference_word[47:32] : reference_word[15:0];
  assign reference_imag = bin_high[6] ? reference_word[63:48] : reference_word[31:16];

  logic signed [31:0] real_real;
  logic signed [31:0] imag_imag;
  logic signed [31:0] real_imag;
  logic signed [31:0] imag_real;

  always_ff @(posedge datapath_clk) begin
    real_real <= ramp_real * reference_real;
    imag_imag <= ramp_imag * reference_imag;
    real_imag <= ramp_real * reference_imag;
    imag_real <= ramp_imag * reference_real;
  end

  logic signed [17:0] estimate_real_wide;
  logic signed [17:0] estimate_imag_wide;
  logic signed [15:0] estimate_real;
  logic signed [15:0] estimate_imag;

  assign estimate_real_wide = 18'((real_real - imag_imag + 33'sd16384) >>> 15);
  assign estimate_imag_wide = 18'((real_imag + imag_real + 33'sd16384) >>> 15);

  assign estimate_real = saturate({estimate_real_wide[17], estimate_real_wide});
  assign estimate_imag = saturate({estimate_imag_wide[17], estimate_imag_wide});

  // estimate word k = {bin k + 256, bin k}
  logic [31:0] estimate_bin;
  logic [31:0] estimate_low;

  always_ff @(posedge datapath_clk) begin
    estimate_bin <= {estimate_imag, estimate_real};
    estimate_low <= estimate_bin;
    if (bin_valid[8] & bin_high[8]) begin
      estimate_data <= {estimate_bin, estimate_low};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      estimate_write <= 1'b0;
      pass_done <= 1'b0;
    end
    else begin
      estimate_write <= bin_valid[8] & bin_high[8];
      pass_done <= bin_valid[8] & bin_high[8] & bin_last[8];
    end
  end

  always_ff @(posedge clk) begin
    estimate_address <= bin_number[8];
  end

endmodule
