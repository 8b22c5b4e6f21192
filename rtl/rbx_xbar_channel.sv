// Crossbar reader channel at the egress

module rbx_xbar_channel
  import rbx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  // words and descriptors from the buffer reader
  input  logic         word_valid,
  input  logic [127:0] word,
  input  logic         frame_valid,
  input  frame_meta_t  frame_meta,
  input  logic         frame_shared,
  input  logic         frame_half,
  output logic         word_credit,
  output logic         frame_credit,
  output logic         frame_done,
  // source channel to the egress
  output logic         s_valid,
  output logic [63:0]  s_data,
  output logic [7:0]   s_keep,
  output logic         s_first,
  output logic         s_last,
  output frame_meta_t  s_meta,
  input  logic         s_ready,
  input  logic         s_drop
);

  // Size the FIFO for three readers of one buffer at line rate. With 9-beat frames and
  // the shared word kept, each reader needs 4.5 words in 9 cycles, 13.5 in all, and the
  // ports give exactly that: port B a word every cycle, port A every other cycle.
  // Start rule: readers are granted in turn, so a reader that always asks is at most
  // 2 cycles behind one grant every 2 cycles. A word arrives here 4 cycles after its grant
  // and word k of a frame must be here one cycle before the egress takes beat 2k-h
  // (h = 1 if the frame starts in an upper half). With START_WORDS words here when the
  // frame is shown, word k arrives by 2k-2*START_WORDS+4 cycles after the first beat,
  // so 2*START_WORDS >= 5+h gives 3 words.
  // Depth: a credit returns 6 cycles after its grant (4 to get here, 2 to go back), which
  // is 3 words at line rate, plus the 3 start words and 1 word for the 2-cycle wait.
  // Two descriptors suffice, since two frames of 8 beats or more fill the 7 words.
  // WORDS and FRAMES equal the buffer reader's credits.
  localparam int WORDS = 7;
  localparam int FRAMES = 2;
  localparam logic [7:0] START_WORDS = 8'd3;

  // word and descriptor FIFOs
  logic [WORDS-1:0][127:0]  words;
  logic [2:0]               word_wr;
  logic [2:0]               word_rd;
  logic [3:0]               word_count;
  frame_meta_t [FRAMES-1:0] frame_metas;
  logic [FRAMES-1:0][7:0]   frame_beat_counts;
  logic [FRAMES-1:0][1:0]   frame_needs;
  logic [FRAMES-1:0]        frame_shareds;
  logic [FRAMES-1:0]        frame_halves;
  logic                     frame_wr;
  logic                     frame_rd;
  logic [1:0]               frame_count;
  logic [7:0]               in_beats;
  logic [8:0]               in_sum;
  logic [7:0]               in_span;
  logic [1:0]               in_need;

  // head of the FIFOs
  logic [127:0] head_word;
  frame_meta_t  head_meta;
  logic         head_shared;
  logic         head_half;
  logic [7:0]   head_beats;
  logic [1:0]   head_need;
  logic [7:0]   head_keep;

  // beat cursor and frame state
  logic         cursor_high;
  logic         loading;
  logic         discard;
  logic [7:0]   left;
  logic [7:0]   last_keep;

  // actions in this cycle
  logic         drop_now;
  logic         take;
  logic         out_free;
  logic         word_ready;
  logic         pop_word;
  logic         pop_frame;
  logic         show_next;
  logic         show_start;
  logic         beat_high;
  logic         done;
  logic         underflow;
  logic         cursor_next;
  logic         loading_next;
  logic         discard_next;
  logic [7:0]   left_next;
  logic [1:0]   discard_beats;

  // count the beats of an arriving frame and the words it needs before it is shown
  assign in_beats = frame_meta.bytes[10:3] + {7'd0, frame_meta.bytes[2:0] != 3'd0};
  assign in_sum = {8'd0, frame_half} + {1'b0, in_beats} + 9'd1;
  assign in_span = in_sum[8:1];
  assign in_need = (in_span < START_WORDS) ? in_span[1:0] : START_WORDS[1:0];

  // look at the heads
  assign word_ready = word_count != 4'd0;
  assign head_word = words[word_rd];
  assign head_meta = frame_metas[frame_rd];
  assign head_beats = frame_beat_counts[frame_rd];
  assign head_need = frame_needs[frame_rd];
  assign head_shared = frame_shareds[frame_rd];
  assign head_half = frame_halves[frame_rd];
  assign head_keep = (head_meta.bytes[2:0] == 3'd0) ? 8'hFF : (8'hFF >> (4'd8 - {1'b0, head_meta.bytes[2:0]}));

  // pick the half that the next beat comes from, from registers alone
  assign beat_high = cursor_high | (~loading & head_half);

  // egress handshake
  assign drop_now = s_valid & s_first & s_drop;
  assign take = s_valid & s_ready & ~drop_now;
  assign out_free = ~s_valid | take;

  // step the cursor: discard a dropped frame, show its next beat, or start the next frame
  // A word is popped once its upper half is used. A frame that ends in a lower half leaves
  // the word at the head for the next frame, which either shares it or skips it.
  always_comb begin
    pop_word = 1'b0;
    pop_frame = 1'b0;
    show_next = 1'b0;
    show_start = 1'b0;
    done = take & s_last;
    underflow = 1'b0;
    cursor_next = cursor_high;
    loading_next = loading;
    discard_next = discard;
    left_next = left;
    discard_beats = 2'd0;

    if (drop_now) begin
      loading_next = 1'b0;
      discard_next = left != 8'd0;
      done = left == 8'd0;
    end else if (discard) begin
      if (word_ready) begin
        discard_beats = (cursor_high || left == 8'd1) ? 2'd1 : 2'd2;
        pop_word = cursor_high | (discard_beats == 2'd2);
        cursor_next = ~pop_word;
        left_next = left - {6'd0, discard_beats};
        if (left_next == 8'd0) begin
          discard_next = 1'b0;
          done = 1'b1;
        end
      end
    end else if (loading) begin
      if (out_free) begin
        if (word_ready) begin
          show_next = 1'b1;
          pop_word = cursor_high;
          cursor_next = ~cursor_high;
          left_next = left - 8'd1;
          loading_next = left != 8'd1;
        end else begin
          underflow = 1'b1;
        end
      end
    end else if (frame_count != 2'd0) begin
      if (cursor_high && !head_shared) begin
        pop_word = 1'b1;
        cursor_next = 1'b0;
      end else if (out_free && (word_count >= {2'd0, head_need})) begin
        show_start = 1'b1;
        pop_frame = 1'b1;
        pop_word = beat_high;
        cursor_next = ~beat_high;
        left_next = head_beats - 8'd1;
        loading_next = head_beats != 8'd1;
      end
    end
  end

  // fill the FIFOs straight from the long wires; credits keep them from overflowing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_wr <= '0;
      word_rd <= '0;
      word_count <= '0;
      frame_wr <= '0;
      frame_rd <= '0;
      frame_count <= '0;
    end else if (clear) begin
      word_wr <= '0;
      word_rd <= '0;
      word_count <= '0;
      frame_wr <= '0;
      frame_rd <= '0;
      frame_count <= '0;
    end else begin
      if (word_valid) begin
        word_wr <= (word_wr == 3'(WORDS - 1)) ? 3'd0 : word_wr + 3'd1;
      end
      if (pop_word) begin
        word_rd <= (word_rd == 3'(WORDS - 1)) ? 3'd0 : word_rd + 3'd1;
      end
      word_count <= word_count + {3'd0, word_valid} - {3'd0, pop_word};
      if (frame_valid) begin
        frame_wr <= ~frame_wr;
      end
      if (pop_frame) begin
        frame_rd <= ~frame_rd;
      end
      frame_count <= frame_count + {1'b0, frame_valid} - {1'b0, pop_frame};
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      words[word_wr] <= word;
    end
    if (frame_valid) begin
      frame_metas[frame_wr] <= frame_meta;
      frame_beat_counts[frame_wr] <= in_beats;
      frame_needs[frame_wr] <= in_need;
      frame_shareds[frame_wr] <= frame_shared;
      frame_halves[frame_wr] <= frame_half;
    end
  end

  // hold the frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor_high <= 1'b0;
      loading <= 1'b0;
      discard <= 1'b0;
      left <= '0;
    end else if (clear) begin
      cursor_high <= 1'b0;
      loading <= 1'b0;
      discard <= 1'b0;
      left <= '0;
    end else begin
      cursor_high <= cursor_next;
      loading <= loading_next;
      discard <= discard_next;
      left <= left_next;
    end
  end

  // output register toward the egress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_first <= 1'b0;
      s_last <= 1'b0;
    end else if (clear) begin
      s_valid <= 1'b0;
      s_first <= 1'b0;
      s_last <= 1'b0;
    end else if (drop_now) begin
      s_valid <= 1'b0;
    end else if (show_start) begin
      s_valid <= 1'b1;
      s_first <= 1'b1;
      s_last <= head_beats == 8'd1;
    end else if (show_next) begin
      s_valid <= 1'b1;
      s_first <= 1'b0;
      s_last <= left == 8'd1;
    end else if (take) begin
      s_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (show_start | show_next) begin
      s_data <= beat_high ? head_word[127:64] : head_word[63:0];
    end
    if (show_start) begin
      s_meta <= head_meta;
      s_keep <= (head_beats == 8'd1) ? head_keep : 8'hFF;
      last_keep <= head_keep;
    end else if (show_next) begin
      s_keep <= (left == 8'd1) ? last_keep : 8'hFF;
    end
  end

  // return credits and completions to the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_credit <= 1'b0;
      frame_credit <= 1'b0;
      frame_done <= 1'b0;
    end else if (clear) begin
      word_credit <= 1'b0;
      frame_credit <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      word_credit <= pop_word;
      frame_credit <= pop_frame;
      frame_done <= done;
    end
  end

  // check the credit and start rules
  assert property (@(posedge clk) disable iff (!rst_n || clear) !underflow);
  assert property (@(posedge clk) disable iff (!rst_n || clear)
                   !(word_valid && word_count == 4'(WORDS) && !pop_word));
  assert property (@(posedge clk) disable iff (!rst_n || clear)
                   !(frame_valid && frame_count == 2'(FRAMES) && !pop_frame));

endmodule
