// Buffer reader queue

module rbx_buffer_reader #(
  parameter int WORD_CREDITS = 8,
  parameter int FRAME_CREDITS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  // descriptor walk
  input  logic [5:0]  commit_ptr,
  output logic [5:0]  walk_ptr,
  input  logic        walk_queued,
  input  logic [10:0] walk_bytes,
  // frame being read, oldest unfinished frame
  output logic [5:0]  frame_ptr,
  output logic [5:0]  finish_ptr,
  output logic [9:0]  oldest_pos,
  // writer state
  input  logic        touch_high,
  input  logic        touch_low,
  input  logic [7:0]  touch_high_word,
  input  logic [7:0]  touch_low_word,
  input  logic [9:0]  write_pos,
  input  logic        rollback,
  // read slot
  output logic        request,
  output logic [7:0]  request_word,
  input  logic        grant,
  output logic        frame_first,
  output logic        frame_shared,
  output logic        frame_half,
  // credits from the crossbar
  input  logic        word_credit,
  input  logic        frame_credit
);

  logic [9:0] walk_pos;
  logic       walk_gap;
  logic [7:0] walk_beats;
  logic       walk_step;
  logic       capture;

  logic [8:0] walk_sum;
  logic [7:0] walk_span;

  logic       next_valid;
  logic [5:0] next_ptr;
  logic [9:0] next_start;
  logic [7:0] next_word;
  logic [7:0] next_word_after;
  logic [7:0] next_span;
  logic [7:0] next_span_less;
  logic       next_can_share;
  logic       next_end_low;
  logic       next_shared;

  logic       active;
  logic [5:0] cur_ptr;
  logic [7:0] cur_word;
  logic [7:0] cur_left;
  logic       cur_last;
  logic       cur_first;
  logic       cur_shared;
  logic       cur_half;
  logic       cur_end_low;
  logic [9:0] cur_start;

  logic       held;
  logic       held_now;
  logic       last_grant;
  logic       cur_free;
  logic       load;

  logic [3:0] word_credits;
  logic [1:0] frame_credits;
  logic       word_credit_ok;
  logic       frame_credit_ok;
  logic       conflict;

  // walk the committed descriptors, skipping frames not queued here
  assign walk_beats = walk_bytes[10:3] + {7'd0, walk_bytes[2:0] != 3'd0};
  assign walk_sum = {8'd0, walk_pos[0]} + {1'b0, walk_beats} + 9'd1;
  assign walk_span = walk_sum[8:1];
  assign walk_step = (walk_ptr != commit_ptr) & (~next_valid | load);
  assign capture = walk_step & walk_queued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_ptr <= '0;
      walk_pos <= '0;
      walk_gap <= 1'b1;
      next_valid <= 1'b0;
    end else if (clear) begin
      walk_ptr <= '0;
      walk_pos <= '0;
      walk_gap <= 1'b1;
      next_valid <= 1'b0;
    end else begin
      if (walk_step) begin
        walk_ptr <= walk_ptr + 6'd1;
        walk_pos <= walk_pos + {2'd0, walk_beats};
        walk_gap <= ~walk_queued;
      end
      if (capture) begin
        next_valid <= 1'b1;
      end else if (load) begin
        next_valid <= 1'b0;
      end
    end
  end

  // prepare both starts of the captured frame: from its first word, or past a shared one
  always_ff @(posedge clk) begin
    if (capture) begin
      next_ptr <= walk_ptr;
      next_start <= walk_pos;
      next_word <= walk_pos[8:1];
      next_word_after <= walk_pos[8:1] + 8'd1;
      next_span <= walk_span;
      next_span_less <= walk_span - 8'd1;
      next_can_share <= ~walk_gap & walk_pos[0] & (walk_beats != 8'd1);
      next_end_low <= walk_pos[0] ^ walk_beats[0];
    end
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
      held <= held_now & ~rollback;
    end
  end

  // start the next queued frame right after the last read of the current one
  assign cur_free = ~active | last_grant;
  assign load = cur_free & next_valid;
  assign next_shared = next_can_share & held_now & ~rollback;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (last_grant) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cur_ptr <= next_ptr;
      cur_word <= next_shared ? next_word_after : next_word;
      cur_left <= next_shared ? next_span_less : next_span;
      cur_last <= next_shared ? (next_span_less == 8'd1) : (next_span == 8'd1);
      cur_first <= 1'b1;
      cur_shared <= next_shared;
      cur_half <= next_start[0];
      cur_end_low <= next_end_low;
      cur_start <= next_start;
    end else if (grant) begin
      cur_word <= cur_word + 8'd1;
      cur_left <= cur_left - 8'd1;
      cur_last <= cur_left == 8'd2;
      cur_first <= 1'b0;
    end
  end

  // count credits for crossbar words and frame descriptors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_credits <= 4'(WORD_CREDITS);
      frame_credits <= 2'(FRAME_CREDITS);
    end else if (clear) begin
      word_credits <= 4'(WORD_CREDITS);
      frame_credits <= 2'(FRAME_CREDITS);
    end else begin
      word_credits <= word_credits + {3'd0, word_credit} - {3'd0, grant};
      frame_credits <= frame_credits + {1'd0, frame_credit} - {1'd0, grant & cur_first};
    end
  end

  assign word_credit_ok = (word_credits != 4'd0) | word_credit;
  assign frame_credit_ok = (frame_credits != 2'd0) | frame_credit;

  // request a slot, never for a word the writer may write in this cycle
  assign conflict = (touch_high & (touch_high_word == cur_word)) | (touch_low & (touch_low_word == cur_word));
  assign request = active & word_credit_ok & (~cur_first | frame_credit_ok) & ~conflict;
  assign request_word = cur_word;
  assign frame_first = cur_first;
  assign frame_shared = cur_shared;
  assign frame_half = cur_half;

  // report the oldest frame still held for this reader
  assign frame_ptr = cur_ptr;
  assign finish_ptr = active ? cur_ptr : (next_valid ? next_ptr : walk_ptr);
  assign oldest_pos = active ? cur_start : (next_valid ? next_start : walk_pos);

endmodule
