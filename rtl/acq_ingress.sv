module acq_ingress (
  input  logic               clk,

  input  logic [127:0]       smp_data,
  input  logic               smp_valid,

  input  logic               block_end,
  input  logic               clear,
  input  logic               word128,

  output logic [127:0]       input_data,
  output logic               input_valid,

  output logic [7:0][127:0]  lane_data,
  output logic               lane_valid,
  output logic               lane_clear,
  output logic               lane_block_end,
  output logic               lane_word128
);

  // Sample ingress: the pin register, then the broadcast stage that holds the
  // current vector and samples 1 to 7 of the previous valid one. Lane p takes
  // samples 8k+p-7 to 8k+p from these two registers by wiring alone, so every
  // lane sees its own newest sample in the top slot. The control bits for the
  // vector in the pin register are registered alongside it.

  logic [111:0] held;
  logic [127:0] current;
  logic [111:0] previous;

  // pin register
  always_ff @(posedge clk) begin
    input_data <= smp_data;
    input_valid <= smp_valid;
  end

  // Samples older than the last clear read as zero, as the lane history does.
  always_ff @(posedge clk) begin
    if (clear) begin
      held <= '0;
    end else if (input_valid) begin
      held <= input_data[127:16];
    end
  end

  // broadcast stage
  always_ff @(posedge clk) begin
    current <= input_data;
    previous <= held;
    lane_valid <= input_valid;
    lane_clear <= clear;
    lane_block_end <= block_end;
    lane_word128 <= word128;
  end

  // lane rotation
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    for (genvar slot = 0; slot < 8; slot++) begin : gen_slot
      if (slot >= 7 - lane) begin : gen_current
        assign lane_data[lane][16*slot +: 16] = current[16*(lane+slot-7) +: 16];
      end else begin : gen_previous
        assign lane_data[lane][16*slot +: 16] = previous[16*(lane+slot) +: 16];
      end
    end
  end

endmodule
