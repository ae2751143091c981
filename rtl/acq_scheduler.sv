module acq_scheduler (
  input  logic         clk,
  input  logic         clear,
  input  logic         word128,

  input  logic         input_valid,
  output logic [15:0]  vector_index,
  output logic         block_end,

  input  logic         pop,
  output logic [15:0]  head_first,
  output logic         head_aligned,
  output logic         head_split,
  output logic         head_tail,
  output logic         head_tail_next,
  output logic         head_aligned_next,

  input  logic [3:0]   realign_residue,
  input  logic         realign_track,
  input  logic         realign_detect,

  input  logic         track_lane0,
  input  logic         track_settled
);

  // Block scheduler: counts valid vectors at the pin register and flags the
  // vector whose index equals next_end as the last of its block, one word (V
  // vectors) after the previous end. The tracker moves next_end so that a block
  // ends one vector after the peak, and at detection the open block keeps its
  // end while the next one, tagged aligned, ends at the first kp+1 mod V from
  // next_end+2 on. Each block's first vector and tag wait in a four-entry
  // queue for the block's lane result. When a gap holds back a block's last
  // vector, the block ends without it on the gap's third cycle, and that
  // vector then ends a one-vector tail block. The tracker takes the tail's
  // result only when the split block missed. In TRACK with the tracked peak
  // on lane 0, a gap that holds back the last two vectors closes the block
  // too, because a word that moved one sample earlier sits in lane 7 before it.

  logic [15:0] period;
  logic [3:0]  period_mask;
  logic [15:0] next_end;
  logic [15:0] vector_after;
  logic [15:0] next_count;
  logic [15:0] block_first;
  logic        block_aligned;
  logic        pending;
  logic [15:0] pending_end;
  logic        end_now;
  logic [1:0]  idle_cycles;
  logic        gap;
  logic        close_last;
  logic        close_two;
  logic        gap_close;
  logic        held_back;
  logic        just_closed;
  logic        tail_long;
  logic        tail_end;
  logic [3:0]  delta;
  logic        step_back;
  logic        step_ahead;
  logic        late;
  logic [5:0]  ended;
  logic [5:0]  step;
  logic [5:0]  detect_step;
  logic [15:0] end_moved;
  logic [15:0] detect_end;

  logic [18:0] queue [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  read_next;
  logic        tail_at_head;

  assign period = word128 ? 16'd16 : 16'd8;
  assign period_mask = word128 ? 4'hf : 4'h7;

  // block end of the vector in the pin register, or with the last one or two vectors missing
  assign gap = ~input_valid & (idle_cycles == 2'd2);
  assign close_last = vector_index == next_end;
  assign close_two = (vector_after == next_end) & track_lane0 & (track_settled | block_aligned);
  assign gap_close = gap & (close_last | close_two) & ~clear;
  assign end_now = (input_valid & close_last & ~clear) | gap_close;
  assign tail_end = input_valid & held_back & ~just_closed & ~clear;
  assign block_end = end_now | tail_end;
  assign next_count = input_valid ? vector_after : vector_index;

  // realignment targets, as offsets from next_end
  assign delta = (realign_residue - next_end[3:0]) & period_mask;
  assign step_back = delta == period_mask;
  assign step_ahead = delta == 4'd1;
  assign late = ~end_now & (next_end == next_count);
  assign ended = end_now ? 6'(period) : 6'd0;

  // An end one vector earlier that has just passed leaves the open block one
  // vector longer, since moving it on by a word would put two words in it.
  always_comb begin
    if (realign_track & step_back & ~late) begin
      step = ended - 6'd1;
    end else if (realign_track & step_ahead) begin
      step = ended + 6'd1;
    end else begin
      step = ended;
    end
  end

  assign end_moved = next_end + {{10{step[5]}}, step};

  // first end from next_end+2 on that is kp+1 mod V
  assign detect_step = ended + 6'(delta) + ((delta < 4'd2) ? 6'(period) : 6'd0);
  assign detect_end = next_end + 16'(detect_step);

  // vector count
  always_ff @(posedge clk) begin
    if (clear) begin
      vector_index <= '0;
      vector_after <= 16'd1;
    end else if (input_valid) begin
      vector_index <= vector_after;
      vector_after <= vector_after + 16'd1;
    end
  end

  // cycles since the last valid vector, up to 2
  always_ff @(posedge clk) begin
    if (clear | input_valid) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 2'd2) begin
      idle_cycles <= idle_cycles + 2'd1;
    end
  end

  // Vector left out by a gap close, still to come. One that arrives right after
  // the close would have the lanes hand over the tail's record while the
  // arbiter still takes the split block's, so the tail then takes one more
  // vector.
  always_ff @(posedge clk) begin
    if (clear | tail_end) begin
      held_back <= 1'b0;
    end else if (gap_close) begin
      held_back <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      just_closed <= 1'b0;
    end else begin
      just_closed <= gap_close;
    end
  end

  always_ff @(posedge clk) begin
    if (clear | tail_end) begin
      tail_long <= 1'b0;
    end else if (input_valid & held_back & just_closed) begin
      tail_long <= 1'b1;
    end
  end

  // next block end
  always_ff @(posedge clk) begin
    if (clear) begin
      next_end <= period - 16'd1;
    end else if (end_now & pending) begin
      next_end <= pending_end;
    end else begin
      next_end <= end_moved;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pending <= 1'b0;
    end else if (realign_detect) begin
      pending <= 1'b1;
    end else if (end_now) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (realign_detect) begin
      pending_end <= detect_end;
    end
  end

  // open block
  always_ff @(posedge clk) begin
    if (clear) begin
      block_first <= '0;
    end else if (end_now | tail_end) begin
      block_first <= vector_after;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      block_aligned <= 1'b0;
    end else if (end_now) begin
      block_aligned <= pending;
    end
  end

  // block queue
  always_ff @(posedge clk) begin
    if (block_end) begin
      queue[write_pointer] <= {gap_close, tail_end, block_aligned, tail_end ? vector_index - 16'(tail_long) : block_first};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
    end else if (block_end) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  assign read_next = clear ? 2'd0 : pop ? read_pointer + 2'd1 : read_pointer;

  always_ff @(posedge clk) begin
    read_pointer <= read_next;
  end

  // The head's tail tag is kept in a register of its own, because it gates both
  // angle units in the cycle that the block's result arrives.
  assign head_tail_next = (block_end & (write_pointer == read_next)) ? tail_end : queue[read_next][17];
  assign head_aligned_next = (block_end & (write_pointer == read_next)) ? block_aligned : queue[read_next][16];

  always_ff @(posedge clk) begin
    tail_at_head <= head_tail_next;
  end

  assign head_first = queue[read_pointer][15:0];
  assign head_aligned = queue[read_pointer][16];
  assign head_tail = tail_at_head;
  assign head_split = queue[read_pointer][18];

endmodule
