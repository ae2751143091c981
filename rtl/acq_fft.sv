// In-place radix-2 DIF FFT over the 512 captured points at one butterfly a cycle, point j
// lying in data memory (j >> 1) & 3, word j >> 3, half j & 1. A butterfly pair reads word A
// (the a points of both halves) and then word B (their b points), runs the two butterflies
// back to back and writes A' and B' nine cycles after their reads, so no cycle has more than
// one read and one write. Stages 0 to 7 take 265 cycles each, the last 9 letting the final
// writes land before the next stage reads. Stage 8 reads a word every other cycle and passes
// both bins of its butterfly to the per-bin pass instead of writing them back.
module acq_fft (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               rst,

  input  logic               start,
  input  logic               abort,

  // data memories
  output logic [3:0]         read_enable,
  output logic [5:0]         read_address,
  input  logic [3:0][63:0]   read_data,
  output logic [3:0]         write_enable,
  output logic [5:0]         write_address,
  output logic [63:0]        write_data,

  // twiddle lookup, c and s four cycles after the index
  output logic               twiddle_valid,
  output logic [8:0]         twiddle_index,
  input  logic signed [14:0] cosine,
  input  logic signed [14:0] sine,

  // bins of stage 8: bin_value carries the bin four cycles after its lead
  output logic               lead_valid,
  output logic [8:0]         lead_bin,
  output logic               lead_last,
  output logic [31:0]        bin_value
);

  localparam int SLOTS = 9;

  // stage sequencer
  logic       running;
  logic [3:0] stage;
  logic [9:0] step;
  logic       final_stage;
  logic       stage_end;

  assign final_stage = stage[3];
  assign stage_end = final_stage ? (step == 10'd511) : (step == 10'd264);

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      running <= 1'b0;
    end
    else if (start) begin
      running <= 1'b1;
    end
    else if (running & stage_end & final_stage) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage <= 4'd0;
      step <= 10'd0;
    end
    else if (running) begin
      if (stage_end) begin
        stage <= stage + 4'd1;
        step <= 10'd0;
      end
      else begin
        step <= step + 10'd1;
      end
    end
  end

  // read location of this step
  logic [6:0] pair;
  logic       phase;
  logic       read_now;
  logic [5:0] word_a;
  logic [1:0] memory_a;
  logic [5:0] word;
  logic [1:0] memory;
  logic [8:0] point_a;
  logic [7:0] shifted_point;

  assign pair = step[7:1];
  assign phase = step[0] & ~final_stage;
  assign read_now = running & (final_stage ? ~step[0] : ~step[8]);

  always_comb begin
    word_a = pair[6:1];
    memory_a = pair[1:0];
    word = pair[6:1];
    memory = pair[1:0];
    case (stage)
      4'd0: begin
        word_a = {1'b0, pair[6:2]};
        word = {phase, pair[6:2]};
      end
      4'd1: begin
        word_a = {pair[6], 1'b0, pair[5:2]};
        word = {pair[6], phase, pair[5:2]};
      end
      4'd2: begin
        word_a = {pair[6:5], 1'b0, pair[4:2]};
        word = {pair[6:5], phase, pair[4:2]};
      end
      4'd3: begin
        word_a = {pair[6:4], 1'b0, pair[3:2]};
        word = {pair[6:4], phase, pair[3:2]};
      end
      4'd4: begin
        word_a = {pair[6:3], 1'b0, pair[2]};
        word = {pair[6:3], phase, pair[2]};
      end
      4'd5: begin
        word_a = {pair[6:2], 1'b0};
        word = {pair[6:2], phase};
      end
      4'd6: begin
        memory_a = {1'b0, pair[0]};
        memory = {phase, pair[0]};
      end
      4'd7: begin
        memory_a = {pair[0], 1'b0};
        memory = {pair[0], phase};
      end
      default: begin
        word = step[8:3];
        memory = step[2:1];
      end
    endcase
  end

  // twiddle of butterfly j at stage t is tw((j mod D) << t) = tw((j << t) mod 256)
  assign point_a = {word_a, memory_a, phase};
  assign shifted_point = 8'(point_a << stage[2:0]);

  // issue registers
  logic [7:0] bin_pair;

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      read_enable <= 4'd0;
      twiddle_valid <= 1'b0;
    end
    else begin
      read_enable[0] <= read_now & (memory == 2'd0);
      read_enable[1] <= read_now & (memory == 2'd1);
      read_enable[2] <= read_now & (memory == 2'd2);
      read_enable[3] <= read_now & (memory == 2'd3);
      twiddle_valid <= read_now & ~final_stage;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= word;
    twiddle_index <= {1'b0, shifted_point};
  end

  // slot pipeline, slot n belongs to the read issued n cycles ago
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_final;
  logic [7:0]       slot_phase;
  logic [5:0]       slot_last;
  logic [1:0]       slot_memory [SLOTS];
  logic [5:0]       slot_word [SLOTS];
  logic [7:0]       slot_pair [SLOTS];

  assign bin_pair = step[8:1];

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      slot_valid <= '0;
    end
    else begin
      slot_valid <= {slot_valid[SLOTS-2:0], read_now};
    end
  end

  always_ff @(posedge clk) begin
    slot_final <= {slot_final[SLOTS-2:0], final_stage};
    slot_phase <= {slot_phase[6:0], phase};
    slot_last <= {slot_last[4:0], final_stage & (bin_pair == 8'd255)};
    slot_memory[0] <= memory;
    slot_word[0] <= word;
    slot_pair[0] <= bin_pair;
    for (int n = 1; n < SLOTS; n++) begin
      slot_memory[n] <= slot_memory[n-1];
      slot_word[n] <= slot_word[n-1];
      slot_pair[n] <= slot_pair[n-1];
    end
  end

  // read data
  logic [63:0] read_word;
  logic [63:0] word_a_hold;
  logic [31:0] b_high_hold;

  always_ff @(posedge datapath_clk) begin
    read_word <= read_data[slot_memory[1]];
    b_high_hold <= read_word[63:32];
    if (slot_valid[2] & ~slot_phase[2]) begin
      word_a_hold <= read_word;
    end
  end

  // butterfly operands, 4 cycles after the read
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_ff @(posedge datapath_clk) begin
    if (slot_final[3]) begin
      operand_a <= word_a_hold[31:0];
      operand_b <= word_a_hold[63:32];
    end
    else if (slot_phase[3]) begin
      operand_a <= word_a_hold[63:32];
      operand_b <= b_high_hold;
    end
    else begin
      operand_a <= word_a_hold[31:0];
      operand_b <= read_word[31:0];
    end
  end

  // stage 8 has twiddle 1 while the table serves the per-bin pass
  logic signed [14:0] butterfly_cosine;
  logic signed [14:0] butterfly_sine;
  logic [31:0]        result_a;
  logic [31:0]        result_b;

  assign butterfly_cosine = slot_final[4] ? 15'sd8192 : cosine;
  assign butterfly_sine = slot_final[4] ? 15'sd0 : sine;

  acq_butterfly u_butterfly (
    .clk      (datapath_clk),
    .point_a  (operand_a),
    .point_b  (operand_b),
    .cosine   (butterfly_cosine),
    .sine     (butterfly_sine),
    .result_a (result_a),
    .result_b (result_b)
  );

  // write-back of A' and B', results of slot 7
  logic [31:0] a_low_hold;
  logic [31:0] b_low_hold;
  logic [63:0] b_word_hold;

  always_ff @(posedge datapath_clk) begin
    a_low_hold <= result_a;
    b_low_hold <= result_b;
    b_word_hold <= {result_b, b_low_hold};
    if (slot_valid[7] & slot_phase[7]) begin
      write_data <= {result_a, a_low_hold};
    end
    else begin
      write_data <= b_word_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      write_enable <= 4'd0;
    end
    else begin
      write_enable[0] <= slot_valid[8] & ~slot_final[8] & (slot_memory[8] == 2'd0);
      write_enable[1] <= slot_valid[8] & ~slot_final[8] & (slot_memory[8] == 2'd1);
      write_enable[2] <= slot_valid[8] & ~slot_final[8] & (slot_memory[8] == 2'd2);
      write_enable[3] <= slot_valid[8] & ~slot_final[8] & (slot_memory[8] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    write_address <= slot_word[8];
  end

  // bins of stage 8: X'[k] from a', X'[k + 256] from b', k = bitrev8(i)
  logic [31:0] bin_high_hold;
  logic [7:0]  lead_pair;
  logic        lead_high;

  always_ff @(posedge datapath_clk) begin
    bin_high_hold <= result_b;
    if (slot_valid[7] & slot_final[7]) begin
      bin_value <= result_a;
    end
    else begin
      bin_value <= bin_high_hold;
    end
  end

  assign lead_high = slot_valid[5] & slot_final[5];
  assign lead_valid = (slot_valid[4] & slot_final[4]) | lead_high;
  assign lead_pair = lead_high ? slot_pair[5] : slot_pair[4];
  assign lead_last = lead_high & slot_last[5];

  always_comb begin
    lead_bin[8] = lead_high;
    for (int n = 0; n < 8; n++) begin
      lead_bin[n] = lead_pair[7-n];
    end
  end

endmodule
