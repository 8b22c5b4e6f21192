// Buffer and read crossbar unit testbench

`timescale 1ns/1ps

module rbx_buffer_tb #(
  // crossbar FIFO sizes, which the build of each smaller size sets one below the design's
  parameter int RING_WORDS = 6,
  parameter int RING_START_WORDS = 3,
  parameter int LAN_WORDS = 5,
  parameter int LAN_START_WORDS = 2,
  // the buffers' lag limits, pin plus frame and stored frames at 8 beats plus frame, which builds
  // move to show what they prevent
  parameter int PIN_BEATS = 480,
  parameter int ENTRY_BEATS = 232,
  // builds that turn the stored-frame limit on for every reader, or never for low descriptors
  parameter bit LIMITS_ALWAYS = 1'b0,
  parameter bit NO_ENTRIES_LOW = 1'b0
);
  import rbx_pkg::*;

  // design sizes the checks depend on
  localparam int CAPACITY_BEATS = 512;
  localparam int ENTRIES = 32;
  localparam int LAG_BEATS = 240;
  // commit to first beat in an idle buffer is 15 cycles
  localparam int LATE_CYCLES = 30;
  // frames an ingress can hold between their status and their commit: its slots and commit entries
  localparam int RING_AWAITING = 16;
  localparam int LAN_AWAITING = 18;

  // the cycles of held first beats that make a reader slow
  localparam int SLOW_CYCLES = 32;

  localparam int STOP = 0;
  localparam int TAKE = 1;
  localparam int DROP = 2;
  // takes nothing, and drops the frames of a reader over a lag limit, as an egress
  // does while it sends another source's frame
  localparam int BUSY = 3;
  // shows one source's first beat and keeps it while the MAC holds it, reports it
  // held to every source, and drops the frames of a reader over a lag limit
  localparam int HOLD = 4;

  typedef struct {
    int       port;
    int       id;
    int       beats;
    int       last_bytes;
    bit       abort;
    int       gap;
    bit [2:0] mask;
    bit       use_room;
    int       delay;
  } tx_t;

  typedef struct {
    tx_t      frame;
    bit       stored;
    bit [2:0] mask;
    longint   due;
  } commit_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;
  longint cycle = 0;

  always #3.2 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // write side
  logic        bw_valid [4];
  logic [63:0] bw_data [4];
  logic [7:0]  bw_keep [4];
  logic        bw_first [4];
  logic        bw_last [4];
  logic        bw_abort [4];
  logic        bs_valid [4];
  logic        bs_stored [4];
  logic [2:0]  bs_room [4];
  logic        bc_valid [4];
  logic [2:0]  bc_mask [4];
  frame_meta_t bc_meta [4];
  logic        pt_busy [4];
  logic        idle [4];
  logic [3:0]  bist_fail [4];

  // buffer to crossbar
  logic [2:0]         rd_word_valid [4];
  logic [2:0][127:0]  rd_word [4];
  logic [2:0]         rd_frame_valid [4];
  frame_meta_t [2:0]  rd_frame_meta [4];
  logic [2:0]         rd_frame_shared [4];
  logic [2:0]         rd_frame_half [4];
  logic [2:0]         rd_word_credit [4];
  logic [2:0]         rd_frame_credit [4];
  logic [2:0]         rd_frame_done [4];
  logic [2:0]         rd_over [4];
  logic [2:0]         rd_skip [4];
  logic [2:0]         rd_held [4];

  // crossbar to egress, [egress][source]
  logic        s_valid [4][3];
  logic [63:0] s_data [4][3];
  logic [7:0]  s_keep [4][3];
  logic        s_first [4][3];
  logic        s_last [4][3];
  frame_meta_t s_meta [4][3];
  logic        s_ready [4][3];
  logic        s_drop [4][3];
  logic        s_over [4][3];
  logic        s_skip [4][3];
  logic        s_held [4][3];

  // bench state shared by the processes
  // Queues are plain rings: Verilator mishandles arrays of queues.
  localparam int SLOTS = 4096;
  tx_t      tx_queue [4][SLOTS];
  int       tx_head [4];
  int       tx_tail [4];
  tx_t      sent [4][SLOTS];
  int       sent_head [4];
  int       sent_tail [4];
  commit_t  commits [4][SLOTS];
  int       commit_head [4];
  int       commit_tail [4];
  tx_t      expected [12][SLOTS];
  int       expected_head [12];
  int       expected_tail [12];
  bit       stored_of [int];
  bit [2:0] room_of [int];
  longint   commit_cycle_of [int];
  longint   start_cycle_of [int];
  int       status_count [4];
  int       consumer_mode [4];
  bit       consumer_busy [4];
  bit       consumer_pause [4];
  int       pause_percent = 0;
  int       frames_taken [4];
  int       frames_dropped [4];
  int       frames_skipped [12];
  bit       skipped_id [int];
  int       beats_taken [4];
  bit       window_open;
  int       window_idle [4];
  int       window_beats [4];
  int       late_idle [4];
  int       errors = 0;
  int       next_id = 1;
  int       inject_id = -1;
  bit       pt_busy_seen;
  int       backlog_max;
  int       awaiting [4];
  int       awaiting_most [4];
  int       legal_collisions;
  // report LAN A's reader of ring A held every cycle, a planted fault that makes it slow
  bit       plant_held;
  // first-beat holds: every frame of an egress, or one frame at one egress by 4 * id + egress
  int       hold_cycles [4];
  int       hold_every [4];
  int       hold_of [int];
  longint   taken_at [int];
  int       statuses_at_take [int];
  int       status_index_of [int];

  // source of each egress channel: buffer and reader
  function automatic int source_buffer(int egress, int source);
    case (egress)
      0: return (source == 0) ? RING_B : (source == 1) ? LAN_A : LAN_B;
      1: return (source == 0) ? RING_A : (source == 1) ? LAN_A : LAN_B;
      default: return (source == 0) ? RING_A : RING_B;
    endcase
  endfunction

  function automatic int source_reader(int egress, int source);
    case (egress)
      0: return (source == 0) ? 2 : 0;
      1: return (source == 0) ? 2 : 1;
      2: return 0;
      default: return 1;
    endcase
  endfunction

  function automatic string port_name(int port);
    case (port)
      RING_A: return "ring A";
      RING_B: return "ring B";
      LAN_A: return "LAN A";
      default: return "LAN B";
    endcase
  endfunction

  function automatic int source_count(int egress);
    return (egress < 2) ? 3 : 2;
  endfunction

  // frame content
  function automatic logic [63:0] beat_data(int port, int id, int beat);
    logic [31:0] mix;
    mix = (32'(id) * 32'h9E3779B1) ^ (32'(beat) * 32'h85EBCA6B) ^ (32'(port) * 32'hC2B2AE35);
    return {4'(port), 20'(id), 8'(beat), mix};
  endfunction

  function automatic logic [7:0] last_keep(int last_bytes);
    return 8'hFF >> (8 - last_bytes);
  endfunction

  function automatic frame_meta_t meta_of(tx_t frame);
    frame_meta_t meta;
    meta.bytes = 11'((frame.beats - 1) * 8 + frame.last_bytes);
    meta.seq = 16'(frame.id);
    meta.path = 4'(frame.id >> 16);
    meta.vlan = frame.id[0];
    meta.lsdu = 12'(meta.bytes) - 12'd18 - (meta.vlan ? 12'd4 : 12'd0);
    return meta;
  endfunction

  task automatic fail(string text);
    if (errors < 20) begin
      $display("  error at cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // read crossbar
  rbx_read_xbar #(
    .RING_WORDS       (RING_WORDS),
    .RING_START_WORDS (RING_START_WORDS),
    .LAN_WORDS        (LAN_WORDS),
    .LAN_START_WORDS  (LAN_START_WORDS)
  ) dut_xbar (
    .clk (clk),
    .rst_n (rst_n),
    .clear (clear),
    .ring_a_rd_word_valid (rd_word_valid[0]),
    .ring_a_rd_word (rd_word[0]),
    .ring_a_rd_frame_valid (rd_frame_valid[0]),
    .ring_a_rd_frame_meta (rd_frame_meta[0]),
    .ring_a_rd_frame_shared (rd_frame_shared[0]),
    .ring_a_rd_frame_half (rd_frame_half[0]),
    .ring_a_rd_word_credit (rd_word_credit[0]),
    .ring_a_rd_frame_credit (rd_frame_credit[0]),
    .ring_a_rd_frame_done (rd_frame_done[0]),
    .ring_a_rd_over (rd_over[0]),
    .ring_a_rd_skip (rd_skip[0]),
    .ring_b_rd_word_valid (rd_word_valid[1]),
    .ring_b_rd_word (rd_word[1]),
    .ring_b_rd_frame_valid (rd_frame_valid[1]),
    .ring_b_rd_frame_meta (rd_frame_meta[1]),
    .ring_b_rd_frame_shared (rd_frame_shared[1]),
    .ring_b_rd_frame_half (rd_frame_half[1]),
    .ring_b_rd_word_credit (rd_word_credit[1]),
    .ring_b_rd_frame_credit (rd_frame_credit[1]),
    .ring_b_rd_frame_done (rd_frame_done[1]),
    .ring_b_rd_over (rd_over[1]),
    .ring_b_rd_skip (rd_skip[1]),
    .lan_a_rd_word_valid (rd_word_valid[2]),
    .lan_a_rd_word (rd_word[2]),
    .lan_a_rd_frame_valid (rd_frame_valid[2]),
    .lan_a_rd_frame_meta (rd_frame_meta[2]),
    .lan_a_rd_frame_shared (rd_frame_shared[2]),
    .lan_a_rd_frame_half (rd_frame_half[2]),
    .lan_a_rd_word_credit (rd_word_credit[2]),
    .lan_a_rd_frame_credit (rd_frame_credit[2]),
    .lan_a_rd_frame_done (rd_frame_done[2]),
    .lan_a_rd_over (rd_over[2]),
    .lan_a_rd_skip (rd_skip[2]),
    .lan_b_rd_word_valid (rd_word_valid[3]),
    .lan_b_rd_word (rd_word[3]),
    .lan_b_rd_frame_valid (rd_frame_valid[3]),
    .lan_b_rd_frame_meta (rd_frame_meta[3]),
    .lan_b_rd_frame_shared (rd_frame_shared[3]),
    .lan_b_rd_frame_half (rd_frame_half[3]),
    .lan_b_rd_word_credit (rd_word_credit[3]),
    .lan_b_rd_frame_credit (rd_frame_credit[3]),
    .lan_b_rd_frame_done (rd_frame_done[3]),
    .lan_b_rd_over (rd_over[3]),
    .lan_b_rd_skip (rd_skip[3]),
    .ring_a_from_ring_b_s_valid (s_valid[0][0]),
    .ring_a_from_ring_b_s_data (s_data[0][0]),
    .ring_a_from_ring_b_s_keep (s_keep[0][0]),
    .ring_a_from_ring_b_s_first (s_first[0][0]),
    .ring_a_from_ring_b_s_last (s_last[0][0]),
    .ring_a_from_ring_b_s_meta (s_meta[0][0]),
    .ring_a_from_ring_b_s_ready (s_ready[0][0]),
    .ring_a_from_ring_b_s_drop (s_drop[0][0]),
    .ring_a_from_ring_b_s_over (s_over[0][0]),
    .ring_a_from_ring_b_s_skip (s_skip[0][0]),
    .ring_a_from_lan_a_s_valid (s_valid[0][1]),
    .ring_a_from_lan_a_s_data (s_data[0][1]),
    .ring_a_from_lan_a_s_keep (s_keep[0][1]),
    .ring_a_from_lan_a_s_first (s_first[0][1]),
    .ring_a_from_lan_a_s_last (s_last[0][1]),
    .ring_a_from_lan_a_s_meta (s_meta[0][1]),
    .ring_a_from_lan_a_s_ready (s_ready[0][1]),
    .ring_a_from_lan_a_s_drop (s_drop[0][1]),
    .ring_a_from_lan_a_s_over (s_over[0][1]),
    .ring_a_from_lan_a_s_skip (s_skip[0][1]),
    .ring_a_from_lan_b_s_valid (s_valid[0][2]),
    .ring_a_from_lan_b_s_data (s_data[0][2]),
    .ring_a_from_lan_b_s_keep (s_keep[0][2]),
    .ring_a_from_lan_b_s_first (s_first[0][2]),
    .ring_a_from_lan_b_s_last (s_last[0][2]),
    .ring_a_from_lan_b_s_meta (s_meta[0][2]),
    .ring_a_from_lan_b_s_ready (s_ready[0][2]),
    .ring_a_from_lan_b_s_drop (s_drop[0][2]),
    .ring_a_from_lan_b_s_over (s_over[0][2]),
    .ring_a_from_lan_b_s_skip (s_skip[0][2]),
    .ring_b_from_ring_a_s_valid (s_valid[1][0]),
    .ring_b_from_ring_a_s_data (s_data[1][0]),
    .ring_b_from_ring_a_s_keep (s_keep[1][0]),
    .ring_b_from_ring_a_s_first (s_first[1][0]),
    .ring_b_from_ring_a_s_last (s_last[1][0]),
    .ring_b_from_ring_a_s_meta (s_meta[1][0]),
    .ring_b_from_ring_a_s_ready (s_ready[1][0]),
    .ring_b_from_ring_a_s_drop (s_drop[1][0]),
    .ring_b_from_ring_a_s_over (s_over[1][0]),
    .ring_b_from_ring_a_s_skip (s_skip[1][0]),
    .ring_b_from_lan_a_s_valid (s_valid[1][1]),
    .ring_b_from_lan_a_s_data (s_data[1][1]),
    .ring_b_from_lan_a_s_keep (s_keep[1][1]),
    .ring_b_from_lan_a_s_first (s_first[1][1]),
    .ring_b_from_lan_a_s_last (s_last[1][1]),
    .ring_b_from_lan_a_s_meta (s_meta[1][1]),
    .ring_b_from_lan_a_s_ready (s_ready[1][1]),
    .ring_b_from_lan_a_s_drop (s_drop[1][1]),
    .ring_b_from_lan_a_s_over (s_over[1][1]),
    .ring_b_from_lan_a_s_skip (s_skip[1][1]),
    .ring_b_from_lan_b_s_valid (s_valid[1][2]),
    .ring_b_from_lan_b_s_data (s_data[1][2]),
    .ring_b_from_lan_b_s_keep (s_keep[1][2]),
    .ring_b_from_lan_b_s_first (s_first[1][2]),
    .ring_b_from_lan_b_s_last (s_last[1][2]),
    .ring_b_from_lan_b_s_meta (s_meta[1][2]),
    .ring_b_from_lan_b_s_ready (s_ready[1][2]),
    .ring_b_from_lan_b_s_drop (s_drop[1][2]),
    .ring_b_from_lan_b_s_over (s_over[1][2]),
    .ring_b_from_lan_b_s_skip (s_skip[1][2]),
    .lan_a_from_ring_a_s_valid (s_valid[2][0]),
    .lan_a_from_ring_a_s_data (s_data[2][0]),
    .lan_a_from_ring_a_s_keep (s_keep[2][0]),
    .lan_a_from_ring_a_s_first (s_first[2][0]),
    .lan_a_from_ring_a_s_last (s_last[2][0]),
    .lan_a_from_ring_a_s_meta (s_meta[2][0]),
    .lan_a_from_ring_a_s_ready (s_ready[2][0]),
    .lan_a_from_ring_a_s_drop (s_drop[2][0]),
    .lan_a_from_ring_a_s_over (s_over[2][0]),
    .lan_a_from_ring_a_s_skip (s_skip[2][0]),
    .lan_a_from_ring_b_s_valid (s_valid[2][1]),
    .lan_a_from_ring_b_s_data (s_data[2][1]),
    .lan_a_from_ring_b_s_keep (s_keep[2][1]),
    .lan_a_from_ring_b_s_first (s_first[2][1]),
    .lan_a_from_ring_b_s_last (s_last[2][1]),
    .lan_a_from_ring_b_s_meta (s_meta[2][1]),
    .lan_a_from_ring_b_s_ready (s_ready[2][1]),
    .lan_a_from_ring_b_s_drop (s_drop[2][1]),
    .lan_a_from_ring_b_s_over (s_over[2][1]),
    .lan_a_from_ring_b_s_skip (s_skip[2][1]),
    .lan_b_from_ring_a_s_valid (s_valid[3][0]),
    .lan_b_from_ring_a_s_data (s_data[3][0]),
    .lan_b_from_ring_a_s_keep (s_keep[3][0]),
    .lan_b_from_ring_a_s_first (s_first[3][0]),
    .lan_b_from_ring_a_s_last (s_last[3][0]),
    .lan_b_from_ring_a_s_meta (s_meta[3][0]),
    .lan_b_from_ring_a_s_ready (s_ready[3][0]),
    .lan_b_from_ring_a_s_drop (s_drop[3][0]),
    .lan_b_from_ring_a_s_over (s_over[3][0]),
    .lan_b_from_ring_a_s_skip (s_skip[3][0]),
    .lan_b_from_ring_b_s_valid (s_valid[3][1]),
    .lan_b_from_ring_b_s_data (s_data[3][1]),
    .lan_b_from_ring_b_s_keep (s_keep[3][1]),
    .lan_b_from_ring_b_s_first (s_first[3][1]),
    .lan_b_from_ring_b_s_last (s_last[3][1]),
    .lan_b_from_ring_b_s_meta (s_meta[3][1]),
    .lan_b_from_ring_b_s_ready (s_ready[3][1]),
    .lan_b_from_ring_b_s_drop (s_drop[3][1]),
    .lan_b_from_ring_b_s_over (s_over[3][1]),
    .lan_b_from_ring_b_s_skip (s_skip[3][1]),
    .scan_en (1'b0)
  );

  // four buffers
  for (genvar p = 0; p < 4; p++) begin : g_buffer
    rbx_buffer #(
      .PORT       (p),
      .RING_WORDS (RING_WORDS),
      .LAN_WORDS  (LAN_WORDS),
      .PIN_BEATS   (PIN_BEATS),
      .ENTRY_BEATS (ENTRY_BEATS)
    ) dut_buffer (
      .clk             (clk),
      .rst_n           (rst_n),
      .clear           (clear),
      .bw_valid        (bw_valid[p]),
      .bw_data         (bw_data[p]),
      .bw_keep         (bw_keep[p]),
      .bw_first        (bw_first[p]),
      .bw_last         (bw_last[p]),
      .bw_abort        (bw_abort[p]),
      .bs_valid        (bs_valid[p]),
      .bs_stored       (bs_stored[p]),
      .bs_room         (bs_room[p]),
      .bc_valid        (bc_valid[p]),
      .bc_mask         (bc_mask[p]),
      .bc_meta         (bc_meta[p]),
      .pt_busy         (pt_busy[p]),
      .rd_word_valid   (rd_word_valid[p]),
      .rd_word         (rd_word[p]),
      .rd_frame_valid  (rd_frame_valid[p]),
      .rd_frame_meta   (rd_frame_meta[p]),
      .rd_frame_shared (rd_frame_shared[p]),
      .rd_frame_half   (rd_frame_half[p]),
      .rd_word_credit  (rd_word_credit[p]),
      .rd_frame_credit (rd_frame_credit[p]),
      .rd_frame_done   (rd_frame_done[p]),
      .rd_over         (rd_over[p]),
      .rd_skip         (rd_skip[p]),
      .rd_held         (rd_held[p]),
      .scan_en         (1'b0),
      .func_en         (1'b1),
      .scan_mode       (1'b0),
      .bist_step       ('0),
      .bist_fail       (bist_fail[p]),
      .idle            (idle[p])
    );

    // drop the slow rule, or the low-descriptor rule, in the builds that must fail without it
    if (LIMITS_ALWAYS) begin : g_limits_always
      initial force dut_buffer.entry_on = 3'b111;
    end
    if (NO_ENTRIES_LOW) begin : g_no_entries_low
      initial force dut_buffer.entries_low = '0;
    end
  end

  // return each egress source's held first beats to its reader, as the block does
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rd_held[p] = 3'b000;
    end
    for (int e = 0; e < 4; e++) begin
      for (int i = 0; i < source_count(e); i++) begin
        rd_held[source_buffer(e, i)][source_reader(e, i)] = s_held[e][i];
      end
    end
    if (plant_held) begin
      rd_held[RING_A][0] = 1'b1;
    end
  end

  // note each frame that a reader skips unread, by its descriptor's sequence number and the reader
  for (genvar p = 0; p < 4; p++) begin : g_skips
    for (genvar r = 0; r < ((p < 2) ? 3 : 2); r++) begin : g_reader
      always @(posedge clk) begin
        logic [5:0] ptr;
        if (rst_n && !clear && g_buffer[p].dut_buffer.g_reader[r].g_used.u_reader.skip) begin
          ptr = g_buffer[p].dut_buffer.g_reader[r].g_used.u_reader.skip_cur ?
                g_buffer[p].dut_buffer.g_reader[r].g_used.u_reader.cur_ptr :
                g_buffer[p].dut_buffer.g_reader[r].g_used.u_reader.ready_ptr;
          skipped_id[12 * int'(g_buffer[p].dut_buffer.entry_seq[ptr[4:0]]) + 3 * p + r] = 1'b1;
        end
      end
    end
  end

  // note when a reader turns slow, the largest count of held cycles, when a reader holds too
  // many descriptors, and the most descriptors in use and held by each reader
  bit slow_seen [4][3];
  bit entries_low_seen [4][3];
  int hold_count_most [4][3];
  int entries_used_most [4];
  int entries_held_most [4][3];
  int entries_used_now [4];
  logic [2:0] low_flags [4];

  for (genvar p = 0; p < 4; p++) begin : g_watch
    // A design with one low-descriptor flag for all readers fills only bit 0 here, so the checks
    // that read these flags hold for a flag per reader alone.
    assign low_flags[p] = g_buffer[p].dut_buffer.entries_low;

    always @(posedge clk) begin
      int used;
      int held;
      if (rst_n && !clear) begin
        used = int'(6'(g_buffer[p].dut_buffer.alloc_ptr - g_buffer[p].dut_buffer.release_ptr));
        entries_used_now[p] = used;
        entries_used_most[p] = (used > entries_used_most[p]) ? used : entries_used_most[p];
        for (int r = 0; r < ((p < 2) ? 3 : 2); r++) begin
          if (low_flags[p][r]) begin
            entries_low_seen[p][r] = 1'b1;
          end
          if (g_buffer[p].dut_buffer.slow[r]) begin
            slow_seen[p][r] = 1'b1;
          end
          if (int'(g_buffer[p].dut_buffer.hold_count[r]) > hold_count_most[p][r]) begin
            hold_count_most[p][r] = int'(g_buffer[p].dut_buffer.hold_count[r]);
          end
          held = int'(6'(g_buffer[p].dut_buffer.alloc_ptr - g_buffer[p].dut_buffer.pin_ptr[r]));
          entries_held_most[p][r] = (held > entries_held_most[p][r]) ? held : entries_held_most[p][r];
        end
      end
    end
  end

  // note the descriptors that LAN A's reader of ring A holds, and whether it holds too many, when
  // it first skips a frame or has its read-ahead frames dropped
  bit first_limit_seen;
  bit first_limit_low;
  int first_limit_entries;

  always @(posedge clk) begin
    if (rst_n && !clear && !first_limit_seen &&
        (g_buffer[RING_A].dut_buffer.skip[0] || g_buffer[RING_A].dut_buffer.rd_over[0])) begin
      first_limit_seen = 1'b1;
      first_limit_low = low_flags[RING_A][0];
      first_limit_entries = int'(6'(g_buffer[RING_A].dut_buffer.alloc_ptr - g_buffer[RING_A].dut_buffer.pin_ptr[0]));
    end
  end

  // ingress model: offer queued frames, then commit each on its status
  for (genvar p = 0; p < 4; p++) begin : g_ingress
    tx_t    current;
    bit     active = 1'b0;
    int     beat = 0;
    int     gap_left = 0;

    initial begin
      bw_valid[p] = 1'b0;
      bw_first[p] = 1'b0;
      bw_last[p] = 1'b0;
      bw_abort[p] = 1'b0;
      bw_keep[p] = '0;
      bw_data[p] = '0;
      bc_valid[p] = 1'b0;
      bc_mask[p] = '0;
      bc_meta[p] = '0;
    end

    always @(posedge clk) begin
      if (!rst_n || clear) begin
        bw_valid[p] <= 1'b0;
        active = 1'b0;
        gap_left = 0;
      end else begin
        if (!active && gap_left == 0 && tx_tail[p] != tx_head[p]) begin
          current = tx_queue[p][tx_head[p] % SLOTS];
          tx_head[p]++;
          active = 1'b1;
          beat = 0;
        end
        if (gap_left > 0) begin
          bw_valid[p] <= 1'b0;
          gap_left--;
        end else if (active) begin
          bw_valid[p] <= 1'b1;
          bw_data[p] <= beat_data(p, current.id, beat) ^ ((current.id == inject_id && beat == 3) ? 64'd1 : 64'd0);
          bw_first[p] <= beat == 0;
          bw_last[p] <= beat == current.beats - 1;
          bw_keep[p] <= (beat == current.beats - 1) ? last_keep(current.last_bytes) : 8'hFF;
          bw_abort[p] <= (beat == current.beats - 1) && current.abort;
          if (beat == current.beats - 1) begin
            active = 1'b0;
            gap_left = current.gap;
            sent[p][sent_tail[p] % SLOTS] = current;
            sent_tail[p]++;
          end
          beat++;
        end else begin
          bw_valid[p] <= 1'b0;
        end
      end
    end

    always @(posedge clk) begin
      tx_t     frame;
      commit_t item;
      if (!rst_n || clear) begin
        bc_valid[p] <= 1'b0;
      end else begin
        if (bs_valid[p]) begin
          if (sent_tail[p] == sent_head[p]) begin
            fail($sformatf("port %0d: status without a frame", p));
          end else begin
            frame = sent[p][sent_head[p] % SLOTS];
            sent_head[p]++;
            stored_of[frame.id] = bs_stored[p];
            room_of[frame.id] = bs_room[p];
            status_count[p]++;
            status_index_of[frame.id] = status_count[p];
            item.frame = frame;
            item.stored = bs_stored[p];
            item.mask = bs_stored[p] ? (frame.mask & (frame.use_room ? bs_room[p] : 3'b111) & ((p < 2) ? 3'b111 : 3'b011)) : 3'b000;
            item.due = cycle + frame.delay;
            commits[p][commit_tail[p] % SLOTS] = item;
            commit_tail[p]++;
          end
        end
        if (commit_tail[p] != commit_head[p] && commits[p][commit_head[p] % SLOTS].due <= cycle) begin
          item = commits[p][commit_head[p] % SLOTS];
          commit_head[p]++;
          bc_valid[p] <= 1'b1;
          bc_mask[p] <= item.mask;
          bc_meta[p] <= meta_of(item.frame);
          commit_cycle_of[item.frame.id] = cycle;
          for (int r = 0; r < 3; r++) begin
            if (item.stored && item.mask[r]) begin
              expected[3 * p + r][expected_tail[3 * p + r] % SLOTS] = item.frame;
              expected_tail[3 * p + r]++;
            end
          end
        end else begin
          bc_valid[p] <= 1'b0;
        end
      end
    end
  end

  // egress model: pick a source, take whole frames or drop them, check every beat
  for (genvar e = 0; e < 4; e++) begin : g_egress
    logic in_frame = 1'b0;
    int   current = 0;
    int   turn = 1;
    int   pick;
    tx_t  frame;
    int   beat;
    int   mode = STOP;
    int   shown = -1;
    int   shown_count = 0;
    int   wait_left = 0;
    int   hold_length = 0;
    int   hold_period = 1;
    int   hold_next;
    bit   held_now [3];

    // take a new mode between clock edges, as a registered egress would
    // The clock gates latch their enables while the clock is low, so an input that
    // changes at the edge itself would reach the gated and the plain registers apart.
    always @(negedge clk) begin
      mode <= consumer_mode[e];
      hold_length <= hold_cycles[e];
      hold_period <= (hold_every[e] > 0) ? hold_every[e] : 1;
    end

    // pick a head as the egress does: a shown one stays shown, waiting pass-through goes first
    // and the other sources take turns, and a reader over a lag limit offers nothing
    always_comb begin
      pick = -1;
      hold_next = 0;
      for (int i = 0; i < 3; i++) begin
        s_ready[e][i] = 1'b0;
        s_drop[e][i] = 1'b0;
      end
      if (in_frame) begin
        s_ready[e][current] = !consumer_pause[e];
      end else if (mode == TAKE || mode == HOLD) begin
        if (shown >= 0 && s_valid[e][shown] && s_first[e][shown] && !s_over[e][shown]) begin
          pick = shown;
        end else if (e < 2 && s_valid[e][0] && s_first[e][0] && !s_over[e][0]) begin
          pick = 0;
        end else begin
          for (int k = 0; k < 3; k++) begin
            int i;
            i = (turn + k) % source_count(e);
            if (pick < 0 && (e >= 2 || i != 0) && s_valid[e][i] && s_first[e][i] && !s_over[e][i]) begin
              pick = i;
            end
          end
        end
        for (int i = 0; i < source_count(e); i++) begin
          s_drop[e][i] = s_valid[e][i] & s_first[e][i] & s_over[e][i];
        end
        if (pick >= 0 && pick != shown) begin
          if (hold_of.exists(4 * int'(s_meta[e][pick].seq) + e)) begin
            hold_next = hold_of[4 * int'(s_meta[e][pick].seq) + e];
          end else if (hold_length > 0 && shown_count % hold_period == 0) begin
            hold_next = hold_length;
          end
        end
        if (pick >= 0 && mode == TAKE && ((pick == shown) ? (wait_left == 0) : (hold_next == 0))) begin
          s_ready[e][pick] = 1'b1;
        end
      end else if (mode == DROP) begin
        for (int i = 0; i < source_count(e); i++) begin
          s_drop[e][i] = s_valid[e][i] & s_first[e][i];
        end
      end else if (mode == BUSY) begin
        for (int i = 0; i < source_count(e); i++) begin
          s_drop[e][i] = s_valid[e][i] & s_first[e][i] & s_over[e][i];
        end
      end
    end

    // keep the shown head through its hold, and report each held cycle one cycle late to
    // every source, as the egress does
    always @(posedge clk) begin
      for (int i = 0; i < 3; i++) begin
        held_now[i] = 1'b0;
      end
      if (!rst_n || clear) begin
        shown <= -1;
        wait_left <= 0;
      end else if (in_frame || pick < 0 || s_ready[e][pick]) begin
        shown <= -1;
        wait_left <= 0;
        if (!in_frame && pick >= 0 && pick != shown) begin
          shown_count++;
        end
      end else begin
        for (int i = 0; i < source_count(e); i++) begin
          held_now[i] = 1'b1;
        end
        if (pick != shown) begin
          shown <= pick;
          shown_count++;
          wait_left <= (hold_next > 0) ? hold_next - 1 : 0;
        end else if (wait_left > 0) begin
          wait_left <= wait_left - 1;
        end
      end
      for (int i = 0; i < 3; i++) begin
        s_held[e][i] <= rst_n && !clear && held_now[i];
      end
    end

    assign consumer_busy[e] = in_frame;

    // pause inside a frame now and then, as an egress may while its MAC holds a frame head
    always @(posedge clk) begin
      consumer_pause[e] <= $urandom_range(0, 99) < pause_percent;
    end

    always @(posedge clk) begin
      bit taken;
      tx_t gone;
      int buffer;
      int reader;
      taken = 1'b0;
      if (rst_n && !clear) begin
        for (int i = 0; i < source_count(e); i++) begin
          buffer = source_buffer(e, i);
          reader = source_reader(e, i);
          pass_skipped(3 * buffer + reader);
          if (s_valid[e][i] && s_drop[e][i]) begin
            if (!s_first[e][i]) begin
              fail($sformatf("egress %0d source %0d: drop without a first beat", e, i));
            end
            if (expected_tail[3 * buffer + reader] == expected_head[3 * buffer + reader]) begin
              fail($sformatf("egress %0d source %0d: dropped a frame that was never queued", e, i));
            end else begin
              gone = expected[3 * buffer + reader][expected_head[3 * buffer + reader] % SLOTS];
              expected_head[3 * buffer + reader]++;
              if (s_meta[e][i].seq != 16'(gone.id)) begin
                fail($sformatf("egress %0d source %0d: dropped seq %0h, expected frame %0d", e, i, s_meta[e][i].seq, gone.id));
              end
              frames_dropped[e]++;
            end
          end else if (s_valid[e][i] && s_ready[e][i]) begin
            taken = 1'b1;
            if (s_first[e][i]) begin
              if (expected_tail[3 * buffer + reader] == expected_head[3 * buffer + reader]) begin
                fail($sformatf("egress %0d source %0d: frame that was never queued", e, i));
                frame.id = -1;
              end else begin
                frame = expected[3 * buffer + reader][expected_head[3 * buffer + reader] % SLOTS];
                expected_head[3 * buffer + reader]++;
                start_cycle_of[frame.id] = cycle;
                taken_at[4 * frame.id + e] = cycle;
                statuses_at_take[4 * frame.id + e] = status_count[frame.port];
                if (s_meta[e][i] != meta_of(frame)) begin
                  fail($sformatf("egress %0d source %0d: meta %h, expected %h for frame %0d", e, i, s_meta[e][i], meta_of(frame), frame.id));
                end
              end
              beat = 0;
              current <= i;
              if (i != 0 || e >= 2) begin
                turn <= i + 1;
              end
            end else if (!in_frame || current != i) begin
              fail($sformatf("egress %0d source %0d: beat outside a frame", e, i));
            end
            if (frame.id >= 0) begin
              if (s_data[e][i] !== beat_data(frame.port, frame.id, beat)) begin
                fail($sformatf("egress %0d source %0d: frame %0d beat %0d data %h, expected %h", e, i, frame.id, beat, s_data[e][i], beat_data(frame.port, frame.id, beat)));
              end
              if (s_last[e][i] != (beat == frame.beats - 1)) begin
                fail($sformatf("egress %0d source %0d: frame %0d last at beat %0d of %0d", e, i, frame.id, beat, frame.beats));
              end
              if (s_keep[e][i] != ((beat == frame.beats - 1) ? last_keep(frame.last_bytes) : 8'hFF)) begin
                fail($sformatf("egress %0d source %0d: frame %0d beat %0d keep %h", e, i, frame.id, beat, s_keep[e][i]));
              end
            end
            beat++;
            beats_taken[e]++;
            in_frame <= !s_last[e][i];
            if (s_last[e][i]) begin
              frames_taken[e]++;
            end
          end
        end
        if (in_frame && !s_valid[e][current]) begin
          fail($sformatf("egress %0d source %0d: no beat inside a frame", e, current));
        end
        if (window_open) begin
          window_beats[e] += taken ? 1 : 0;
          window_idle[e] += taken ? 0 : 1;
        end
        if (!taken && mode == TAKE && waiting_long(e)) begin
          late_idle[e]++;
        end
      end else begin
        in_frame <= 1'b0;
      end
    end
  end

  // a frame for this egress was committed long enough ago to be shown
  function automatic bit waiting_long(int egress);
    for (int i = 0; i < source_count(egress); i++) begin
      int index;
      index = 3 * source_buffer(egress, i) + source_reader(egress, i);
      pass_skipped(index);
      if (expected_tail[index] != expected_head[index] &&
          commit_cycle_of[expected[index][expected_head[index] % SLOTS].id] + LATE_CYCLES <= cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // note the largest backlog plus frame that a status of the measured port was judged on
  int lag_port = RING_A;
  int lag_max;

  always @(posedge clk) begin
    int sum;
    sum = 0;
    case (lag_port)
      RING_A: begin
        if (g_buffer[0].dut_buffer.end_valid) begin
          for (int r = 0; r < 3; r++) begin
            sum = int'(g_buffer[0].dut_buffer.backlog[r]) + int'(g_buffer[0].dut_buffer.end_beats);
            lag_max = (sum > lag_max) ? sum : lag_max;
          end
        end
      end
      default: begin
        if (g_buffer[2].dut_buffer.end_valid) begin
          for (int r = 0; r < 2; r++) begin
            sum = int'(g_buffer[2].dut_buffer.backlog[r]) + int'(g_buffer[2].dut_buffer.end_beats);
            lag_max = (sum > lag_max) ? sum : lag_max;
          end
        end
      end
    endcase
  end

  // record that waiting pass-through frames were reported, and their largest backlog
  always @(posedge clk) begin
    if (pt_busy[RING_A] || pt_busy[RING_B]) begin
      pt_busy_seen <= 1'b1;
    end
    if (window_open && queued(3 * RING_A + 2) > backlog_max) begin
      backlog_max <= queued(3 * RING_A + 2);
    end
  end

  // count the frames between their end and their commit, as the status queue holds them
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n || clear) begin
        awaiting[p] = 0;
      end else begin
        awaiting[p] += ((bw_valid[p] && bw_last[p]) ? 1 : 0) - (bc_valid[p] ? 1 : 0);
        awaiting_most[p] = (awaiting[p] > awaiting_most[p]) ? awaiting[p] : awaiting_most[p];
      end
    end
  end

  // count the legal collisions in LAN B's buffer: a lower half written alone while port B reads
  // the first word of a frame that starts in its upper half
  always @(posedge clk) begin
    if (rst_n && g_buffer[3].dut_buffer.grant_b && g_buffer[3].dut_buffer.collide
        && g_buffer[3].dut_buffer.write_halves == 2'b01
        && g_buffer[3].dut_buffer.frame_first[g_buffer[3].dut_buffer.reader_b]
        && g_buffer[3].dut_buffer.frame_half[g_buffer[3].dut_buffer.reader_b]
        && !g_buffer[3].dut_buffer.frame_shared[g_buffer[3].dut_buffer.reader_b]) begin
      legal_collisions++;
    end
  end

  // queue one frame on a port
  task automatic offer(int port, int beats, int last_bytes, int gap, bit [2:0] mask, bit use_room,
                       int delay, bit abort, output int id);
    tx_t frame;
    frame.port = port;
    frame.id = next_id;
    frame.beats = beats;
    frame.last_bytes = last_bytes;
    frame.abort = abort;
    frame.gap = gap;
    frame.mask = mask;
    frame.use_room = use_room;
    frame.delay = delay;
    id = next_id;
    next_id++;
    tx_queue[port][tx_tail[port] % SLOTS] = frame;
    tx_tail[port]++;
  endtask

  function automatic int queued(int index);
    pass_skipped(index);
    return expected_tail[index] - expected_head[index];
  endfunction

  // take frames that their reader skipped unread off the head of its queue
  function automatic void pass_skipped(int index);
    while (expected_tail[index] != expected_head[index] &&
           skipped_id.exists(12 * expected[index][expected_head[index] % SLOTS].id + index)) begin
      skipped_id.delete(12 * expected[index][expected_head[index] % SLOTS].id + index);
      expected_head[index]++;
      frames_skipped[index]++;
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_quiet();
    for (int p = 0; p < 4; p++) begin
      if (tx_tail[p] != tx_head[p] || sent_tail[p] != sent_head[p] || commit_tail[p] != commit_head[p]) return 1'b0;
      if (!idle[p] || bw_valid[p] || consumer_busy[p]) return 1'b0;
      for (int r = 0; r < 3; r++) begin
        pass_skipped(3 * p + r);
        if (expected_tail[3 * p + r] != expected_head[3 * p + r]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // wait until every frame is through and every buffer is idle
  task automatic wait_drain(string step, int limit);
    int quiet;
    int spent;
    quiet = 0;
    spent = 0;
    while (quiet < 20 && spent < limit) begin
      @(posedge clk);
      quiet = all_quiet() ? quiet + 1 : 0;
      spent++;
    end
    if (quiet < 20) begin
      fail($sformatf("%s: not drained after %0d cycles", step, limit));
      for (int p = 0; p < 4; p++) begin
        $display("  port %0d: idle %0d, to send %0d, waiting status %0d, queued %0d %0d %0d",
                 p, idle[p], tx_tail[p] - tx_head[p], sent_tail[p] - sent_head[p],
                 queued(3 * p), queued(3 * p + 1), queued(3 * p + 2));
      end
    end else begin
      $display("  %s: drained, every buffer idle", step);
    end
  endtask

  task automatic wait_status(int port, int count, int limit);
    int spent;
    spent = 0;
    while (status_count[port] < count && spent < limit) begin
      @(posedge clk);
      spent++;
    end
    if (status_count[port] < count) begin
      fail($sformatf("port %0d: %0d of %0d statuses", port, status_count[port], count));
    end
  endtask

  task automatic set_modes(int ring_a, int ring_b, int lan_a, int lan_b);
    consumer_mode[RING_A] = ring_a;
    consumer_mode[RING_B] = ring_b;
    consumer_mode[LAN_A] = lan_a;
    consumer_mode[LAN_B] = lan_b;
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    set_modes(STOP, STOP, STOP, STOP);
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  // frames that fill the buffer: beat packing holds 13 frames of 39 beats, word packing 12
  task automatic test_packing();
    int ids [14];
    int stored;
    int id;
    $display("packing: 14 frames of 39 beats into ring A with every reader stopped");
    set_modes(STOP, STOP, STOP, STOP);
    for (int k = 0; k < 14; k++) begin
      offer(RING_A, 39, 1 + k % 8, 0, 3'b111, 1'b0, 2, 1'b0, ids[k]);
    end
    // corrupt frame 13, which every reader takes, because the full buffer puts the first frames past
    // the lag limits and the egress ports drop them
    inject_id = $test$plusargs("inject") ? ids[12] : -1;
    wait_status(RING_A, 14, 2000);
    wait_cycles(50);
    stored = 0;
    for (int k = 0; k < 14; k++) begin
      stored += stored_of[ids[k]];
      if (stored_of[ids[k]] != (k < 13)) begin
        fail($sformatf("packing: frame %0d stored %0d", k + 1, stored_of[ids[k]]));
      end
    end
    $display("  stored %0d of 14 (%0d beats of %0d), frame 14 dropped whole", stored, stored * 39, CAPACITY_BEATS);
    set_modes(TAKE, TAKE, TAKE, TAKE);
    wait_drain("packing", 3000);

    $display("packing: 50 frames per port, 8 to 191 beats, gaps of 0 to 3 cycles");
    for (int k = 0; k < 50; k++) begin
      for (int p = 0; p < 4; p++) begin
        int beats;
        beats = ($urandom_range(0, 9) == 0) ? 191 : $urandom_range(8, 40);
        offer(p, beats, $urandom_range(1, 8), $urandom_range(0, 3), 3'b111, 1'b1, 2 + p, 1'b0, id);
      end
    end
    wait_drain("mixed traffic", 40000);
    $display("  frames taken: ring A %0d, ring B %0d, LAN A %0d, LAN B %0d",
             frames_taken[RING_A], frames_taken[RING_B], frames_taken[LAN_A], frames_taken[LAN_B]);

    $display("packing: aborted and single-beat frames between good ones");
    for (int k = 0; k < 30; k++) begin
      offer(LAN_B, $urandom_range(1, 12), $urandom_range(1, 8), $urandom_range(0, 1), 3'b011, 1'b0, 3,
            $urandom_range(0, 3) == 0, id);
    end
    wait_drain("aborts", 5000);
  endtask

  // minimum frames run out of descriptor entries before words
  task automatic test_entries();
    int ids [40];
    int stored;
    $display("entries: 40 frames of 8 beats into LAN A with both readers stopped");
    set_modes(STOP, STOP, STOP, STOP);
    for (int k = 0; k < 40; k++) begin
      offer(LAN_A, 8, 8, 0, 3'b011, 1'b0, 2, 1'b0, ids[k]);
    end
    wait_status(LAN_A, 40, 2000);
    wait_cycles(50);
    // Each reader reads its word credits ahead, which finishes the first frames.
    stored = 0;
    for (int k = 0; k < 40; k++) begin
      stored += stored_of[ids[k]];
      if (stored_of[ids[k]] != (k < ENTRIES + LAN_WORDS / 4)) begin
        fail($sformatf("entries: frame %0d stored %0d", k + 1, stored_of[ids[k]]));
      end
    end
    $display("  stored %0d of 40: %0d entries in use, %0d frame(s) finished by the read-ahead",
             stored, ENTRIES, LAN_WORDS / 4);
    set_modes(TAKE, TAKE, TAKE, TAKE);
    wait_drain("entries", 3000);
  endtask

  // room per reader from its backlog, counted from its read position
  // The stopped LAN A reader has read its word credits ahead into the crossbar, and those
  // beats no longer count. Counted from the frame start, frame 6 would find no room.
  task automatic test_room();
    int ids [10];
    int id;
    int ahead;
    int last;
    $display("room: LAN A egress stopped, 10 frames of 42 beats into ring A");
    set_modes(TAKE, TAKE, STOP, TAKE);
    for (int k = 0; k < 10; k++) begin
      offer(RING_A, 42, 8, 0, 3'b111, 1'b1, 2, 1'b0, ids[k]);
    end
    wait_status(RING_A, 10, 2000);
    wait_cycles(20);
    ahead = 2 * RING_WORDS;
    last = 0;
    for (int k = 0; k < 10; k++) begin
      bit [2:0] want;
      want[0] = 42 * (k + 1) - ahead <= LAG_BEATS;
      want[1] = 1'b1;
      want[2] = 1'b1;
      last = want[0] ? k + 1 : last;
      if (room_of[ids[k]] != want) begin
        fail($sformatf("room: frame %0d room %b, expected %b", k + 1, room_of[ids[k]], want));
      end
    end
    $display("  room for LAN A on frames 1 to %0d of 10 (%0d beats read ahead), LAN B and ring B on all",
             last, ahead);
    set_modes(TAKE, TAKE, TAKE, TAKE);
    wait_drain("room", 3000);

    $display("room: backlog gone, three more frames");
    for (int k = 0; k < 3; k++) begin
      offer(RING_A, 39, 8, 0, 3'b111, 1'b1, 2, 1'b0, ids[k]);
    end
    wait_drain("room again", 3000);
    for (int k = 0; k < 3; k++) begin
      if (room_of[ids[k]] != 3'b111) begin
        fail($sformatf("room: frame %0d after the drain has room %b", k + 1, room_of[ids[k]]));
      end
    end
  endtask

  // three readers of ring A at line rate while ring B's egress first sends one LAN frame
  task automatic line_rate(string step, int frames, int lan_beats, bit random_length, int gap);
    int ids [];
    int id;
    int refused;
    ids = new[frames];
    set_modes(TAKE, TAKE, TAKE, TAKE);
    offer(LAN_A, lan_beats, 8, 0, 3'b010, 1'b0, 2, 1'b0, id);
    for (int t = 0; t < lan_beats + 100 && !consumer_busy[RING_B]; t++) begin
      @(posedge clk);
    end
    if (!consumer_busy[RING_B]) begin
      fail($sformatf("%s: ring B egress never took the LAN frame", step));
    end
    for (int k = 0; k < frames; k++) begin
      offer(RING_A, random_length ? $urandom_range(8, 17) : 9, $urandom_range(1, 8), gap, 3'b111, 1'b1, 4, 1'b0, ids[k]);
    end
    wait_cycles(lan_beats + 100);
    for (int e = 0; e < 4; e++) begin
      window_idle[e] = 0;
      window_beats[e] = 0;
    end
    backlog_max = 0;
    window_open = 1'b1;
    while (tx_tail[RING_A] - tx_head[RING_A] > 40) begin
      @(posedge clk);
    end
    window_open = 1'b0;
    wait_drain(step, 20000);
    refused = 0;
    for (int k = 0; k < frames; k++) begin
      refused += (room_of[ids[k]] != 3'b111) ? 1 : 0;
    end
    $display("  %s: %0d frames, %0d refused a reader, up to %0d waiting for ring B egress",
             step, frames, refused, backlog_max);
    $display("  %s: idle cycles in %0d: ring B egress %0d, LAN A egress %0d, LAN B egress %0d",
             step, window_idle[RING_B] + window_beats[RING_B],
             window_idle[RING_B], window_idle[LAN_A], window_idle[LAN_B]);
    if (refused != 0) begin
      fail($sformatf("%s: %0d frames found no room", step, refused));
    end
    if (!random_length && gap == 0 && window_idle[RING_B] != 0) begin
      fail($sformatf("%s: ring B egress idle for %0d cycles with pass-through frames waiting", step, window_idle[RING_B]));
    end
  endtask

  task automatic test_line_rate();
    int id;
    $display("latency: one 9-beat frame into an idle ring A buffer");
    set_modes(TAKE, TAKE, TAKE, TAKE);
    offer(RING_A, 9, 8, 0, 3'b111, 1'b0, 0, 1'b0, id);
    wait_drain("latency", 500);
    $display("  commit to first beat taken: %0d cycles", start_cycle_of[id] - commit_cycle_of[id]);
    $display("line rate: 9-beat frames, LAN A, LAN B and ring B egress all read ring A");
    line_rate("9-beat frames", 1500, 191, 1'b0, 0);
    if (!pt_busy_seen) begin
      fail("line rate: pass-through busy never seen");
    end
    if (pt_busy[RING_A]) begin
      fail("line rate: pass-through busy after the drain");
    end
    $display("line rate: 8 to 17 beats, back to back");
    line_rate("mixed lengths", 1000, 120, 1'b1, 0);
    $display("line rate: 9-beat frames with one idle cycle between them");
    line_rate("gapped frames", 300, 60, 1'b0, 1);
    $display("line rate: 9-beat frames, all three readers of ring A from a backlog");
    backlog_rate("9-beat backlog", RING_A, 1000, 9, 9, 0);
    $display("line rate: 8 to 17 beats, all three readers from a backlog");
    backlog_rate("mixed backlog", RING_A, 600, 8, 17, 0);
  endtask

  // one port at line rate with every reader's egress taking its frames as they come
  task automatic full_rate(string step, int port, int frames, int beats_min, int beats_max, bit [2:0] mask);
    int ids [];
    int refused;
    int readers [$];
    ids = new[frames];
    set_modes(TAKE, TAKE, TAKE, TAKE);
    lag_port = port;
    lag_max = 0;
    for (int k = 0; k < frames; k++) begin
      offer(port, $urandom_range(beats_min, beats_max), $urandom_range(1, 8), 0, mask, 1'b1, 10, 1'b0, ids[k]);
    end
    for (int r = 0; r < 3; r++) begin
      if (mask[r]) begin
        readers.push_back((port == RING_A) ? ((r == 0) ? LAN_A : (r == 1) ? LAN_B : RING_B) : ((r == 0) ? RING_A : RING_B));
      end
    end
    wait_cycles(600);
    for (int e = 0; e < 4; e++) begin
      window_idle[e] = 0;
      window_beats[e] = 0;
      late_idle[e] = 0;
    end
    window_open = 1'b1;
    while (tx_tail[port] - tx_head[port] > 3) begin
      @(posedge clk);
    end
    window_open = 1'b0;
    wait_drain(step, 40000);
    refused = 0;
    for (int k = 0; k < frames; k++) begin
      refused += ((room_of[ids[k]] & mask) != mask || !stored_of[ids[k]]) ? 1 : 0;
    end
    $display("  %s: %0d frames, %0d refused a reader or not stored, largest backlog plus frame %0d of %0d",
             step, frames, refused, lag_max, LAG_BEATS);
    foreach (readers[i]) begin
      $display("  %s: %s egress idle %0d of %0d cycles, %0d of them with a frame committed %0d cycles before",
               step, port_name(readers[i]), window_idle[readers[i]], window_idle[readers[i]] + window_beats[readers[i]],
               late_idle[readers[i]], LATE_CYCLES);
      if (late_idle[readers[i]] != 0) begin
        fail($sformatf("%s: %s egress idle with frames waiting", step, port_name(readers[i])));
      end
    end
    if (refused != 0) begin
      fail($sformatf("%s: %0d frames lost a reader", step, refused));
    end
  endtask

  task automatic test_full_rate();
    $display("full rate: 191-beat frames into ring A, both LAN egress ports reading");
    full_rate("ring, longest frames", RING_A, 60, 191, 191, 3'b011);
    $display("full rate: 8 to 191 beats into ring A, both LAN egress ports reading");
    full_rate("ring, mixed lengths", RING_A, 400, 8, 191, 3'b011);
    $display("full rate: 191-beat frames into LAN A, both ring egress ports reading");
    full_rate("LAN, longest frames", LAN_A, 60, 191, 191, 3'b011);
    $display("full rate: 8 to 191 beats into LAN A, both ring egress ports reading");
    full_rate("LAN, mixed lengths", LAN_A, 400, 8, 191, 3'b011);
    $display("full rate: 191-beat frames into ring A, all three readers");
    full_rate("ring, three readers", RING_A, 60, 191, 191, 3'b111);
  endtask

  // every reader of one buffer at line rate, working off a backlog while the writer keeps its pace
  task automatic backlog_rate(string step, int port, int frames, int beats_min, int beats_max, int gap);
    int       ids [];
    int       refused;
    int       readers [$];
    bit [2:0] all;
    ids = new[frames];
    all = (port < 2) ? 3'b111 : 3'b011;
    readers = (port == RING_A) ? '{RING_B, LAN_A, LAN_B} : '{RING_A, RING_B};
    if (port == RING_A) begin
      set_modes(TAKE, STOP, STOP, STOP);
    end else begin
      set_modes(STOP, STOP, TAKE, TAKE);
    end
    for (int k = 0; k < frames; k++) begin
      offer(port, $urandom_range(beats_min, beats_max), $urandom_range(1, 8), $urandom_range(0, gap), all, 1'b1, 2,
            1'b0, ids[k]);
    end
    wait_cycles(150);
    set_modes(TAKE, TAKE, TAKE, TAKE);
    for (int e = 0; e < 4; e++) begin
      late_idle[e] = 0;
    end
    wait_cycles(100);
    for (int e = 0; e < 4; e++) begin
      window_idle[e] = 0;
      window_beats[e] = 0;
    end
    window_open = 1'b1;
    while (tx_tail[port] - tx_head[port] > 5) begin
      @(posedge clk);
    end
    window_open = 1'b0;
    wait_drain(step, 20000);
    refused = 0;
    for (int k = 0; k < frames; k++) begin
      refused += (room_of[ids[k]] != all) ? 1 : 0;
    end
    $display("  %s: %0d frames, %0d refused a reader", step, frames, refused);
    foreach (readers[i]) begin
      $display("  %s: %s egress idle %0d of %0d cycles, %0d of them with a frame committed %0d cycles before",
               step, port_name(readers[i]), window_idle[readers[i]], window_idle[readers[i]] + window_beats[readers[i]],
               late_idle[readers[i]], LATE_CYCLES);
      if (late_idle[readers[i]] != 0 || (gap == 0 && window_idle[readers[i]] != 0)) begin
        fail($sformatf("%s: %s egress idle with frames waiting", step, port_name(readers[i])));
      end
    end
    if (refused != 0) begin
      fail($sformatf("%s: %0d frames found no room", step, refused));
    end
  endtask

  task automatic test_lan_rate();
    int id;
    $display("LAN rate: 9-beat frames, ring A and ring B egress read LAN A from a backlog");
    backlog_rate("9-beat frames", LAN_A, 1000, 9, 9, 0);
    $display("LAN rate: 8-beat frames");
    backlog_rate("8-beat frames", LAN_A, 600, 8, 8, 0);
    $display("LAN rate: 8 to 17 beats, with gaps of up to 2 cycles");
    backlog_rate("mixed lengths", LAN_A, 600, 8, 17, 2);
    // Ring A egress then often starts a frame in the upper half of a word whose lower half
    // it skips, right after the frame's commit, which is where a second start word is needed.
    $display("LAN rate: frames for ring B egress alone between frames for both, read as they commit");
    set_modes(TAKE, TAKE, TAKE, TAKE);
    for (int k = 0; k < 600; k++) begin
      offer(LAN_A, $urandom_range(8, 17), $urandom_range(1, 8), 0, (k % 2 == 0) ? 3'b010 : 3'b011, 1'b1,
            $urandom_range(0, 6), 1'b0, id);
    end
    wait_drain("alternate frames", 20000);
  endtask

  // a stalled LAN B egress drops its frames, which frees them
  task automatic test_drop();
    int id;
    $display("drop: LAN B egress stopped, 40 frames of 9 beats into ring A");
    set_modes(TAKE, TAKE, TAKE, STOP);
    for (int k = 0; k < 40; k++) begin
      offer(RING_A, 9, $urandom_range(1, 8), 0, 3'b111, 1'b1, 3, 1'b0, id);
    end
    wait_status(RING_A, 40, 2000);
    wait_cycles(200);
    $display("  LAN B holds %0d frames, the others have taken theirs", queued(3 * RING_A + 1));

    // idle counts frames being written or awaiting their commit, not frames queued for a reader,
    // so that MBIST entry never waits for a closed transmit port
    if (!idle[RING_A]) begin
      fail("drop: ring A not idle with nothing written or to commit, while LAN B holds frames");
    end
    offer(RING_A, 60, 8, 0, 3'b111, 1'b1, 40, 1'b0, id);
    while (!bw_valid[RING_A]) @(posedge clk);
    wait_cycles(30);
    if (idle[RING_A]) begin
      fail("drop: ring A idle while a frame is written");
    end
    wait_status(RING_A, 41, 200);
    wait_cycles(20);
    if (idle[RING_A]) begin
      fail("drop: ring A idle while a frame awaits its commit");
    end
    wait_cycles(30);
    if (!idle[RING_A]) begin
      fail("drop: ring A not idle after the last commit");
    end
    $display("  ring A idle with LAN B's frames queued, busy while a frame is written and committed");
    $display("drop: LAN B egress drops every frame shown");
    consumer_mode[LAN_B] = DROP;
    wait_drain("drop", 3000);
    $display("  LAN B dropped %0d frames", frames_dropped[LAN_B]);
    $display("drop: 30 more frames while LAN B keeps dropping");
    for (int k = 0; k < 30; k++) begin
      offer(RING_A, $urandom_range(8, 12), $urandom_range(1, 8), $urandom_range(0, 1), 3'b111, 1'b1, 3, 1'b0, id);
      offer(RING_B, 9, $urandom_range(1, 8), 0, 3'b111, 1'b1, 3, 1'b0, id);
    end
    wait_drain("dropping", 5000);
    $display("drop: LAN B egress takes frames again");
    consumer_mode[LAN_B] = TAKE;
    for (int k = 0; k < 30; k++) begin
      offer(RING_A, 9, $urandom_range(1, 8), 0, 3'b111, 1'b1, 3, 1'b0, id);
    end
    wait_drain("after drops", 5000);
  endtask

  // frames leave in arrival order: an old frame for a stopped reader holds the rest
  task automatic test_release();
    int ids [16];
    int id;
    $display("release: frame 1 for ring A egress (stopped), frames 2 to 16 for ring B egress");
    set_modes(STOP, TAKE, TAKE, TAKE);
    offer(LAN_A, 39, 8, 0, 3'b001, 1'b0, 2, 1'b0, ids[0]);
    for (int k = 1; k < 16; k++) begin
      offer(LAN_A, 39, 8, 0, 3'b010, 1'b0, 2, 1'b0, ids[k]);
    end
    wait_status(LAN_A, 16, 2000);
    wait_cycles(100);
    for (int k = 0; k < 16; k++) begin
      if (stored_of[ids[k]] != (k < 13)) begin
        fail($sformatf("release: frame %0d stored %0d", k + 1, stored_of[ids[k]]));
      end
    end
    $display("  ring B egress took %0d frames, yet frames 14 to 16 were dropped", frames_taken[RING_B]);
    set_modes(TAKE, TAKE, TAKE, TAKE);
    wait_drain("release", 3000);
    for (int k = 0; k < 4; k++) begin
      offer(LAN_A, 39, 8, 0, 3'b011, 1'b0, 2, 1'b0, ids[k]);
    end
    wait_drain("release again", 3000);
    for (int k = 0; k < 4; k++) begin
      if (!stored_of[ids[k]]) begin
        fail("release: frame dropped after the buffer emptied");
      end
    end
  endtask

  // LAN A's egress lags behind ring A at line rate while LAN B and ring B keep up
  // Past its lag limits LAN A's reader must skip, so that the buffer keeps space and descriptors
  // for the readers that keep up.
  task automatic lagging_lan_a(string step, int lan_a_mode, int hold);
    int ids [];
    int lost;
    int count;
    int skipped_before;
    int dropped_before;
    int taken_before;
    string slow_text;
    string low_text;
    count = 400;
    ids = new[count];
    skipped_before = frames_skipped[3 * RING_A];
    dropped_before = frames_dropped[LAN_A];
    taken_before = frames_taken[LAN_A];
    hold_cycles[LAN_A] = hold;
    hold_every[LAN_A] = 1;
    slow_seen[RING_A][0] = 1'b0;
    entries_low_seen[RING_A][0] = 1'b0;
    set_modes(TAKE, TAKE, lan_a_mode, TAKE);
    for (int k = 0; k < count; k++) begin
      int beats;
      beats = ($urandom_range(0, 3) == 0) ? 191 : $urandom_range(8, 12);
      offer(RING_A, beats, $urandom_range(1, 8), 0, 3'b111, 1'b1, 2, 1'b0, ids[k]);
    end
    wait_status(RING_A, status_count[RING_A] + count, 100000);
    wait_cycles(400);
    lost = 0;
    for (int k = 0; k < count; k++) begin
      if (!stored_of[ids[k]] || room_of[ids[k]][1] != 1'b1 || room_of[ids[k]][2] != 1'b1) lost++;
    end
    $display("  %s: %0d of %0d frames stored with room for LAN B and ring B; LAN A took %0d, skipped %0d unread, dropped %0d",
             step, count - lost, count, frames_taken[LAN_A] - taken_before, frames_skipped[3 * RING_A] - skipped_before,
             frames_dropped[LAN_A] - dropped_before);
    slow_text = slow_seen[RING_A][0] ? "turned" : "never turned";
    low_text = entries_low_seen[RING_A][0] ? "held" : "never held";
    $display("  %s: LAN A's reader %s slow, %s 25 descriptors", step, slow_text, low_text);
    if (lost != 0) begin
      fail($sformatf("%s: %0d frames lost to the readers that keep up", step, lost));
    end
    if (frames_skipped[3 * RING_A] == skipped_before) begin
      fail($sformatf("%s: LAN A never skipped a frame unread", step));
    end
    set_modes(TAKE, TAKE, TAKE, TAKE);
    hold_cycles[LAN_A] = 0;
    wait_drain(step, 20000);
  endtask

  // a reader whose MAC holds its first beat turns slow and skips past its lag limits
  task automatic test_pin();
    $display("pin: LAN A's MAC holds every first beat, 400 frames of 8 to 191 beats into ring A at line rate");
    lagging_lan_a("pin", HOLD, 0);
  endtask

  // a MAC that holds every first beat 60 cycles makes its reader slow, which then skips
  task automatic test_slow_reader();
    int taken_before;
    $display("slow reader: a 170-beat ring B frame behind ring A's 191-beat frame with nine frames behind it,");
    $display("slow reader: LAN A's MAC holds its first beat 60 cycles");
    behind_other("slow reader, one hold", RING_A, 3'b011, RING_B, 170, 3'b011, 9, 60, 0);
    $display("slow reader: LAN A's MAC holds every first beat 60 cycles, 400 frames of 8 to 191 beats into ring A");
    taken_before = frames_taken[LAN_A];
    lagging_lan_a("slow reader, line rate", TAKE, 60);
    if (frames_taken[LAN_A] == taken_before) begin
      fail("slow reader, line rate: LAN A took no frame between its holds");
    end
  endtask

  // a reader that its port never serves is never slow, yet the space limit binds it
  task automatic test_unserved();
    $display("unserved: LAN A's egress sends other frames throughout, 400 frames of 8 to 191 beats into ring A");
    lagging_lan_a("unserved", BUSY, 0);
    if (slow_seen[RING_A][0]) begin
      fail("unserved: LAN A's reader turned slow with no first beat held");
    end
  endtask

  // A reader that its port never serves pins a frame of the given beats and 8-beat frames behind
  // it, 40 frames in all at line rate. Its stored-frame limit binds only once 25 descriptors are
  // in use, and its pin plus frame stays within the space limit while it holds all 32, so it
  // must skip exactly when descriptors run low. The readers that keep up lose nothing.
  task automatic entries_low(string step, int beats);
    int ids [];
    int count;
    int lost;
    int lan_a_lost;
    int keeper_before;
    int lan_a_before;
    int keeper_lost;
    string slow_text;
    string low_text;
    string first_text;
    count = 40;
    ids = new[count];
    $display("%s: LAN A's egress sends other frames throughout, a %0d-beat frame and %0d of 8 beats into ring A; stored-frame limit from %0d held",
             step, beats, count - 1, (232 - beats) / 8 + 1);
    keeper_before = frames_skipped[3 * RING_A + 1] + frames_skipped[3 * RING_A + 2] + frames_dropped[LAN_B]
                    + frames_dropped[RING_B];
    lan_a_before = frames_skipped[3 * RING_A] + frames_dropped[LAN_A];
    slow_seen[RING_A][0] = 1'b0;
    entries_low_seen[RING_A][0] = 1'b0;
    first_limit_seen = 1'b0;
    set_modes(TAKE, TAKE, BUSY, TAKE);
    offer(RING_A, beats, 8, 0, 3'b111, 1'b1, 2, 1'b0, ids[0]);
    for (int k = 1; k < count; k++) begin
      offer(RING_A, 8, 8, 0, 3'b111, 1'b1, 2, 1'b0, ids[k]);
    end
    wait_status(RING_A, status_count[RING_A] + count, 20000);
    wait_cycles(400);

    // count the losses of the readers that keep up, and of LAN A
    lost = 0;
    for (int k = 0; k < count; k++) begin
      if (!stored_of[ids[k]] || room_of[ids[k]][1] != 1'b1 || room_of[ids[k]][2] != 1'b1) lost++;
    end
    keeper_lost = frames_skipped[3 * RING_A + 1] + frames_skipped[3 * RING_A + 2] + frames_dropped[LAN_B]
                  + frames_dropped[RING_B] - keeper_before;
    lan_a_lost = frames_skipped[3 * RING_A] + frames_dropped[LAN_A] - lan_a_before;
    slow_text = slow_seen[RING_A][0] ? "turned" : "never turned";
    low_text = entries_low_seen[RING_A][0] ? "held" : "never held";
    first_text = first_limit_low ? "too many" : "not yet too many";
    $display("  %s: %0d of %0d frames stored with room for LAN B and ring B, which skipped or dropped %0d; LAN A skipped or dropped %0d",
             step, count - lost, count, keeper_lost, lan_a_lost);
    $display("  %s: LAN A's reader %s slow, %s 25 descriptors", step, slow_text, low_text);
    if (first_limit_seen) begin
      $display("  %s: LAN A's reader first skipped holding %0d descriptors, %s", step, first_limit_entries, first_text);
    end
    if (lost + keeper_lost != 0) begin
      fail($sformatf("%s: %0d frames lost to the readers that keep up", step, lost + keeper_lost));
    end
    if (lan_a_lost == 0) begin
      fail($sformatf("%s: LAN A never skipped past the stored-frame limit", step));
    end
    if (slow_seen[RING_A][0]) begin
      fail($sformatf("%s: LAN A's reader turned slow with no first beat held", step));
    end
    if (!entries_low_seen[RING_A][0]) begin
      fail($sformatf("%s: LAN A's reader never held 25 descriptors", step));
    end
    if (first_limit_seen && !first_limit_low) begin
      fail($sformatf("%s: LAN A's reader skipped holding %0d descriptors, before it held 25",
                     step, first_limit_entries));
    end
    set_modes(TAKE, TAKE, TAKE, TAKE);
    wait_drain(step, 20000);
  endtask

  // The begun 64-beat frame is dropped before the 7 free descriptors are taken, and its
  // stored-frame limit is passed 3 descriptors before they run low.
  task automatic test_entries_low();
    entries_low("entries low", 64);
  endtask

  // a begun 100-beat frame, whose drop takes longer than 7 minimum frames at line rate
  task automatic test_entries_low_long();
    entries_low("entries low, 100-beat frame", 100);
  endtask

  // egress port of each reader of a buffer
  function automatic int reader_egress(int port, int reader);
    if (port < 2) begin
      return (reader == 0) ? LAN_A : (reader == 1) ? LAN_B : ((port == RING_A) ? RING_B : RING_A);
    end
    return (reader == 0) ? RING_A : RING_B;
  endfunction

  // a frame waits at the egress ports of its readers while they send a 191-beat frame of
  // another buffer, and frames of 8 beats are stored behind it
  // With one stored frame for every 8 beats that the other frame takes, the stored-frame limit is
  // passed although the buffer holds the frames with room. The MAC of one egress may hold the
  // frame's first beat, and every fifth frame's behind it, for the given cycles.
  task automatic behind_other(string step, int other_port, bit [2:0] other_mask, int port, int beats,
                              bit [2:0] mask, int behind, int hold, int held_reader);
    int id;
    int other;
    int short_id;
    int held_egress;
    int lost_before [3];
    held_egress = reader_egress(port, held_reader);
    for (int r = 0; r < 3; r++) begin
      lost_before[r] = frames_skipped[3 * port + r] + frames_dropped[reader_egress(port, r)];
      hold_count_most[port][r] = 0;
    end
    set_modes(TAKE, TAKE, TAKE, TAKE);
    offer(other_port, 191, 8, 0, other_mask, 1'b1, 2, 1'b0, other);
    wait_cycles(40);
    offer(port, beats, 8, 0, mask, 1'b1, 2, 1'b0, id);
    if (hold > 0) begin
      hold_of[4 * id + held_egress] = hold;
    end
    for (int k = 0; k < behind; k++) begin
      offer(port, 8, 8, 0, mask, 1'b1, 2, 1'b0, short_id);
      if (hold > 0 && k % 5 == 4) begin
        hold_of[4 * short_id + held_egress] = hold;
      end
    end
    wait_drain(step, 5000);

    for (int r = 0; r < 3; r++) begin
      if (mask[r]) begin
        int  egress;
        int  lost;
        int  stored_behind;
        bit  taken;
        bit  held;
        string outcome;
        string hold_text;
        egress = reader_egress(port, r);
        lost = frames_skipped[3 * port + r] + frames_dropped[egress] - lost_before[r];
        taken = taken_at.exists(4 * id + egress);
        held = hold > 0 && egress == held_egress;
        stored_behind = taken ? statuses_at_take[4 * id + egress] - status_index_of[id] : -1;
        outcome = taken ? "took" : "lost";
        hold_text = held ? $sformatf(" held %0d cycles", hold) : "";
        $display("  %s: %s %s the frame%s, %0d lost; stored frames at 8 beats plus frame %0d of %0d, pin plus frame %0d of %0d, held cycles counted up to %0d",
                 step, port_name(egress), outcome, hold_text,
                 lost, 8 * (behind + 1) + beats, ENTRY_BEATS, 2 * beats + 8 * behind, PIN_BEATS,
                 hold_count_most[port][r]);
        if (held && hold > SLOW_CYCLES) begin
          if (taken || lost == 0) begin
            fail($sformatf("%s: %s's MAC held the frame %0d cycles past a lag limit, yet its reader kept it",
                           step, port_name(egress), hold));
          end
        end else if (!taken || lost != 0) begin
          fail($sformatf("%s: %s's reader lost %0d frames past a lag limit, though no MAC hold made it slow",
                         step, port_name(egress), lost));
        end else if (stored_behind != behind) begin
          fail($sformatf("%s: %s took the frame with %0d of %0d frames stored behind it, so it never waited past the limit",
                         step, port_name(egress), stored_behind, behind));
        end
      end
    end
  endtask

  // a reader that waits while its port sends another buffer's frame keeps its frames past the limits
  task automatic test_shared_port();
    $display("shared port: a 170-beat ring B frame waits at both LAN egress ports behind ring A's 191-beat frame");
    behind_other("seven frames behind", RING_A, 3'b011, RING_B, 170, 3'b011, 7, 0, 0);
    behind_other("nine frames behind", RING_A, 3'b011, RING_B, 170, 3'b011, 9, 0, 0);
    $display("shared port: a 191-beat LAN A frame waits at ring A's egress behind a 191-beat pass-through frame");
    behind_other("LAN frame, seven behind", RING_B, 3'b100, LAN_A, 191, 3'b001, 7, 0, 0);
  endtask

  // first beats held a few cycles now and then leave a reader short of slow
  task automatic test_short_holds();
    $display("short holds: the 170-beat ring B frame behind ring A's, LAN A's MAC holds it and every fifth frame behind 12 cycles");
    behind_other("short holds, seven behind", RING_A, 3'b011, RING_B, 170, 3'b011, 7, 12, 0);
    behind_other("short holds, nine behind", RING_A, 3'b011, RING_B, 170, 3'b011, 9, 12, 0);
    $display("short holds: the 191-beat LAN A frame behind pass-through, ring A's MAC holds it and the fifth behind 12 cycles");
    behind_other("LAN frame, short holds", RING_B, 3'b100, LAN_A, 191, 3'b001, 7, 12, 0);
  endtask

  // The MAC of one reader of a buffer holds the first beat of the first of 20 short frames for
  // 1,400 cycles, so the reader turns slow and keeps every descriptor stored since. Another reader
  // of the buffer meanwhile waits at its port behind a 191-beat frame of another buffer, with a long
  // frame of this buffer and seven 8-beat frames stored behind it, past the stored-frame limit.
  // More than 25 descriptors are then in use, yet the waiting reader holds only 8, so it must send
  // every frame it took with room. The slow reader may skip.
  localparam int HELD_SHORT_FRAMES = 20;
  localparam int SLOW_HOLD_CYCLES = 1400;

  task automatic held_descriptors(string step, int other_port, bit [2:0] other_mask, int port, int beats,
                                  bit [2:0] mask, int slow_reader, int keeper);
    int ids [$];
    int id;
    int other;
    int long_id;
    int statuses;
    int slow_egress;
    int keeper_egress;
    int keeper_before;
    int slow_before;
    int keeper_lost;
    int slow_lost;
    int stored;
    int refused;
    int unsent;
    int stored_behind;
    int used_at_take;
    int spent;
    bit taken;
    string slow_text;
    slow_egress = reader_egress(port, slow_reader);
    keeper_egress = reader_egress(port, keeper);
    keeper_before = frames_skipped[3 * port + keeper] + frames_dropped[keeper_egress];
    slow_before = frames_skipped[3 * port + slow_reader] + frames_dropped[slow_egress];
    slow_seen[port][slow_reader] = 1'b0;
    hold_count_most[port][slow_reader] = 0;
    entries_used_most[port] = 0;
    entries_held_most[port][slow_reader] = 0;
    entries_held_most[port][keeper] = 0;
    set_modes(TAKE, TAKE, TAKE, TAKE);

    // short frames 26 cycles apart, the first held by the slow reader's MAC
    statuses = status_count[port] + HELD_SHORT_FRAMES;
    for (int k = 0; k < HELD_SHORT_FRAMES; k++) begin
      offer(port, 8, 8, 18, mask, 1'b1, 2, 1'b0, id);
      ids.push_back(id);
      if (k == 0) begin
        hold_of[4 * id + slow_egress] = SLOW_HOLD_CYCLES;
      end
    end
    wait_status(port, statuses, 2000);

    // the other buffer's frame, then the long frame with seven short ones right behind it
    offer(other_port, 191, 8, 0, other_mask, 1'b1, 2, 1'b0, other);
    wait_cycles(40);
    offer(port, beats, 8, 0, mask, 1'b1, 2, 1'b0, long_id);
    ids.push_back(long_id);
    for (int k = 0; k < 7; k++) begin
      offer(port, 8, 8, 0, mask, 1'b1, 2, 1'b0, id);
      ids.push_back(id);
    end

    // note the descriptors in use when the reader that keeps up takes the long frame
    spent = 0;
    while (!taken_at.exists(4 * long_id + keeper_egress) && spent < 1000) begin
      @(posedge clk);
      spent++;
    end
    taken = taken_at.exists(4 * long_id + keeper_egress);
    used_at_take = entries_used_now[port];
    wait_drain(step, SLOW_HOLD_CYCLES + 5000);

    // every frame stored with room for the reader that keeps up, and sent at its port
    stored = stored_of[other];
    refused = 0;
    unsent = 0;
    foreach (ids[i]) begin
      stored += stored_of[ids[i]];
      if (!room_of[ids[i]][keeper]) begin
        refused++;
      end else if (!taken_at.exists(4 * ids[i] + keeper_egress)) begin
        unsent++;
      end
    end
    keeper_lost = frames_skipped[3 * port + keeper] + frames_dropped[keeper_egress] - keeper_before;
    slow_lost = frames_skipped[3 * port + slow_reader] + frames_dropped[slow_egress] - slow_before;
    stored_behind = taken ? statuses_at_take[4 * long_id + keeper_egress] - status_index_of[long_id] : -1;
    slow_text = slow_seen[port][slow_reader] ? "turned" : "never turned";
    $display("  %s: %0d of %0d frames stored, %0d refused to %s's reader; descriptors in use up to %0d, held up to %0d by %s's reader and %0d by %s's",
             step, stored, ids.size() + 1, refused, port_name(keeper_egress), entries_used_most[port],
             entries_held_most[port][slow_reader], port_name(slow_egress), entries_held_most[port][keeper],
             port_name(keeper_egress));
    $display("  %s: %s's reader %s slow, held cycles counted up to %0d, skipped or dropped %0d",
             step, port_name(slow_egress), slow_text, hold_count_most[port][slow_reader], slow_lost);
    if (taken) begin
      $display("  %s: %s took the %0d-beat frame with %0d frames stored behind it and %0d descriptors in use; stored frames at 8 beats plus frame %0d of %0d",
               step, port_name(keeper_egress), beats, stored_behind, used_at_take, 8 * 8 + beats, ENTRY_BEATS);
    end
    if (stored != ids.size() + 1) begin
      fail($sformatf("%s: %0d frames found no descriptor", step, ids.size() + 1 - stored));
    end
    if (refused != 0) begin
      fail($sformatf("%s: %0d frames refused to %s's reader", step, refused, port_name(keeper_egress)));
    end
    if (!slow_seen[port][slow_reader]) begin
      fail($sformatf("%s: %s's reader never turned slow", step, port_name(slow_egress)));
    end
    if (keeper_lost != 0 || unsent != 0) begin
      fail($sformatf("%s: %s's reader skipped or dropped %0d frames, %0d of them taken with room, though it held at most %0d descriptors",
                     step, port_name(keeper_egress), keeper_lost, unsent, entries_held_most[port][keeper]));
    end else if (stored_behind != 7) begin
      fail($sformatf("%s: %s took the frame with %0d of 7 frames stored behind it, so it never waited past the limit",
                     step, port_name(keeper_egress), stored_behind));
    end else if (used_at_take < 25) begin
      fail($sformatf("%s: %s took the frame with %0d descriptors in use, too few to bind it under a count of those in use",
                     step, port_name(keeper_egress), used_at_take));
    end
  endtask

  task automatic test_held_descriptors();
    $display("held descriptors: LAN A's MAC holds the first of %0d 8-beat ring B frames %0d cycles", HELD_SHORT_FRAMES,
             SLOW_HOLD_CYCLES);
    $display("held descriptors: 170-beat frame waits at LAN B behind ring A's 191-beat frame, seven frames behind it");
    held_descriptors("ring frame, slow LAN A", RING_A, 3'b011, RING_B, 170, 3'b011, 0, 1);
    $display("held descriptors: ring B's MAC holds the first of %0d 8-beat LAN A frames %0d cycles", HELD_SHORT_FRAMES,
             SLOW_HOLD_CYCLES);
    $display("held descriptors: 191-beat frame waits at ring A behind a 191-beat pass-through frame, seven frames behind it");
    held_descriptors("LAN frame, slow ring B", RING_B, 3'b100, LAN_A, 191, 3'b011, 1, 0);
  endtask

  // random traffic on every port while the egress ports stop, drop and take
  task automatic test_random();
    int id;
    int mode_timer [4];
    $display("random: 30000 cycles of traffic on all ports, egress ports change mode and pause in frames");
    set_modes(TAKE, TAKE, TAKE, TAKE);
    pause_percent = 5;
    for (int e = 0; e < 4; e++) begin
      mode_timer[e] = $urandom_range(200, 2000);
    end
    for (int t = 0; t < 30000; t++) begin
      @(posedge clk);
      for (int p = 0; p < 4; p++) begin
        if (tx_tail[p] - tx_head[p] < 2) begin
          int beats;
          int kind;
          kind = $urandom_range(0, 99);
          beats = (kind < 60) ? $urandom_range(8, 20) : (kind < 85) ? $urandom_range(21, 80) :
                  (kind < 95) ? $urandom_range(81, 191) : $urandom_range(1, 7);
          offer(p, beats, $urandom_range(1, 8), ($urandom_range(0, 2) == 0) ? $urandom_range(0, 6) : 0,
                3'($urandom_range(0, 7)), $urandom_range(0, 3) != 0, $urandom_range(0, 6),
                $urandom_range(0, 19) == 0, id);
        end
      end
      for (int e = 0; e < 4; e++) begin
        mode_timer[e]--;
        if (mode_timer[e] == 0) begin
          int pick;
          pick = $urandom_range(0, 9);
          consumer_mode[e] = (pick < 6) ? TAKE : (pick < 8) ? STOP : DROP;
          mode_timer[e] = $urandom_range(100, 3000);
        end
      end
    end
    set_modes(TAKE, TAKE, TAKE, TAKE);
    pause_percent = 0;
    wait_drain("random", 20000);
    $display("  frames taken: ring A %0d, ring B %0d, LAN A %0d, LAN B %0d; dropped %0d %0d %0d %0d",
             frames_taken[RING_A], frames_taken[RING_B], frames_taken[LAN_A], frames_taken[LAN_B],
             frames_dropped[RING_A], frames_dropped[RING_B], frames_dropped[LAN_A], frames_dropped[LAN_B]);
  endtask

  // bursts of one-beat frames, up to as many as an ingress holds between status and commit,
  // each behind a commit that waits, then good frames
  task automatic test_status_burst();
    int id;
    int bound;
    int burst;
    int good;
    $display("status: 60 rounds per port of 1 to 16 (ring) or 18 (LAN) one-beat frames, then 1 to 3 good frames");
    set_modes(TAKE, TAKE, TAKE, TAKE);
    for (int p = 0; p < 4; p++) begin
      awaiting_most[p] = 0;
    end
    for (int round = 0; round < 60; round++) begin
      for (int p = 0; p < 4; p++) begin
        bound = (p < 2) ? RING_AWAITING : LAN_AWAITING;
        burst = (round == 0) ? bound : $urandom_range(1, bound);
        for (int k = 0; k < burst; k++) begin
          offer(p, 1, $urandom_range(1, 8), 0, 3'b000, 1'b0, (k == 0) ? burst + 4 : 0, 1'b0, id);
        end
        good = $urandom_range(1, 3);
        for (int k = 0; k < good; k++) begin
          offer(p, $urandom_range(8, 20), $urandom_range(1, 8), 0, 3'b111, 1'b1, $urandom_range(2, 8), 1'b0, id);
        end
      end
      wait_cycles(40);
    end
    wait_drain("status bursts", 40000);
    for (int p = 0; p < 4; p++) begin
      bound = (p < 2) ? RING_AWAITING : LAN_AWAITING;
      $display("  %s: up to %0d frames between status and commit, of %0d", port_name(p), awaiting_most[p], bound);
      if (awaiting_most[p] > bound) begin
        fail($sformatf("status: %s held %0d frames awaiting their commit, more than its ingress can", port_name(p),
                       awaiting_most[p]));
      end else if (awaiting_most[p] != bound) begin
        fail($sformatf("status: %s never reached %0d frames awaiting their commit", port_name(p), bound));
      end
    end
  endtask

  // LAN B's frames for ring B egress held while ring A egress takes a long run of frames
  // Ring B's reader uses its word credits on frame 1 and waits at frame 3, which starts in the
  // upper half of word 8. Without lag limits the buffer fills behind frame 3, each 3-beat frame
  // that follows writes beats 527 and 528 and is dropped, so the lower half of word 8 is written
  // alone in every third cycle, and one of three start times of ring B's egress makes the
  // reader's first read of word 8 meet that write. With the limits that read cannot happen,
  // because it needs the reader to start a frame 511 beats behind the write position, so the
  // reader must skip frame 3 instead and the buffer must keep room for ring A.
  task automatic offer_collision_frames(output int held_id, output int first_id, output int last_id);
    int id;
    offer(LAN_B, 9, 8, 0, 3'b011, 1'b0, 2, 1'b0, first_id);
    offer(LAN_B, 8, 8, 0, 3'b001, 1'b0, 2, 1'b0, id);
    offer(LAN_B, 9, 8, 0, 3'b010, 1'b0, 2, 1'b0, held_id);
    for (int k = 0; k < 11; k++) begin
      offer(LAN_B, 41, 8, 0, 3'b001, 1'b0, 2, 1'b0, id);
    end
    offer(LAN_B, 50, 8, 0, 3'b001, 1'b0, 2, 1'b0, id);
    for (int k = 0; k < 30; k++) begin
      offer(LAN_B, 3, 8, 0, 3'b001, 1'b0, 2, 1'b0, last_id);
    end
  endtask

  task automatic test_collision();
    int  held_id;
    int  first_id;
    int  last_id;
    int  stored;
    bit  plant;
    plant = $test$plusargs("plant");
    legal_collisions = 0;
    if (PIN_BEATS >= CAPACITY_BEATS - 1) begin
      $display("collision: LAN B full, ring B egress starts its next frame at beat 17 in three trials");
      for (int shift = 0; shift < 3; shift++) begin
        reset_all();
        set_modes(TAKE, STOP, STOP, STOP);
        offer_collision_frames(held_id, first_id, last_id);
        if (plant) begin
          planted_read(20);
        end
        while (!(g_buffer[3].dut_buffer.write_valid && g_buffer[3].dut_buffer.write_halves == 2'b01
                 && g_buffer[3].dut_buffer.write_word == 8'd8)) begin
          @(posedge clk);
        end
        wait_cycles(shift);
        consumer_mode[RING_B] = TAKE;
        wait_drain($sformatf("collision trial %0d", shift), 5000);
      end
      $display("  %0d reads of a frame's first word met a write of its lower half, which the frame does not need",
               legal_collisions);
      if (legal_collisions == 0) begin
        fail("collision: the legal case never came up");
      end
      return;
    end

    $display("collision: ring B egress stopped at a frame in the upper half of word 8, lag limits %0d and %0d beats",
             PIN_BEATS, ENTRY_BEATS);
    set_modes(TAKE, STOP, STOP, STOP);
    offer_collision_frames(held_id, first_id, last_id);
    if (plant) begin
      planted_read(20);
    end
    wait_status(LAN_B, last_id - first_id + 1, 5000);
    wait_cycles(100);
    stored = 0;
    for (int id = first_id; id <= last_id; id++) begin
      stored += stored_of[id];
    end
    $display("  %0d of %0d frames stored while ring B egress holds its frames", stored, last_id - first_id + 1);
    if (stored != last_id - first_id + 1) begin
      fail($sformatf("collision: %0d frames dropped behind the held reader", last_id - first_id + 1 - stored));
    end
    consumer_mode[RING_B] = TAKE;
    wait_drain("collision", 5000);
    $display("  ring B's reader skipped %0d frame(s) unread, %0d reads of a frame's first word met a write of its lower half",
             frames_skipped[3 * LAN_B + 1], legal_collisions);
    if (frames_skipped[3 * LAN_B + 1] != 1) begin
      fail("collision: ring B's reader did not skip its held frame");
    end
    if (legal_collisions != 0) begin
      fail("collision: a reader started a frame past its lag limits");
    end
  endtask

  // A 170-beat frame into ring A for both LAN readers, whose egress ports keep it waiting for 200
  // cycles after its commit, with frames written behind it. Every reader keeps it while its pin
  // plus its beats is within PIN_BEATS and skips it past. A port that sends other frames meanwhile
  // keeps it past the stored-frame limit. A MAC that holds its first beat makes the reader slow,
  // which then also skips it once 8 beats for each stored frame from it on plus its beats is past
  // ENTRY_BEATS.
  localparam int HELD_BEATS = 170;
  localparam int HELD_CYCLES = 200;

  task automatic held_frame(string step, int behind [$], int wait_mode, bit must_skip);
    int id;
    int other;
    int statuses;
    int pin;
    int lost;
    int lost_before;
    bit taken;
    string outcome;
    statuses = status_count[RING_A] + 1 + behind.size();
    lost_before = frames_skipped[3 * RING_A] + frames_skipped[3 * RING_A + 1] + frames_dropped[LAN_A]
                  + frames_dropped[LAN_B];
    pin = HELD_BEATS;
    set_modes(TAKE, TAKE, wait_mode, wait_mode);
    offer(RING_A, HELD_BEATS, 8, 0, 3'b011, 1'b1, 2, 1'b0, id);
    foreach (behind[i]) begin
      offer(RING_A, behind[i], 8, 0, 3'b111, 1'b1, 2, 1'b0, other);
      pin += behind[i];
    end

    // hold the LAN egress ports past the last write, then let them take
    wait_status(RING_A, statuses, 2000);
    while (!commit_cycle_of.exists(id) || cycle < commit_cycle_of[id] + HELD_CYCLES) begin
      @(posedge clk);
    end
    set_modes(TAKE, TAKE, TAKE, TAKE);
    wait_drain(step, 5000);

    // the held frame taken or lost at both LAN egress ports, and nothing else lost
    lost = frames_skipped[3 * RING_A] + frames_skipped[3 * RING_A + 1] + frames_dropped[LAN_A] + frames_dropped[LAN_B]
           - lost_before;
    taken = start_cycle_of.exists(id);
    if (taken) outcome = "taken";
    else outcome = "skipped";
    $display("  %s: pin plus frame %0d of %0d, stored frames at 8 beats plus frame %0d of %0d; %s, %0d lost by the LAN readers",
             step, pin + HELD_BEATS, PIN_BEATS, 8 * (1 + behind.size()) + HELD_BEATS, ENTRY_BEATS, outcome, lost);
    if (must_skip && (taken || lost != 2)) begin
      fail($sformatf("%s: past a lag limit the held frame was %s and the LAN readers lost %0d frames, expected 2",
                     step, outcome, lost));
    end
    if (!must_skip && (!taken || lost != 0)) begin
      fail($sformatf("%s: within the lag limits the held frame was %s and the LAN readers lost %0d frames",
                     step, outcome, lost));
    end
  endtask

  task automatic test_lag();
    $display("lag: 170-beat frame waiting %0d cycles at both LAN egress ports while they send other frames", HELD_CYCLES);
    held_frame("shared port, five 16-beat frames behind", '{16, 16, 16, 16, 16}, BUSY, 1'b0);
    held_frame("shared port, seven 8-beat frames behind", '{8, 8, 8, 8, 8, 8, 8}, BUSY, 1'b0);
    held_frame("shared port, 140 beats behind", '{70, 70}, BUSY, 1'b0);
    held_frame("shared port, 142 beats behind", '{71, 71}, BUSY, 1'b1);
    $display("lag: the same frame with its first beat held %0d cycles by both LAN MACs", HELD_CYCLES);
    held_frame("MAC hold, five 16-beat frames behind", '{16, 16, 16, 16, 16}, HOLD, 1'b0);
    held_frame("MAC hold, six 8-beat frames behind", '{8, 8, 8, 8, 8, 8}, HOLD, 1'b0);
    held_frame("MAC hold, seven 8-beat frames behind", '{8, 8, 8, 8, 8, 8, 8}, HOLD, 1'b1);
    held_frame("MAC hold, 140 beats behind", '{70, 70}, HOLD, 1'b0);
    held_frame("MAC hold, 142 beats behind", '{71, 71}, HOLD, 1'b1);
  endtask

  // write the lower half of a word that port B reads inside a frame, once, through forced writer outputs
  logic [7:0] planted_word;

  task automatic planted_read(int after);
    logic [1:0] reader;
    wait_cycles(after);
    forever begin
      @(negedge clk);
      reader = g_buffer[3].dut_buffer.reader_b;
      if (g_buffer[3].dut_buffer.grant_b && !g_buffer[3].dut_buffer.frame_first[reader]) begin
        break;
      end
    end
    planted_word = g_buffer[3].dut_buffer.request_word[reader];
    $display("  planting a write of word %0d while port B reads it inside a frame", planted_word);
    force g_buffer[3].dut_buffer.write_word = planted_word;
    force g_buffer[3].dut_buffer.write_halves = 2'b01;
    force g_buffer[3].dut_buffer.write_valid = 1'b1;
    @(posedge clk);
    #1;
    release g_buffer[3].dut_buffer.write_valid;
    release g_buffer[3].dut_buffer.write_halves;
    release g_buffer[3].dut_buffer.write_word;
  endtask

  // watchdog
  initial begin
    #(6.4 * 400000);
    fail("watchdog");
    $display("FAIL");
    $finish;
  end

  initial begin
    string name;
    plant_held = $test$plusargs("plant_held");
    if (!$value$plusargs("test=%s", name)) begin
      name = "packing";
    end
    for (int p = 0; p < 4; p++) begin
      consumer_mode[p] = STOP;
    end
    window_open = 1'b0;
    pt_busy_seen = 1'b0;
    reset_all();
    case (name)
      "packing": test_packing();
      "entries": test_entries();
      "room": test_room();
      "line_rate": test_line_rate();
      "lan_rate": test_lan_rate();
      "full_rate": test_full_rate();
      "drop": test_drop();
      "release": test_release();
      "random": test_random();
      "status_burst": test_status_burst();
      "collision": test_collision();
      "pin": test_pin();
      "lag": test_lag();
      "shared_port": test_shared_port();
      "slow_reader": test_slow_reader();
      "unserved": test_unserved();
      "entries_low": test_entries_low();
      "entries_low_long": test_entries_low_long();
      "short_holds": test_short_holds();
      "held_descriptors": test_held_descriptors();
      default: fail($sformatf("unknown test %s", name));
    endcase
    for (int p = 0; p < 4; p++) begin
      if (bist_fail[p] != 4'd0) begin
        fail($sformatf("port %0d: BIST fail bits set", p));
      end
    end
    if (errors == 0) begin
      $display("PASS: %s", name);
    end else begin
      $display("FAIL: %s, %0d errors", name, errors);
    end
    $finish;
  end

endmodule
