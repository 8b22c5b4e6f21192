// Buffer reader queue

module rbx_buffer_reader #(
  parameter int WORD_CREDITS = 6,
  parameter int FRAME_CREDITS = 2,
  parameter logic [9:0] PIN_BEATS = 10'd480,
  parameter logic [9:0] ENTRY_BEATS = 10'd232
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  // descriptor walk
  input  logic [5:0]  commit_ptr,
  output logic [5:0]  walk_ptr,
  input  logic        walk_queued,
  input  logic [7:0]  walk_beats,
  // frame being read, oldest unfinished frame, read position
  output logic [5:0]  frame_ptr,
  output logic [5:0]  finish_ptr,
  output logic [9:0]  read_pos,
  // limits of the oldest unfinished frame, and a frame skipped unread
  output logic [9:0]  pin_mark,
  output logic [5:0]  pin_ptr,
  output logic [5:0]  pin_allow,
  output logic        skip,
  input  logic        entry_on,
  // writer state
  input  logic [9:0]  write_pos,
  input  logic [5:0]  alloc_ptr,
  input  logic        rollback,
  // read slot
  output logic        request,
  output logic [7:0]  request_word,
  input  logic        grant,
  output logic        frame_first,
  output logic        frame_shared,
  output logic        frame_half,
  input  logic        frame_wait,
  // credits from the crossbar
  input  logic        word_credit,
  input  logic        frame_credit,
  // clock gate test enable
  input  logic        scan_en
);

  localparam int CREDIT_W = $clog2(WORD_CREDITS + 1);

  // walk
  logic [9:0] walk_pos;
  logic       walk_gap;
  logic       fetch;
  logic       look_valid;
  logic [5:0] look_ptr;
  logic       look_queued;
  logic [7:0] look_beats;
  logic       look_step;
  logic       capture;

  // captured frame
  logic       next_valid;
  logic [5:0] next_ptr;
  logic [9:0] next_start;
  logic [7:0] next_beats;
  logic       next_adjacent;
  logic [8:0] next_sum;
  logic       next_move;
  logic [9:0] next_mark;
  logic [5:0] next_allow;

  // frame ready to read
  logic       ready_valid;
  logic [5:0] ready_ptr;
  logic [9:0] ready_start;
  logic [7:0] ready_word;
  logic [7:0] ready_word_after;
  logic [7:0] ready_span;
  logic [7:0] ready_span_less;
  logic       ready_one;
  logic       ready_one_less;
  logic       ready_can_share;
  logic       ready_end_low;
  logic       ready_shared;
  logic [9:0] ready_mark;
  logic [5:0] ready_allow;

  // frame being read
  logic       active;
  logic [5:0] cur_ptr;
  logic [7:0] cur_word;
  logic [7:0] cur_left;
  logic       cur_last;
  logic       cur_first;
  logic       cur_shared;
  logic       cur_end_low;
  logic [9:0] cur_start;
  logic       cur_wrap;
  logic [9:0] cur_mark;
  logic [5:0] cur_allow;

  logic       held;
  logic       held_now;
  logic       ready_over;
  logic       cur_over;
  logic       skip_ready;
  logic       skip_cur;
  logic       last_grant;
  logic       cur_free;
  logic       load;

  logic [CREDIT_W-1:0] word_credits;
  logic [CREDIT_W-1:0] word_credits_up;
  logic [CREDIT_W-1:0] word_credits_down;
  logic [1:0] frame_credits;
  logic [1:0] frame_credits_up;
  logic [1:0] frame_credits_down;
  logic       word_credits_some;
  logic       frame_credits_some;
  logic       word_credit_ok;
  logic       frame_credit_ok;

  // gated clocks of the walk, queue and cursor registers
  logic       look_clk;
  logic       next_clk;
  logic       ready_clk;
  logic       load_clk;
  logic       step_clk;

  // walk the committed descriptors, skipping frames not queued here
  // A descriptor is fetched into a register first, so that its length does not
  // follow the entry multiplexer within one cycle. Each stage moves on only into an
  // empty stage, which keeps the grant out of the walk's timing paths.
  assign look_step = look_valid & (~look_queued | ~next_valid);
  assign capture = look_step & look_queued;
  assign fetch = (walk_ptr != commit_ptr) & (~look_valid | look_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_ptr <= '0;
      walk_pos <= '0;
      walk_gap <= 1'b1;
      look_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (clear) begin
      walk_ptr <= '0;
      walk_pos <= '0;
      walk_gap <= 1'b1;
      look_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (fetch) begin
        walk_ptr <= walk_ptr + 6'd1;
        look_valid <= 1'b1;
      end else if (look_step) begin
        look_valid <= 1'b0;
      end
      if (look_step) begin
        walk_pos <= walk_pos + {2'd0, look_beats};
        walk_gap <= ~look_queued;
      end
      if (capture) begin
        next_valid <= 1'b1;
      end else if (next_move) begin
        next_valid <= 1'b0;
      end
    end
  end

  rbx_clock_gate u_look_gate (
    .clk     (clk),
    .enable  (fetch),
    .scan_en (scan_en),
    .gclk    (look_clk)
  );

  rbx_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge look_clk) begin
    look_ptr <= walk_ptr;
    look_queued <= walk_queued;
    look_beats <= walk_beats;
  end

  always_ff @(posedge next_clk) begin
    next_ptr <= look_ptr;
    next_start <= walk_pos;
    next_beats <= look_beats;
    next_adjacent <= ~walk_gap;
    next_mark <= walk_pos - {2'd0, look_beats};
    next_allow <= ({2'd0, look_beats} > ENTRY_BEATS) ? 6'd0 : 6'((ENTRY_BEATS - {2'd0, look_beats}) >> 3);
  end

  // prepare both starts of the frame: from its first word, or past a shared one
  assign next_move = next_valid & ~ready_valid;
  assign next_sum = {8'd0, next_start[0]} + {1'b0, next_beats} + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
    end else if (clear) begin
      ready_valid <= 1'b0;
    end else if (next_move) begin
      ready_valid <= 1'b1;
    end else if (load | skip_ready) begin
      ready_valid <= 1'b0;
    end
  end

  rbx_clock_gate u_ready_gate (
    .clk     (clk),
    .enable  (next_move),
    .scan_en (scan_en),
    .gclk    (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    ready_ptr <= next_ptr;
    ready_start <= next_start;
    ready_word <= next_start[8:1];
    ready_word_after <= next_start[8:1] + 8'd1;
    ready_span <= next_sum[8:1];
    ready_span_less <= next_sum[8:1] - 8'd1;
    ready_one <= next_sum[8:1] == 8'd1;
    ready_one_less <= next_sum[8:1] == 8'd2;
    ready_can_share <= next_adjacent & next_start[0] & (next_beats != 8'd1);
    ready_end_low <= next_start[0] ^ next_beats[0];
    ready_mark <= next_mark;
    ready_allow <= next_allow;
  end

  // keep the last word of a frame that ends in its lower half
  // The word counts as held only if its upper half was written before it was read,
  // so that an adjacent next frame can take its first beat from the crossbar's copy.
  assign last_grant = grant & cur_last;
  assign held_now = last_grant ? (cur_end_low & (write_pos[8:0] != {cur_word, 1'b1})) : held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (clear) begin
      held <= 1'b0;
    end else begin
      held <= held_now & ~rollback & ~skip;
    end
  end

  // start the next queued frame right after the last read of the current one
  assign cur_free = ~active | last_grant;
  assign load = cur_free & ready_valid & ~ready_over;
  assign ready_shared = ready_can_share & held_now & ~rollback;

  // skip a frame before its first read once it could not be read out before the buffer fills
  // A frame's mark is its start less its beats, so the write position less the mark is the pin
  // plus the frame, which is bounded by PIN_BEATS for the space. Its allowance is the number of
  // stored frames, this one included, that leave eight beats a frame plus its own within
  // ENTRY_BEATS, for the descriptors. Each flag is registered from the frame that its stage holds
  // in the next cycle, so it lags the write position by one cycle, which can only delay a skip.
  // The descriptor limit counts only while the buffer turns it on, for a slow reader or one that
  // holds the descriptors that leave few free.
  assign skip_ready = cur_free & ready_valid & ready_over;
  assign skip_cur = active & cur_first & cur_over;
  assign skip = skip_ready | skip_cur;

  function automatic logic over(input logic [9:0] mark, input logic [5:0] ptr, input logic [5:0] allow);
    return ((write_pos - mark) > PIN_BEATS) | (entry_on & ((alloc_ptr - ptr) > allow));
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_over <= 1'b0;
      cur_over <= 1'b0;
    end else if (clear) begin
      ready_over <= 1'b0;
      cur_over <= 1'b0;
    end else begin
      ready_over <= next_move ? over(next_mark, next_ptr, next_allow) : over(ready_mark, ready_ptr, ready_allow);
      cur_over <= load ? over(ready_mark, ready_ptr, ready_allow) : over(cur_mark, cur_ptr, cur_allow);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (last_grant | skip_cur) begin
      active <= 1'b0;
    end
  end

  // clock the frame's fixed fields at its load, the cursor also at each grant
  rbx_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  rbx_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (load | grant),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge load_clk) begin
    cur_ptr <= ready_ptr;
    cur_shared <= ready_shared;
    cur_end_low <= ready_end_low;
    cur_start <= ready_start;
    cur_mark <= ready_mark;
    cur_allow <= ready_allow;
  end

  always_ff @(posedge step_clk) begin
    if (load) begin
      cur_word <= ready_shared ? ready_word_after : ready_word;
      cur_left <= ready_shared ? ready_span_less : ready_span;
      cur_last <= ready_shared ? ready_one_less : ready_one;
      cur_first <= 1'b1;
    end else begin
      cur_word <= cur_word + 8'd1;
      cur_left <= cur_left - 8'd1;
      cur_last <= cur_left == 8'd2;
      cur_first <= 1'b0;
    end
  end

  // count credits for crossbar words and frame descriptors, and note ahead whether any is left
  assign word_credits_up = word_credits + CREDIT_W'(word_credit);
  assign word_credits_down = word_credits_up - 1'b1;
  assign frame_credits_up = frame_credits + {1'd0, frame_credit};
  assign frame_credits_down = frame_credits_up - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_credits <= CREDIT_W'(WORD_CREDITS);
      word_credits_some <= 1'b1;
      frame_credits <= 2'(FRAME_CREDITS);
      frame_credits_some <= 1'b1;
    end else if (clear) begin
      word_credits <= CREDIT_W'(WORD_CREDITS);
      word_credits_some <= 1'b1;
      frame_credits <= 2'(FRAME_CREDITS);
      frame_credits_some <= 1'b1;
    end else begin
      word_credits <= grant ? word_credits_down : word_credits_up;
      word_credits_some <= grant ? (word_credits_down != '0) : (word_credits_up != '0);
      frame_credits <= (grant & cur_first) ? frame_credits_down : frame_credits_up;
      frame_credits_some <= (grant & cur_first) ? (frame_credits_down != 2'd0) : (frame_credits_up != 2'd0);
    end
  end

  assign word_credit_ok = word_credits_some | word_credit;
  assign frame_credit_ok = frame_credits_some | frame_credit;

  // request a slot
  assign request = active & word_credit_ok & (~cur_first | (frame_credit_ok & ~frame_wait & ~cur_over));
  assign request_word = cur_word;
  assign frame_first = cur_first;
  assign frame_shared = cur_shared;
  assign frame_half = cur_start[0];

  // report the oldest frame still held for this reader
  assign frame_ptr = cur_ptr;
  assign finish_ptr = active ? cur_ptr : (ready_valid ? ready_ptr : (next_valid ? next_ptr :
                      (look_valid ? look_ptr : walk_ptr)));

  // report the read position and the oldest frame's limits one cycle late
  // The read position is the next word to read, or the start of the next frame.
  // A frame spans under 256 words, so a word below its first word has wrapped past the buffer end.
  // A frame that starts in an upper half counts the beat before it, which only overstates the backlog.
  assign cur_wrap = cur_start[9] ^ (cur_word < cur_start[8:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pos <= '0;
      pin_mark <= '0;
      pin_ptr <= '0;
      pin_allow <= '0;
    end else if (clear) begin
      read_pos <= '0;
      pin_mark <= '0;
      pin_ptr <= '0;
      pin_allow <= '0;
    end else begin
      read_pos <= active ? {cur_wrap, cur_word, 1'b0} :
                  (ready_valid ? ready_start : (next_valid ? next_start : walk_pos));
      pin_mark <= active ? cur_mark : (ready_valid ? ready_mark : (next_valid ? next_mark : walk_pos));
      pin_ptr <= finish_ptr;
      pin_allow <= active ? cur_allow : (ready_valid ? ready_allow : (next_valid ? next_allow :
                   6'(ENTRY_BEATS >> 3)));
    end
  end

endmodule
