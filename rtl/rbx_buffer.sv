// Port frame buffer

module rbx_buffer
  import rbx_pkg::*;
#(
  parameter int PORT = 0,
  parameter int RING_WORDS = 6,
  parameter int LAN_WORDS = 5,
  // Lag limits: within 480 beats of pin plus frame the writer always finds space, and within
  // 232 beats of eight a stored frame plus the frame every frame end still finds a descriptor.
  // A reader alone at a port that keeps up stays within 414 and 231.
  parameter int PIN_BEATS = 480,
  parameter int ENTRY_BEATS = 232
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  // ingress write
  input  logic                bw_valid,
  input  logic [63:0]         bw_data,
  input  logic [7:0]          bw_keep,
  input  logic                bw_first,
  input  logic                bw_last,
  input  logic                bw_abort,
  output logic                bs_valid,
  output logic                bs_stored,
  output logic [2:0]          bs_room,
  input  logic                bc_valid,
  input  logic [2:0]          bc_mask,
  input  frame_meta_t         bc_meta,
  output logic                pt_busy,
  // reader words and frames to the crossbar
  output logic [2:0]          rd_word_valid,
  output logic [2:0][127:0]   rd_word,
  output logic [2:0]          rd_frame_valid,
  output frame_meta_t [2:0]   rd_frame_meta,
  output logic [2:0]          rd_frame_shared,
  output logic [2:0]          rd_frame_half,
  input  logic [2:0]          rd_word_credit,
  input  logic [2:0]          rd_frame_credit,
  input  logic [2:0]          rd_frame_done,
  output logic [2:0]          rd_over,
  output logic [2:0]          rd_skip,
  input  logic [2:0]          rd_held,
  // clock gate test enable
  input  logic                scan_en,
  // SRAM control and test
  input  logic                func_en,
  input  logic                scan_mode,
  input  bist_step_t          bist_step,
  output logic [3:0]          bist_fail,
  output logic                idle
);

  localparam bit RING = PORT < 2;
  localparam logic [2:0] READER_MASK = RING ? 3'b111 : 3'b011;
  localparam int ENTRIES = 32;
  // Lag limit of 120 words: a longest frame and the store-and-forward delay at line rate, and
  // at most 30 entries held behind a reader at its limit.
  localparam logic [10:0] LAG_BEATS = 11'd240;
  // A reader is slow after this many cycles of held first beats since it last caught up, and
  // holds too many descriptors from this many on, which leaves 8 free at most.
  localparam int HOLD_CYCLES = 32;
  localparam logic [5:0] LOW_ENTRIES = 6'd25;
  // Credits match the crossbar's per-reader word and descriptor FIFOs, which are sized
  // by the buffer that they read.
  localparam int WORD_CREDITS = RING ? RING_WORDS : LAN_WORDS;
  localparam int FRAME_CREDITS = 2;
  // One status entry for each slot and commit entry of the ingress (8 and 8 on a ring port,
  // 10 and 8 on a LAN port), which bound the frames between their status and their commit.
  localparam int STATUS_DEPTH = RING ? 16 : 18;
  localparam int SW = $clog2(STATUS_DEPTH);

  // writer
  logic         write_valid;
  logic [7:0]   write_word;
  logic [1:0]   write_halves;
  logic [127:0] write_data;
  logic         end_valid;
  logic         end_stored;
  logic [7:0]   end_beats;
  logic [2:0]   end_tail;
  logic         rollback;
  logic [9:0]   write_pos;
  logic         write_busy;

  // descriptors
  logic         length_valid;
  logic [4:0]   length_entry;
  logic [7:0]   length_beats;
  logic [2:0]   length_tail;
  logic [ENTRIES-1:0][7:0]  entry_beats;
  logic [ENTRIES-1:0][2:0]  entry_tail;
  logic [ENTRIES-1:0][15:0] entry_seq;
  logic [ENTRIES-1:0][3:0]  entry_path;
  logic [ENTRIES-1:0]       entry_vlan;
  logic [ENTRIES-1:0][2:0]  entry_mask;
  logic [5:0]   alloc_ptr;
  logic [5:0]   commit_ptr;
  logic [5:0]   release_ptr;
  logic [9:0]   release_pos;
  logic [9:0]   commit_end;
  logic         entry_free;
  logic         release_ok;
  logic [7:0]   release_beats;
  logic         release_clk;

  // status to commit queue, pointers carry one wrap bit
  logic [STATUS_DEPTH-1:0] status_stored;
  logic [SW:0]  status_wr;
  logic [SW:0]  status_rd;
  logic         status_empty;
  logic         status_full;
  logic         commit_stored;

  // readers
  logic [2:0]        request;
  logic [2:0][7:0]   request_word;
  logic [2:0]        grant;
  logic [2:0]        frame_first;
  logic [2:0]        frame_shared;
  logic [2:0]        frame_half;
  logic [2:0][5:0]   walk_ptr;
  logic [2:0]        walk_queued;
  logic [2:0][7:0]   walk_beats;
  logic [2:0][5:0]   frame_ptr;
  logic [2:0][5:0]   finish_ptr;
  logic [2:0][9:0]   read_pos;
  logic [2:0][9:0]   pin_mark;
  logic [2:0][5:0]   pin_ptr;
  logic [2:0][5:0]   pin_allow;
  logic [2:0]        skip;
  logic [2:0]        lagging;
  logic [2:0]        held_in;
  logic [2:0][5:0]   hold_count;
  logic [2:0]        slow;
  logic [2:0]        entries_low;
  logic [2:0]        entry_on;
  logic [2:0][9:0]   backlog;
  logic [2:0]        room;
  logic [5:0]        waiting;
  logic [2:0]        word_credit_in;
  logic [2:0]        frame_credit_in;
  logic              waiting_done;

  // arbiter
  logic [1:0]   turn;
  logic         grant_b;
  logic         grant_a;
  logic         collide;
  logic [1:0]   reader_b;
  logic [1:0]   reader_a;
  logic [1:0]   last_reader;

  // frame descriptor launch
  logic [2:0]        meta_wait;
  logic [2:0][4:0]   meta_entry;
  logic [2:0]        meta_shared;
  logic [2:0]        meta_half;
  logic [1:0]        meta_turn;
  logic [1:0]        meta_pick;
  logic              meta_any;
  logic              pick_valid;
  logic [1:0]        pick_reader;
  logic [7:0]        pick_beats;
  logic [2:0]        pick_tail;
  logic [10:0]       pick_bytes;
  logic [15:0]       pick_seq;
  logic [3:0]        pick_path;
  logic              pick_vlan;
  logic              pick_shared;
  logic              pick_half;
  logic              launch_valid;
  logic [1:0]        launch_reader;
  logic [10:0]       launch_bytes;
  logic [15:0]       launch_seq;
  logic [3:0]        launch_path;
  logic              launch_vlan;
  logic              launch_shared;
  logic              launch_half;

  // SRAM pins and read tags
  logic [3:0]   a_men_q;
  logic         a_wen_q;
  logic         a_ren_q;
  logic [7:0]   a_addr_q;
  logic [3:0]   b_men_q;
  logic [7:0]   b_addr_q;
  logic [2:0]   tag_a_valid;
  logic [2:0][1:0] tag_a_reader;
  logic [2:0]   tag_b_valid;
  logic [2:0][1:0] tag_b_reader;
  logic [127:0] q_a;
  logic [127:0] q_b;

  // BIST pins shared by the group
  logic         bist_en;
  logic         bist_a_men;
  logic         bist_a_wen;
  logic         bist_a_ren;
  logic [7:0]   bist_a_addr;
  logic [31:0]  bist_a_din;
  logic [31:0]  bist_a_bm;
  logic         bist_b_men;
  logic         bist_b_wen;
  logic         bist_b_ren;
  logic [7:0]   bist_b_addr;
  logic [31:0]  bist_b_din;
  logic [31:0]  bist_b_bm;

  rbx_buffer_writer u_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .bw_valid     (bw_valid),
    .bw_data      (bw_data),
    .bw_keep      (bw_keep),
    .bw_first     (bw_first),
    .bw_last      (bw_last),
    .bw_abort     (bw_abort),
    .release_pos  (release_pos),
    .entry_free   (entry_free),
    .write_valid  (write_valid),
    .write_word   (write_word),
    .write_halves (write_halves),
    .write_data   (write_data),
    .end_valid    (end_valid),
    .end_stored   (end_stored),
    .end_beats    (end_beats),
    .end_tail     (end_tail),
    .rollback     (rollback),
    .write_pos    (write_pos),
    .busy         (write_busy),
    .scan_en      (scan_en)
  );

  // allocate a descriptor entry for every frame stored whole
  assign entry_free = ~((alloc_ptr[5] != release_ptr[5]) & (alloc_ptr[4:0] == release_ptr[4:0]));

  // hold a stored frame's length for a cycle before it goes to its entry
  // The write then fans out to the entries from registers, apart from the room check on the
  // frame end's path. No reader looks at the entry before its commit, which comes later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_valid <= 1'b0;
    end else if (clear) begin
      length_valid <= 1'b0;
    end else begin
      length_valid <= end_valid & end_stored;
    end
  end

  always_ff @(posedge clk) begin
    length_entry <= alloc_ptr[4:0];
    length_beats <= end_beats;
    length_tail <= end_tail;
  end

  // clock each entry's length after its frame end and the rest at its commit
  // The length is kept as beats and the bytes of the last beat, since the readers and the
  // release step through beats.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        length_clk;
    logic        commit_clk;
    logic [7:0]  beats;
    logic [2:0]  tail;
    logic [15:0] seq;
    logic [3:0]  path;
    logic        vlan;

    rbx_clock_gate u_length_gate (
      .clk     (clk),
      .enable  (length_valid & (length_entry == 5'(e))),
      .scan_en (scan_en),
      .gclk    (length_clk)
    );

    rbx_clock_gate u_commit_gate (
      .clk     (clk),
      .enable  (bc_valid & commit_stored & (commit_ptr[4:0] == 5'(e))),
      .scan_en (scan_en),
      .gclk    (commit_clk)
    );

    always_ff @(posedge length_clk) begin
      beats <= length_beats;
      tail <= length_tail;
    end

    always_ff @(posedge commit_clk) begin
      seq <= bc_meta.seq;
      path <= bc_meta.path;
      vlan <= bc_meta.vlan;
    end

    // keep a queued mark only for the readers that this buffer has
    for (genvar r = 0; r < 3; r++) begin : g_mask
      if (READER_MASK[r]) begin : g_used
        logic queued;

        always_ff @(posedge commit_clk) begin
          queued <= bc_mask[r];
        end

        assign entry_mask[e][r] = queued;
      end else begin : g_unused
        assign entry_mask[e][r] = 1'b0;
      end
    end

    assign entry_beats[e] = beats;
    assign entry_tail[e] = tail;
    assign entry_seq[e] = seq;
    assign entry_path[e] = path;
    assign entry_vlan[e] = vlan;
  end

  // step a status pointer, whose top bit flips at each wrap
  function automatic logic [SW:0] status_step(input logic [SW:0] pointer);
    if (pointer[SW-1:0] == SW'(STATUS_DEPTH - 1)) begin
      return {~pointer[SW], SW'(0)};
    end
    return pointer + (SW + 1)'(1);
  endfunction

  // queue the stored flag of each ended frame until its commit
  assign status_empty = status_wr == status_rd;
  assign status_full = (status_wr[SW-1:0] == status_rd[SW-1:0]) & (status_wr[SW] != status_rd[SW]);
  assign commit_stored = status_stored[status_rd[SW-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_wr <= '0;
      status_rd <= '0;
    end else if (clear) begin
      status_wr <= '0;
      status_rd <= '0;
    end else begin
      if (end_valid) begin
        status_wr <= status_step(status_wr);
      end
      if (bc_valid) begin
        status_rd <= status_step(status_rd);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      status_stored[status_wr[SW-1:0]] <= end_stored;
    end
  end

  // answer each ended frame: stored, and room per reader by the lag rule
  // The backlog runs from the reader's read position to the end of the committed frames,
  // as they stood one cycle earlier, and takes in frames not queued for the reader.
  for (genvar r = 0; r < 3; r++) begin : g_room
    if (READER_MASK[r]) begin : g_used
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          backlog[r] <= '0;
        end else if (clear) begin
          backlog[r] <= '0;
        end else begin
          backlog[r] <= commit_end - read_pos[r];
        end
      end
    end else begin : g_unused
      assign backlog[r] = '0;
    end

    assign room[r] = (({1'b0, backlog[r]} + {3'd0, end_beats}) <= LAG_BEATS) & ~lagging[r];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bs_valid <= 1'b0;
      bs_stored <= 1'b0;
      bs_room <= '0;
    end else if (clear) begin
      bs_valid <= 1'b0;
      bs_stored <= 1'b0;
      bs_room <= '0;
    end else begin
      bs_valid <= end_valid;
      bs_stored <= end_stored;
      bs_room <= room & READER_MASK & {3{end_stored}};
    end
  end

  // release the oldest frame once every reader has passed it
  // No descriptor may wait for its launch, so that an entry is never reused before it is read.
  assign release_beats = entry_beats[release_ptr[4:0]];
  assign release_ok = (release_ptr != commit_ptr) & (finish_ptr[0] != release_ptr) &
                      (finish_ptr[1] != release_ptr) & (finish_ptr[2] != release_ptr) &
                      (meta_wait == 3'b000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      commit_ptr <= '0;
      commit_end <= '0;
    end else if (clear) begin
      alloc_ptr <= '0;
      commit_ptr <= '0;
      commit_end <= '0;
    end else begin
      if (end_valid & end_stored) begin
        alloc_ptr <= alloc_ptr + 6'd1;
      end
      // stored frames lie end to end, so their lengths add up to the end of the last one
      if (bc_valid & commit_stored) begin
        commit_ptr <= commit_ptr + 6'd1;
        commit_end <= commit_end + {2'd0, entry_beats[commit_ptr[4:0]]};
      end
    end
  end

  // step the release through a clock gate, so that the late release decision does not
  // reach the position's adder
  rbx_clock_gate u_release_gate (
    .clk     (clk),
    .enable  (release_ok | clear),
    .scan_en (scan_en),
    .gclk    (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_ptr <= '0;
      release_pos <= '0;
    end else if (clear) begin
      release_ptr <= '0;
      release_pos <= '0;
    end else begin
      release_ptr <= release_ptr + 6'd1;
      release_pos <= release_pos + {2'd0, release_beats};
    end
  end

  // register the crossbar's credits
  for (genvar r = 0; r < 3; r++) begin : g_return
    if (READER_MASK[r]) begin : g_used
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_credit_in[r] <= 1'b0;
          frame_credit_in[r] <= 1'b0;
        end else if (clear) begin
          word_credit_in[r] <= 1'b0;
          frame_credit_in[r] <= 1'b0;
        end else begin
          word_credit_in[r] <= rd_word_credit[r];
          frame_credit_in[r] <= rd_frame_credit[r];
        end
      end
    end else begin : g_unused
      assign word_credit_in[r] = 1'b0;
      assign frame_credit_in[r] = 1'b0;
    end
  end

  // readers
  for (genvar r = 0; r < 3; r++) begin : g_reader
    if (READER_MASK[r]) begin : g_used
      assign walk_queued[r] = entry_mask[walk_ptr[r][4:0]][r];
      assign walk_beats[r] = entry_beats[walk_ptr[r][4:0]];

      rbx_buffer_reader #(
        .WORD_CREDITS  (WORD_CREDITS),
        .FRAME_CREDITS (FRAME_CREDITS),
        .PIN_BEATS     (10'(PIN_BEATS)),
        .ENTRY_BEATS   (10'(ENTRY_BEATS))
      ) u_reader (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear),
        .commit_ptr   (commit_ptr),
        .walk_ptr     (walk_ptr[r]),
        .walk_queued  (walk_queued[r]),
        .walk_beats   (walk_beats[r]),
        .frame_ptr    (frame_ptr[r]),
        .finish_ptr   (finish_ptr[r]),
        .read_pos     (read_pos[r]),
        .pin_mark     (pin_mark[r]),
        .pin_ptr      (pin_ptr[r]),
        .pin_allow    (pin_allow[r]),
        .skip         (skip[r]),
        .entry_on     (entry_on[r]),
        .write_pos    (write_pos),
        .alloc_ptr    (alloc_ptr),
        .rollback     (rollback),
        .request      (request[r]),
        .request_word (request_word[r]),
        .grant        (grant[r]),
        .frame_first  (frame_first[r]),
        .frame_shared (frame_shared[r]),
        .frame_half   (frame_half[r]),
        .frame_wait   (meta_wait[r]),
        .word_credit  (word_credit_in[r]),
        .frame_credit (frame_credit_in[r]),
        .scan_en      (scan_en)
      );
    end else begin : g_unused
      assign walk_queued[r] = 1'b0;
      assign walk_beats[r] = '0;
      assign walk_ptr[r] = commit_ptr;
      assign frame_ptr[r] = '0;
      assign finish_ptr[r] = commit_ptr;
      assign read_pos[r] = commit_end;
      assign pin_mark[r] = write_pos;
      assign pin_ptr[r] = alloc_ptr;
      assign pin_allow[r] = '0;
      assign skip[r] = 1'b0;
      assign request[r] = 1'b0;
      assign request_word[r] = '0;
      assign frame_first[r] = 1'b0;
      assign frame_shared[r] = 1'b0;
      assign frame_half[r] = 1'b0;
    end
  end

  // refuse frames to a reader from its first skip until it has passed every committed frame
  // Frames refused at their commit keep no delivery mark, so their twins can still be delivered.
  for (genvar r = 0; r < 3; r++) begin : g_lagging
    if (READER_MASK[r]) begin : g_used
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          lagging[r] <= 1'b0;
        end else if (clear) begin
          lagging[r] <= 1'b0;
        end else if (skip[r]) begin
          lagging[r] <= 1'b1;
        end else if (finish_ptr[r] == commit_ptr) begin
          lagging[r] <= 1'b0;
        end
      end
    end else begin : g_unused
      assign lagging[r] = 1'b0;
    end
  end

  // count the cycles that a reader's MAC holds a shown first beat until the reader catches up
  // A reader that waits while its port sends other frames is not slow, so only the MAC's holds
  // count. The descriptor limit acts for a slow reader, and for a reader that itself holds the
  // descriptors that leave few free, so that the writer keeps descriptors for the readers that
  // keep up. The space limit always acts, since a reader past it pins more than half the buffer.
  for (genvar r = 0; r < 3; r++) begin : g_slow
    if (READER_MASK[r]) begin : g_used
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          held_in[r] <= 1'b0;
          hold_count[r] <= '0;
        end else if (clear) begin
          held_in[r] <= 1'b0;
          hold_count[r] <= '0;
        end else begin
          held_in[r] <= rd_held[r];
          if (finish_ptr[r] == commit_ptr) begin
            hold_count[r] <= '0;
          end else if (held_in[r] && !slow[r]) begin
            hold_count[r] <= hold_count[r] + 6'd1;
          end
        end
      end

      assign slow[r] = hold_count[r] == 6'(HOLD_CYCLES);
      assign entry_on[r] = slow[r] | entries_low[r] | lagging[r];
    end else begin : g_unused
      assign held_in[r] = 1'b0;
      assign hold_count[r] = '0;
      assign slow[r] = 1'b0;
      assign entry_on[r] = 1'b0;
    end
  end

  // flag each reader that holds too many descriptors, from its oldest unfinished frame on
  // A release waits for every reader, so the descriptors in use are those that the reader furthest
  // behind holds. Judging each reader by its own count leaves a reader that keeps up inside a slow
  // reader's backlog unbound, since its skips would free no descriptor.
  for (genvar r = 0; r < 3; r++) begin : g_low
    if (READER_MASK[r]) begin : g_used
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entries_low[r] <= 1'b0;
        end else if (clear) begin
          entries_low[r] <= 1'b0;
        end else begin
          entries_low[r] <= (alloc_ptr - pin_ptr[r]) >= LOW_ENTRIES;
        end
      end
    end else begin : g_unused
      assign entries_low[r] = 1'b0;
    end
  end

  // tell each reader's egress when the reader pins too much, and of every frame skipped unread
  // The egress then drops or closes the frames that the reader has read ahead.
  for (genvar r = 0; r < 3; r++) begin : g_pin
    if (READER_MASK[r]) begin : g_used
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          rd_over[r] <= 1'b0;
          rd_skip[r] <= 1'b0;
        end else if (clear) begin
          rd_over[r] <= 1'b0;
          rd_skip[r] <= 1'b0;
        end else begin
          rd_over[r] <= ((write_pos - pin_mark[r]) > 10'(PIN_BEATS))
                        | (entry_on[r] & ((alloc_ptr - pin_ptr[r]) > pin_allow[r]));
          rd_skip[r] <= skip[r];
        end
      end
    end else begin : g_unused
      assign rd_over[r] = 1'b0;
      assign rd_skip[r] = 1'b0;
    end
  end

  // count waiting pass-through frames until the crossbar has finished them or the reader skipped them
  if (RING) begin : g_waiting
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting_done <= 1'b0;
        waiting <= '0;
      end else if (clear) begin
        waiting_done <= 1'b0;
        waiting <= '0;
      end else begin
        waiting_done <= rd_frame_done[2];
        waiting <= waiting + {5'd0, bc_valid & commit_stored & bc_mask[2]} - {5'd0, waiting_done}
                 - {5'd0, rd_skip[2]};
      end
    end
  end else begin : g_no_waiting
    assign waiting_done = 1'b0;
    assign waiting = '0;
  end

  // grant port B, then port A when it does not write, in turn among the readers
  always_comb begin
    logic [2:0] sum;
    logic [1:0] index;
    grant_b = 1'b0;
    grant_a = 1'b0;
    reader_b = 2'd0;
    reader_a = 2'd0;
    last_reader = turn;
    for (int k = 0; k < 3; k++) begin
      sum = {1'b0, turn} + 3'(k);
      index = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
      if (request[index]) begin
        if (!grant_b) begin
          grant_b = 1'b1;
          reader_b = index;
          last_reader = index;
        end else if (!grant_a && !write_valid) begin
          grant_a = 1'b1;
          reader_a = index;
          last_reader = index;
        end
      end
    end
  end

  // keep port B off the SRAMs that port A writes at the same address
  // The macro has no read-write conflict handling. A read meets a write of the same word
  // in two cases, and the reader needs neither half being written. The upper half of a
  // frame's last word can be written for the next frame after a gap, while the reader needs
  // the lower half alone, and the next frame reads the word again. In a full buffer the
  // lower half of a frame's first word can be written as the last free beat, while the
  // reader starts that frame in the upper half.
  assign collide = write_valid & (write_word == request_word[reader_b]);

  for (genvar r = 0; r < 3; r++) begin : g_grant
    assign grant[r] = (grant_b & (reader_b == 2'(r))) | (grant_a & (reader_a == 2'(r)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (clear) begin
      turn <= 2'd0;
    end else if (grant_b) begin
      turn <= (last_reader == 2'd2) ? 2'd0 : last_reader + 2'd1;
    end
  end

  // drive the SRAM pins from registers: port A writes or reads, port B reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men_q <= '0;
      a_wen_q <= 1'b0;
      a_ren_q <= 1'b0;
      b_men_q <= '0;
      tag_a_valid <= '0;
      tag_b_valid <= '0;
    end else if (clear) begin
      a_men_q <= '0;
      a_wen_q <= 1'b0;
      a_ren_q <= 1'b0;
      b_men_q <= '0;
      tag_a_valid <= '0;
      tag_b_valid <= '0;
    end else begin
      a_men_q <= write_valid ? {{2{write_halves[1]}}, {2{write_halves[0]}}} : {4{grant_a}};
      a_wen_q <= write_valid;
      a_ren_q <= ~write_valid & grant_a;
      b_men_q <= {4{grant_b}} & ~({4{collide}} & {{2{write_halves[1]}}, {2{write_halves[0]}}});
      tag_a_valid <= {tag_a_valid[1:0], grant_a};
      tag_b_valid <= {tag_b_valid[1:0], grant_b};
    end
  end

  always_ff @(posedge clk) begin
    a_addr_q <= write_valid ? write_word : request_word[reader_a];
    b_addr_q <= request_word[reader_b];
    tag_a_reader <= {tag_a_reader[1:0], reader_a};
    tag_b_reader <= {tag_b_reader[1:0], reader_b};
  end

  // four SRAMs side by side make one 128-bit word
  for (genvar k = 0; k < 4; k++) begin : g_sram
    rbx_sram_2p u_sram (
      .clk         (clk),
      .func_en     (func_en),
      .scan_mode   (scan_mode),
      .a_men       (a_men_q[k]),
      .a_wen       (a_wen_q),
      .a_ren       (a_ren_q),
      .a_addr      (a_addr_q),
      .a_din       (write_data[32*k +: 32]),
      .a_bm        (32'hFFFFFFFF),
      .a_q         (q_a[32*k +: 32]),
      .b_men       (b_men_q[k]),
      .b_wen       (1'b0),
      .b_ren       (1'b1),
      .b_addr      (b_addr_q),
      .b_din       (32'd0),
      .b_bm        (32'd0),
      .b_q         (q_b[32*k +: 32]),
      .bist_en     (bist_en),
      .a_bist_men  (bist_a_men),
      .a_bist_wen  (bist_a_wen),
      .a_bist_ren  (bist_a_ren),
      .a_bist_addr (bist_a_addr),
      .a_bist_din  (bist_a_din),
      .a_bist_bm   (bist_a_bm),
      .b_bist_men  (bist_b_men),
      .b_bist_wen  (bist_b_wen),
      .b_bist_ren  (bist_b_ren),
      .b_bist_addr (bist_b_addr),
      .b_bist_din  (bist_b_din),
      .b_bist_bm   (bist_b_bm)
    );
  end

  rbx_bist_collar #(
    .SRAMS    (4),
    .WIDTH    (32),
    .TWO_PORT (1'b1)
  ) u_collar (
    .clk     (clk),
    .rst_n   (rst_n),
    .step    (bist_step),
    .fail    (bist_fail),
    .bist_en (bist_en),
    .a_men   (bist_a_men),
    .a_wen   (bist_a_wen),
    .a_ren   (bist_a_ren),
    .a_addr  (bist_a_addr),
    .a_din   (bist_a_din),
    .a_bm    (bist_a_bm),
    .b_men   (bist_b_men),
    .b_wen   (bist_b_wen),
    .b_ren   (bist_b_ren),
    .b_addr  (bist_b_addr),
    .b_din   (bist_b_din),
    .b_bm    (bist_b_bm),
    .a_q     (q_a),
    .b_q     (q_b)
  );

  // note each reader's frame start, then launch one descriptor a cycle, in turn
  // A reader starts no further frame until its descriptor is launched.
  for (genvar r = 0; r < 3; r++) begin : g_meta
    if (READER_MASK[r]) begin : g_used
      logic       start_clk;
      logic [4:0] entry;
      logic       shared;
      logic       half;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          meta_wait[r] <= 1'b0;
        end else if (clear) begin
          meta_wait[r] <= 1'b0;
        end else if (grant[r] & frame_first[r]) begin
          meta_wait[r] <= 1'b1;
        end else if (meta_any && meta_pick == 2'(r)) begin
          meta_wait[r] <= 1'b0;
        end
      end

      rbx_clock_gate u_start_gate (
        .clk     (clk),
        .enable  (grant[r] & frame_first[r]),
        .scan_en (scan_en),
        .gclk    (start_clk)
      );

      always_ff @(posedge start_clk) begin
        entry <= frame_ptr[r][4:0];
        shared <= frame_shared[r];
        half <= frame_half[r];
      end

      assign meta_entry[r] = entry;
      assign meta_shared[r] = shared;
      assign meta_half[r] = half;
    end else begin : g_unused
      assign meta_wait[r] = 1'b0;
      assign meta_entry[r] = '0;
      assign meta_shared[r] = 1'b0;
      assign meta_half[r] = 1'b0;
    end
  end

  always_comb begin
    logic [2:0] sum;
    logic [1:0] index;
    meta_any = 1'b0;
    meta_pick = 2'd0;
    for (int k = 0; k < 3; k++) begin
      sum = {1'b0, meta_turn} + 3'(k);
      index = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
      if (meta_wait[index] && !meta_any) begin
        meta_any = 1'b1;
        meta_pick = index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_turn <= 2'd0;
      pick_valid <= 1'b0;
      launch_valid <= 1'b0;
    end else if (clear) begin
      meta_turn <= 2'd0;
      pick_valid <= 1'b0;
      launch_valid <= 1'b0;
    end else begin
      if (meta_any) begin
        meta_turn <= (meta_pick == 2'd2) ? 2'd0 : meta_pick + 2'd1;
      end
      pick_valid <= meta_any;
      launch_valid <= pick_valid;
    end
  end

  // read the descriptor, then make the byte count from the stored length
  // The crossbar makes the LSDU size from the byte count, so the bus carries none.
  assign pick_bytes = {pick_beats - {7'd0, pick_tail != 3'd0}, pick_tail};

  always_ff @(posedge clk) begin
    logic [4:0] entry;
    entry = meta_entry[meta_pick];
    pick_reader <= meta_pick;
    pick_beats <= entry_beats[entry];
    pick_tail <= entry_tail[entry];
    pick_seq <= entry_seq[entry];
    pick_path <= entry_path[entry];
    pick_vlan <= entry_vlan[entry];
    pick_shared <= meta_shared[meta_pick];
    pick_half <= meta_half[meta_pick];
    launch_reader <= pick_reader;
    launch_bytes <= pick_bytes;
    launch_seq <= pick_seq;
    launch_path <= pick_path;
    launch_vlan <= pick_vlan;
    launch_shared <= pick_shared;
    launch_half <= pick_half;
  end

  // drive each reader's buses from the shared registers
  // The words come straight from the wrappers' capture registers, whose read tag
  // reaches its third stage in the cycle the wrapper shows the word.
  for (genvar r = 0; r < 3; r++) begin : g_launch
    logic from_a;
    logic from_b;

    assign from_a = tag_a_valid[2] & (tag_a_reader[2] == 2'(r));
    assign from_b = tag_b_valid[2] & (tag_b_reader[2] == 2'(r));
    assign rd_word_valid[r] = READER_MASK[r] & (from_a | from_b);
    assign rd_word[r] = from_a ? q_a : q_b;
    assign rd_frame_valid[r] = READER_MASK[r] & launch_valid & (launch_reader == 2'(r));
    assign rd_frame_meta[r].bytes = launch_bytes;
    assign rd_frame_meta[r].seq = launch_seq;
    assign rd_frame_meta[r].path = launch_path;
    assign rd_frame_meta[r].lsdu = 12'd0;
    assign rd_frame_meta[r].vlan = launch_vlan;
    assign rd_frame_shared[r] = launch_shared;
    assign rd_frame_half[r] = launch_half;
  end

  // check only once the reset has acted
  // The reset sets the flag. Before it a four-state simulator shows the reset, the flag and every
  // state as unknown, so the guards compare with 1 and 0 exactly.
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end else begin
      checks_on <= checks_on;
    end
  end

  // check that a read never meets a write of the lower half it needs
  // A reader needs the lower half of every word but the first word of a frame that starts in
  // the upper half and does not share that word with the previous frame.
  read_collision: assert property (@(posedge clk)
                                   disable iff (rst_n !== 1'b1 || checks_on !== 1'b1 || clear !== 1'b0)
                                   !(grant_b && collide && write_halves[0]
                                     && !(frame_first[reader_b] && frame_half[reader_b] && !frame_shared[reader_b])));

  // check the status queue against the ingress commits
  assert property (@(posedge clk)
                   disable iff (rst_n !== 1'b1 || checks_on !== 1'b1 || clear !== 1'b0)
                   !(bc_valid && status_empty));
  status_overflow: assert property (@(posedge clk)
                                    disable iff (rst_n !== 1'b1 || checks_on !== 1'b1 || clear !== 1'b0)
                                    !(end_valid && !bc_valid && status_full));

  // check the reader numbers that index the readers' signals
  // The two round-robin loops index request and meta_wait by turn or meta_turn plus 0 to 2, taken
  // modulo 3, so each loop index names a reader whenever its turn does. The arrays are read in
  // clear cycles too, so these checks run then as well.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) turn < 2'd3);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) meta_turn < 2'd3);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) reader_a < 2'd3);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) reader_b < 2'd3);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) meta_pick < 2'd3);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1)
                   32'(status_wr[SW-1:0]) < STATUS_DEPTH);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1)
                   32'(status_rd[SW-1:0]) < STATUS_DEPTH);

  // report waiting pass-through frames, and idle once no frame is written or awaits its commit
  // Frames still queued for the readers don't count, since the transmit ports are closed when
  // MBIST waits for idle and the clear at its end drops them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_busy <= 1'b0;
      idle <= 1'b1;
    end else if (clear) begin
      pt_busy <= 1'b0;
      idle <= 1'b1;
    end else begin
      pt_busy <= RING & (waiting != 6'd0);
      idle <= status_empty & ~write_busy;
    end
  end

endmodule
