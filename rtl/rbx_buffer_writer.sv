// Buffer write packer

module rbx_buffer_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  // ingress beats
  input  logic         bw_valid,
  input  logic [63:0]  bw_data,
  input  logic [7:0]   bw_keep,
  input  logic         bw_first,
  input  logic         bw_last,
  input  logic         bw_abort,
  // free space and descriptor entries
  input  logic [9:0]   release_pos,
  input  logic         entry_free,
  // SRAM write in this cycle, and the words it may touch
  output logic         write_valid,
  output logic [7:0]   write_word,
  output logic [1:0]   write_halves,
  output logic [127:0] write_data,
  output logic         touch_high,
  output logic         touch_low,
  output logic [7:0]   touch_high_word,
  output logic [7:0]   touch_low_word,
  // frame end in this cycle
  output logic         end_valid,
  output logic         end_stored,
  output logic [7:0]   end_beats,
  output logic [10:0]  end_bytes,
  output logic [9:0]   end_pos,
  output logic         rollback,
  // state for the readers and idle
  output logic [9:0]   write_pos,
  output logic         busy
);

  logic        in_valid;
  logic [63:0] in_data;
  logic [7:0]  in_keep;
  logic        in_first;
  logic        in_last;
  logic        in_abort;

  logic [9:0]  pos;
  logic [9:0]  frame_start;
  logic [7:0]  frame_beats;
  logic        frame_over;
  logic        in_frame;
  logic        space;
  logic        low_valid;
  logic [63:0] low_data;
  logic [7:0]  low_word;

  logic [9:0]  start_now;
  logic [7:0]  beats_now;
  logic        over_before;
  logic [9:0]  used_now;
  logic [9:0]  used_next;
  logic [9:0]  used_start;
  logic        space_next;
  logic        place;
  logic        over_now;
  logic        frame_end;
  logic        stored;
  logic        drop;
  logic        write_high;
  logic        flush;
  logic [3:0]  last_bytes;

  // register the ingress beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_abort <= 1'b0;
    end else if (clear) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_abort <= 1'b0;
    end else begin
      in_valid <= bw_valid;
      in_first <= bw_first;
      in_last <= bw_last;
      in_abort <= bw_abort;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= bw_data;
    in_keep <= bw_keep;
  end

  // place the beat at the next position while the buffer has space
  assign start_now = in_first ? pos : frame_start;
  assign beats_now = in_first ? 8'd0 : frame_beats;
  assign over_before = in_first ? 1'b0 : frame_over;
  assign place = in_valid & ~over_before & space & (beats_now != 8'd255);
  assign over_now = over_before | (in_valid & ~place);

  // look at the space for the next cycle's beat
  // The release position is taken one cycle late, which only understates the space.
  assign used_now = pos - release_pos;
  assign used_next = used_now + 10'd1;
  assign used_start = start_now - release_pos;
  assign space_next = drop ? ~used_start[9] : (place ? ~used_next[9] : ~used_now[9]);

  // end the frame, stored whole or dropped
  assign frame_end = in_valid & in_last;
  assign stored = frame_end & ~over_now & ~in_abort & entry_free;
  assign drop = frame_end & ~stored;

  // count the bytes of the last beat
  always_comb begin
    last_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      last_bytes = last_bytes + {3'd0, in_keep[i]};
    end
  end

  assign end_valid = frame_end;
  assign end_stored = stored;
  assign end_beats = beats_now + 8'd1;
  assign end_bytes = {beats_now, 3'd0} + {7'd0, last_bytes};
  assign end_pos = pos + 10'd1;
  assign rollback = drop;

  // write a word when its upper half arrives, or a lone lower half one cycle late
  // A lower half waits one cycle so that back-to-back frames share one write per word.
  assign write_high = place & pos[0];
  assign flush = low_valid & ~write_high;
  assign write_valid = write_high | flush;
  assign write_word = write_high ? pos[8:1] : low_word;
  assign write_halves = write_high ? {1'b1, low_valid} : 2'b01;
  assign write_data = {in_data, low_data};

  // name the words that a write in this cycle can touch, from registers only
  assign touch_high = in_valid & pos[0];
  assign touch_high_word = pos[8:1];
  assign touch_low = low_valid;
  assign touch_low_word = low_word;

  // advance the position, or return to the frame start on a drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos <= '0;
      frame_start <= '0;
      frame_beats <= '0;
      frame_over <= 1'b0;
      in_frame <= 1'b0;
      space <= 1'b1;
      low_valid <= 1'b0;
    end else if (clear) begin
      pos <= '0;
      frame_start <= '0;
      frame_beats <= '0;
      frame_over <= 1'b0;
      in_frame <= 1'b0;
      space <= 1'b1;
      low_valid <= 1'b0;
    end else begin
      space <= space_next;
      if (drop) begin
        pos <= start_now;
      end else if (place) begin
        pos <= pos + 10'd1;
      end
      if (in_valid) begin
        frame_start <= start_now;
        frame_beats <= beats_now + {7'd0, place};
        frame_over <= over_now;
        in_frame <= ~in_last;
      end
      low_valid <= place & ~pos[0] & ~drop;
    end
  end

  always_ff @(posedge clk) begin
    if (place & ~pos[0]) begin
      low_data <= in_data;
      low_word <= pos[8:1];
    end
  end

  assign write_pos = pos;
  assign busy = in_valid | in_frame | low_valid;

endmodule
