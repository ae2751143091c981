module acq_scheduler (
  input  logic         clk,
  input  logic         clear,
  input  logic         word128,

  input  logic         input_valid,
  output logic [15:0]  vector_index,
  output logic         block_end,

  input  logic         pop,
  output logic [15:0]  head_first,
  output logic         head_split,
  output logic         head_wide,
  output logic         head_tail,
  output logic         head_tail_next,

  input  logic         follow,
  input  logic         follow_hold,
  input  logic [18:0]  follow_position,
  input  logic [1:0]   widen
);

  // Block scheduler: counts valid vectors at the pin register and ends each
  // block with the vector that holds the last sample its word can take, WINDOW
  // samples after the expected word end (center), and a sample more for each
  // word missed in TRACK. Every position that the control follows moves the
  // window of the open block; until the first one, blocks are one word long.
  // Three idle cycles close the open block once it holds the window's first
  // sample, and the vectors still to come up to the scheduled end then form a
  // tail block, which a further gap can split once more. Each block's first
  // vector and tags wait in a four-entry queue for the block's lane result.

  localparam logic [18:0] WINDOW = 19'd3;

  logic [15:0] period;
  logic [18:0] word;
  logic [18:0] word_mask;
  logic [18:0] reach;
  logic        window_wide;
  logic        tail_two;
  logic        tail_seen;
  logic [15:0] vector_after;
  logic [15:0] next_count;
  logic [15:0] last_seen;
  logic [15:0] next_end;
  logic [15:0] window_low;
  logic [18:0] center;
  logic        center_valid;
  logic        window_valid;
  logic [15:0] block_first;
  logic [1:0]  idle_cycles;
  logic        holding;
  logic        tail_chain;
  logic [15:0] chain_end;
  logic [15:0] chain_late;
  logic [15:0] earliest_first;
  logic        gap;
  logic        gap_close;
  logic        end_last;
  logic        tail_pending;
  logic        tail_wait;
  logic [1:0]  close_hold;
  logic        tail_vector;
  logic        tail_close;
  logic        tail_gap_close;
  logic        tail_follows;
  logic        advance;
  logic [15:0] tail_past;
  logic [15:0] tail_last;
  logic [15:0] tail_distance;
  logic [15:0] window_after_end;
  logic        split_close;
  logic [15:0] low_distance;
  logic [15:0] end_distance;
  logic        last_seen_early;
  logic        last_seen_before_end;

  // state after this cycle's block end, before a follow
  logic [15:0] window_end;
  logic [15:0] window_end_late;
  logic [15:0] end_room;
  logic [18:0] center_step;
  logic [15:0] next_end_step;
  logic [15:0] window_low_step;
  logic [15:0] block_first_step;
  logic        tail_pending_step;
  logic [15:0] open_first;

  // follow, a cycle after the decision
  logic        follow_pending;
  logic [6:0]  follow_absolute;
  logic [18:0] offset;
  logic        offset_small;
  logic [18:0] free_start;
  logic [18:0] resync_start;
  logic [18:0] resync_center;
  logic [18:0] follow_center;
  logic [18:0] placed_center;
  logic        follow_move;
  logic [15:0] placed_end;
  logic [15:0] placed_late;
  logic [15:0] placed_end_kept;
  logic        window_pending;
  logic        window_move;
  logic [15:0] center_end;
  logic [15:0] seen_distance;
  logic [15:0] follow_earliest;
  logic [15:0] follow_late;
  logic [15:0] follow_end_kept;

  logic [17:0] queue [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  read_next;
  logic        tail_at_head;

  assign period = word128 ? 16'd16 : 16'd8;
  assign word = word128 ? 19'd128 : 19'd64;
  assign word_mask = word - 19'd1;
  assign reach = WINDOW + 19'(widen);

  // vector count
  always_ff @(posedge clk) begin
    if (clear) begin
      vector_index <= '0;
    end else if (input_valid) begin
      vector_index <= vector_after;
    end
  end

  assign vector_after = vector_index + 16'd1;

  assign next_count = input_valid ? vector_after : vector_index;
  assign last_seen = vector_index - 16'd1;

  // Idle cycles since the open block, or a tail of two vectors, came to hold
  // the first sample its word can take, up to 2. They add up over several gaps,
  // because a window of three vectors has two vector boundaries that a gap can
  // hold up.
  assign holding = tail_pending ? tail_seen : window_valid & (block_first != vector_index) & ~last_seen_early;

  always_ff @(posedge clk) begin
    if (clear | block_end | (input_valid & ~holding)) begin
      idle_cycles <= '0;
    end else if (~input_valid & (idle_cycles != 2'd2)) begin
      idle_cycles <= idle_cycles + 2'd1;
    end
  end

  // Block ends. Gaps close a block from their third cycle on. The lanes hand a
  // record to the arbiter over two cycles, so a tail vector that follows the
  // close directly ends its block a cycle later, alone or with the next vector.
  // A tail's own result is read a cycle after its record, so a tail that follows
  // a tail ends three cycles after it at the earliest.
  assign gap = ~input_valid & (idle_cycles == 2'd2);
  assign tail_vector = input_valid & tail_pending & ~tail_wait & (~tail_two | tail_seen);
  assign tail_close = (tail_wait | tail_vector) & (close_hold == 2'd0) & ~clear;
  assign end_last = input_valid & ~tail_wait & ~tail_vector & (vector_index == next_end) & ~clear;
  assign gap_close = gap & ~tail_wait & ~tail_pending & window_valid & (block_first != vector_index) &
                     ~last_seen_early & last_seen_before_end & ~clear;
  // A tail of two vectors that holds its first one is closed by a gap in the
  // same way, and the second vector stays due as a tail of its own.
  assign tail_gap_close = gap & tail_pending & tail_two & tail_seen & ~clear;
  assign block_end = end_last | gap_close | tail_close | tail_gap_close;
  assign advance = end_last | gap_close;

  // The vectors held back form a tail only where they hold part of the window,
  // whose two vectors at most start at window_low, or three once it has widened;
  // past it they open the next block. After a second tail the end can lie past
  // the window, so the tail then ends with the window's last vector.
  assign window_after_end = next_end - center_end;
  assign tail_last = (tail_chain & ~window_after_end[15]) ? center_end : next_end;
  assign tail_past = tail_last - window_low - (window_wide ? 16'd3 : 16'd2);
  assign tail_distance = tail_last - last_seen;
  assign split_close = gap_close & tail_past[15] & ~tail_distance[15] & (tail_distance != 16'd0);

  assign low_distance = last_seen - window_low;
  assign end_distance = next_end - last_seen;
  assign last_seen_early = low_distance[15];
  assign last_seen_before_end = ~end_distance[15] & (end_distance != 16'd0);

  // Next window, one word on. Its end comes two vectors after this end at the
  // earliest, three after a gap close, since the tail may take one more.
  assign window_end = 16'((center + word + reach) >> 3);
  assign end_room = split_close ? ((end_distance == 16'd2) ? 16'd4 : 16'd3) : 16'd2;
  assign window_end_late = window_end - next_end - end_room;

  always_comb begin
    center_step = center;
    next_end_step = next_end;
    window_low_step = window_low;
    if (advance & center_valid) begin
      center_step = center + word;
      next_end_step = window_end_late[15] ? next_end + end_room : window_end;
      window_low_step = 16'((center + word - reach) >> 3);
    end else if (advance) begin
      next_end_step = next_end + period;
    end else if (tail_gap_close & chain_late[15]) begin
      next_end_step = chain_end;
    end
  end

  always_comb begin
    block_first_step = block_first;
    if (end_last | (tail_close & input_valid)) begin
      block_first_step = vector_after;
    end else if (gap_close | tail_close | tail_gap_close) begin
      block_first_step = vector_index;
    end
  end

  assign tail_pending_step = split_close | (tail_pending & ~tail_close);

  // Follow, in the cycle after the decision, from the registers as they stand.
  // Before any window the open block's span holds the word position. A
  // position within the window's reach moves it by the difference. One further
  // off starts a new window on the first later word position inside the open
  // block. A miss places the window again at its own center, with the reach
  // widened. A block that ends in that cycle takes the center on by one word.
  always_ff @(posedge clk) begin
    if (clear) begin
      follow_pending <= 1'b0;
    end else begin
      follow_pending <= follow | follow_hold;
    end
  end

  // Only the position within the word is kept: every new center is the word
  // position inside a span that starts after the word that placed it.
  always_ff @(posedge clk) begin
    if (follow) begin
      follow_absolute <= follow_position[6:0];
    end else if (follow_hold) begin
      follow_absolute <= center[6:0];
    end
  end

  // While a tail is due, the open block starts after it.
  assign open_first = tail_pending ? block_first + (tail_two ? 16'd2 : 16'd1) : block_first;
  assign offset = (19'(follow_absolute) - center) & word_mask;
  assign offset_small = (offset <= reach) | (offset >= word - reach);
  assign free_start = {next_end - period + 16'd1, 3'd0};
  assign resync_start = {open_first, 3'd0};
  assign resync_center = resync_start + ((19'(follow_absolute) - resync_start) & word_mask);

  always_comb begin
    if (~center_valid) begin
      follow_center = free_start + ((19'(follow_absolute) - free_start) & word_mask);
    end else if (offset_small) begin
      follow_center = center + ((offset >= word - reach) ? (offset - word) : offset);
    end else begin
      follow_center = resync_center;
    end
  end

  assign placed_center = advance ? follow_center + word : follow_center;

  // The same cycle moves the end to the window, or to the next vector once the
  // window's last vector has passed, and never before the block's second
  // vector, since the lanes hand a record to the arbiter over two cycles. A
  // block end in that cycle has set the next window from the old center, so
  // the move waits for the next cycle without one. A later block end that
  // advances sets the next window itself.
  always_ff @(posedge clk) begin
    if (clear) begin
      window_pending <= 1'b0;
    end else if (follow_pending) begin
      window_pending <= block_end;
    end else if (advance | ~block_end) begin
      window_pending <= 1'b0;
    end
  end

  assign follow_move = follow_pending & ~block_end;
  assign placed_end = 16'((follow_center + reach) >> 3);
  assign placed_late = placed_end - follow_earliest;
  assign placed_end_kept = placed_late[15] ? follow_earliest : placed_end;

  assign window_move = window_pending & ~block_end;
  assign center_end = 16'((center + reach) >> 3);
  assign seen_distance = next_count - earliest_first;
  assign follow_earliest = (seen_distance[15] | (seen_distance == 16'd0)) ? earliest_first + 16'd1 : next_count;
  assign follow_late = center_end - follow_earliest;
  assign follow_end_kept = follow_late[15] ? follow_earliest : center_end;

  // After a tail that a second tail follows, the open block ends 7 vectors
  // after the second tail at the earliest. The second tail's result is read a
  // cycle late, after the first one's decision, and the angle units need 6
  // cycles with it before the next result starts them. The second tail takes
  // 3 vectors at most, so the end moves to 9 vectors after its first one at
  // the close, and a later follow keeps to the same bound.
  assign chain_end = vector_index + 16'd9;
  assign chain_late = next_end - chain_end;
  assign earliest_first = ~tail_chain ? open_first : tail_pending ? block_first + 16'd8 : block_first + 16'd5;

  always_ff @(posedge clk) begin
    if (clear | advance) begin
      tail_chain <= 1'b0;
    end else if (tail_gap_close) begin
      tail_chain <= 1'b1;
    end
  end

  // window and block end
  always_ff @(posedge clk) begin
    if (clear) begin
      center_valid <= 1'b0;
      center <= '0;
      next_end <= period - 16'd1;
      window_low <= '0;
      window_valid <= 1'b0;
    end else begin
      center_valid <= center_valid | follow_pending;
      center <= follow_pending ? placed_center : center_step;
      if (follow_move) begin
        next_end <= placed_end_kept;
        window_low <= 16'((follow_center - reach) >> 3);
      end else if (window_move) begin
        next_end <= follow_end_kept;
        window_low <= 16'((center - reach) >> 3);
      end else begin
        next_end <= next_end_step;
        window_low <= window_low_step;
      end
      window_valid <= window_valid | follow_move | window_move | (advance & center_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      window_wide <= 1'b0;
    end else if (follow_move | window_move | (advance & center_valid)) begin
      window_wide <= widen != 2'd0;
    end
  end

  // open block and tail
  always_ff @(posedge clk) begin
    if (clear) begin
      block_first <= '0;
      tail_pending <= 1'b0;
      tail_wait <= 1'b0;
      close_hold <= '0;
    end else begin
      block_first <= block_first_step;
      tail_pending <= tail_pending_step;
      tail_wait <= (tail_vector | tail_wait) & (close_hold != 2'd0);
      if (split_close) begin
        close_hold <= 2'd1;
      end else if (tail_gap_close) begin
        close_hold <= 2'd2;
      end else if (close_hold != 2'd0) begin
        close_hold <= close_hold - 2'd1;
      end
    end
  end

  // a tail of two vectors, once the window has widened
  always_ff @(posedge clk) begin
    if (clear | tail_close | tail_gap_close) begin
      tail_two <= 1'b0;
      tail_seen <= 1'b0;
    end else if (split_close) begin
      tail_two <= tail_distance == 16'd2;
      tail_seen <= 1'b0;
    end else if (input_valid & tail_pending) begin
      tail_seen <= 1'b1;
    end
  end

  // block queue
  // A tail's split bit marks a tail that took the vector after its window.
  always_ff @(posedge clk) begin
    if (block_end) begin
      queue[write_pointer] <= {tail_close ? tail_wait & input_valid : split_close, tail_close | tail_gap_close,
                               block_first};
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
  assign head_tail_next = (block_end & (write_pointer == read_next)) ? tail_close | tail_gap_close :
                                                                       queue[read_next][16];

  always_ff @(posedge clk) begin
    tail_at_head <= head_tail_next;
  end

  // A tail followed by another tail was closed by a gap, and counts as split: the
  // next entry is a tail, or there is none yet while a tail is still due.
  assign tail_follows = (write_pointer == read_pointer + 2'd1) ? tail_pending : queue[read_pointer + 2'd1][16];

  assign head_first = queue[read_pointer][15:0];
  assign head_tail = tail_at_head;
  assign head_split = queue[read_pointer][17] ? ~queue[read_pointer][16] : queue[read_pointer][16] & tail_follows;
  assign head_wide = queue[read_pointer][17] & queue[read_pointer][16];

endmodule
