// Circular capture of the sample stream into the four data memories, one word per memory
// and vector: sample s of vector v becomes point 8 v + s mod 512, in memory s >> 1, word
// v mod 64, half s & 1. Once a field is armed, its closing vector is written under the bit
// mask with only the field's samples, so the samples after the field cannot overwrite its
// first ones; then capture stops until the estimate is done or aborted.
module acq_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cap_valid,
  input  logic [15:0]  cap_vec,
  input  logic [127:0] cap_data,
  input  logic         cap_enable,
  input  logic         cap_arm,
  input  logic [18:0]  cap_fs,
  output logic         cap_done,

  input  logic         release_field,
  input  logic         abort,

  output logic [8:0]   rotation,

  // write port shared by the four data memories
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [255:0] write_data,
  output logic [255:0] write_mask
);

  // armed field
  logic        armed;
  logic        frozen;
  logic [15:0] closing_vector;
  logic [2:0]  closing_sample;
  logic [18:0] field_last;

  assign field_last = cap_fs + 19'd511;

  always_ff @(posedge clk) begin
    if (cap_arm & ~frozen) begin
      closing_vector <= field_last[18:3];
      closing_sample <= field_last[2:0];
      rotation <= cap_fs[8:0];
    end
  end

  // capture write
  logic accept;
  logic closing;

  assign accept = cap_valid & cap_enable & ~frozen;
  assign closing = accept & armed & (cap_vec == closing_vector);

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      armed <= 1'b0;
      frozen <= 1'b0;
      write_enable <= 1'b0;
      cap_done <= 1'b0;
    end
    else begin
      write_enable <= accept;
      cap_done <= closing;
      if (closing) begin
        armed <= 1'b0;
      end
      else if (cap_arm & ~frozen) begin
        armed <= 1'b1;
      end
      if (closing) begin
        frozen <= 1'b1;
      end
      else if (release_field) begin
        frozen <= 1'b0;
      end
    end
  end

  // sample register, clocked only for accepted vectors
  logic        capture_clk;
  logic [127:0] samples;
  logic [7:0]  sample_mask;

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    samples <= cap_data;
    write_address <= cap_vec[5:0];
  end

  // the mask is all ones but in the closing write, so FFT writes can share it
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      sample_mask[s] <= ~closing | (3'(s) <= closing_sample);
    end
  end

  // point = {Q * 128, I * 128}, memory m takes samples 2m and 2m + 1
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      write_data[32*s +: 32] = {samples[16*s+15], samples[16*s+8 +: 8], 7'd0, samples[16*s+7], samples[16*s +: 8], 7'd0};
      write_mask[32*s +: 32] = {32{sample_mask[s]}};
    end
  end

endmodule
