// Duplicate-discard table

module rbx_ddt
  import rbx_pkg::*;
#(
  parameter int SIDE = 0,
  parameter int WAYS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  // own-side clients
  input  logic [1:0]           tq_valid,
  output logic [1:0]           tq_ready,
  input  tq_op_t [1:0]         tq_op,
  input  logic [1:0][47:0]     tq_mac,
  input  logic [1:0][15:0]     tq_seq,
  input  logic [1:0]           tq_fwd,
  input  logic [1:0]           tq_deliver,
  output logic [1:0]           ta_valid,
  output logic [1:0]           ta_hit,
  output logic [1:0]           ta_fwd_seen,
  output logic [1:0]           ta_delivered,
  output logic [1:0]           ta_granted,
  // cross-inserts
  output logic                 xo_valid,
  output logic [47:0]          xo_mac,
  output logic [15:0]          xo_seq,
  input  logic                 xo_ready,
  input  logic                 xi_valid,
  input  logic [47:0]          xi_mac,
  input  logic [15:0]          xi_seq,
  output logic                 xi_ready,
  // control
  input  logic                 clear_start,
  output logic                 clear_busy,
  output logic                 idle,
  input  logic [23:0]          cfg_age_tick,
  input  logic [3:0]           cfg_forget,
  input  logic                 func_en,
  input  logic                 scan_mode,
  input  bist_step_t           bist_step,
  output logic [WAYS-1:0]      bist_fail
);

  // compare set: four slots per client, then the cross-insert slot
  localparam int DEPTH = 4;
  localparam int SLOTS = 2 * DEPTH + 1;
  localparam int XI = 2 * DEPTH;
  localparam int SW = $clog2(SLOTS);
  localparam int XO_DEPTH = 4;

  // entry fields
  localparam int E_VALID = 0;
  localparam int E_DEL = 5;
  localparam int E_FWD1 = 6;
  localparam int E_FWD0 = 7;

  // marks: bit 0 fwd[0], bit 1 fwd[1], bit 2 delivered
  localparam logic [2:0] MARK_DEL = 3'b100;
  localparam logic [2:0] XI_MARKS = (SIDE == 0) ? 3'b111 : MARK_DEL;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_READ,
    SLOT_LOOKED,
    SLOT_WRITE
  } slot_state_t;

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_READ,
    SWEEP_CLEAR
  } sweep_state_t;

  // Slot fields. A slot holds its key from the lookup grant (or the cross-insert's arrival)
  // until its write is done. has_way and way say where the key lives, and insert_way is the
  // set's replacement pointer, kept current so that a write needs no pointer read.
  slot_state_t      slot_state      [SLOTS];
  logic [55:0]      slot_tag        [SLOTS];
  logic [7:0]       slot_set        [SLOTS];
  logic             slot_has_way    [SLOTS];
  logic [1:0]       slot_way        [SLOTS];
  logic [1:0]       slot_insert_way [SLOTS];
  logic [2:0]       slot_marks      [SLOTS];
  logic             slot_pend       [SLOTS];
  logic             slot_eq         [SLOTS][SLOTS];

  slot_state_t      state_next      [SLOTS];
  logic [55:0]      tag_next        [SLOTS];
  logic [7:0]       set_next        [SLOTS];
  logic             has_way_next    [SLOTS];
  logic [1:0]       way_next        [SLOTS];
  logic [1:0]       insert_way_next [SLOTS];
  logic [2:0]       marks_next      [SLOTS];
  logic             pend_next       [SLOTS];

  logic [SLOTS-1:0] slot_live;
  logic [2:0]       others_marks    [SLOTS];

  // ---------------------------------------------------------------------------
  // Age ticks

  logic [23:0] age_count;
  logic [23:0] age_limit;
  logic [3:0]  now;
  logic        tick;
  logic        carry_low;
  logic        carry_mid;
  logic        age_every;
  logic        age_over;
  logic        age_reached;
  logic        age_due;
  logic [8:0]  swept_sets;
  logic        swept_all;
  logic        sweep_next;

  // Count from 1 to the limit in three 8-bit pieces. The carry into each piece is registered a
  // cycle ahead and the end is found by equality, so that no carry runs the whole 24 bits in one
  // cycle. A count already past a lowered limit ends one cycle late, through a registered compare.
  assign age_reached = (age_count == age_limit) | age_every | age_over;

  // End a tick only once the sweep has also judged every set under it. The age stamp is 4 bits,
  // so an expired entry would match again 16 ticks after its write, and a short tick can be
  // shorter than a sweep pass. The first set that the sweep finishes in a tick may have been
  // judged in the tick before, so 257 sets make the pass. The limit leaves reset at its maximum,
  // so that the first tick also lasts AGE_TICK cycles.
  assign swept_all = swept_sets[8] & swept_sets[0];
  assign tick = (age_reached | age_due) & swept_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_count <= 24'd1;
      age_limit <= '1;
      age_every <= 1'b0;
      age_over <= 1'b0;
      carry_low <= 1'b0;
      carry_mid <= 1'b0;
      now <= '0;
      age_due <= 1'b0;
      swept_sets <= '0;
    end else if (clear) begin
      age_count <= 24'd1;
      age_limit <= '1;
      age_every <= 1'b0;
      age_over <= 1'b0;
      carry_low <= 1'b0;
      carry_mid <= 1'b0;
      now <= '0;
      age_due <= 1'b0;
      swept_sets <= '0;
    end else begin
      age_limit <= cfg_age_tick;
      age_every <= cfg_age_tick <= 24'd1;
      age_over <= ~tick & (age_count > age_limit);

      // keep a reached count, which may run on and wrap while the sweep finishes its pass
      age_due <= ~tick & (age_due | age_reached);
      if (tick) begin
        swept_sets <= '0;
      end else if (sweep_next && !swept_all) begin
        swept_sets <= swept_sets + 9'd1;
      end
      if (tick) begin
        age_count <= 24'd1;
        carry_low <= 1'b0;
        carry_mid <= 1'b0;
        now <= now + 4'd1;
      end else begin
        age_count[7:0] <= age_count[7:0] + 8'd1;
        if (carry_low) begin
          age_count[15:8] <= age_count[15:8] + 8'd1;
        end
        if (carry_mid) begin
          age_count[23:16] <= age_count[23:16] + 8'd1;
        end
        carry_low <= age_count[7:0] == 8'hFE;
        carry_mid <= (age_count[7:0] == 8'hFE) & (age_count[15:8] == 8'hFF);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table clear, one set a cycle in all ways

  logic       clearing;
  logic [7:0] clear_set;
  logic       flush;
  logic       func_en_q;

  logic       cleared;

  assign clear_busy = clearing;
  assign flush = clear | clear_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_set <= '0;
    end else if (clear) begin
      clearing <= 1'b0;
      clear_set <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clearing && func_en_q) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // sweep only once the table clear has run
  // After reset the enable is already high while the clear waits for the control column, and
  // after MBIST it rises some cycles ahead of the clear, while the ways hold no entry written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else if (clear) begin
      cleared <= 1'b0;
    end else if (clearing && func_en_q && clear_set == 8'hFF) begin
      cleared <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Client requests

  logic [1:0]    alloc_ptr   [2];
  logic [1:0]    commit_ptr  [2];
  logic [SW-1:0] alloc_slot  [2];
  logic [SW-1:0] commit_slot [2];
  logic          skid_valid;
  logic [SW-1:0] skid_slot;
  logic [2:0]    xo_count;
  logic          xo_room;
  logic          run;
  logic [1:0]    take_lookup;
  logic [1:0]    take_commit;
  logic [1:0]    take_null;
  logic [1:0]    granted;
  logic [7:0]    tq_set      [2];

  // Work only one cycle after func_en rises, and stop one cycle after it falls, from a local copy,
  // since the enable comes from across the block. The controller lowers it only after the table
  // has been idle for several cycles, and the SRAM wrappers gate their enables with it directly.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      func_en_q <= 1'b0;
    end else begin
      func_en_q <= func_en;
    end
  end

  assign run = ~clearing & func_en_q;
  assign xo_room = xo_count <= 3'(XO_DEPTH - 2);

  // Ready depends on the table's registers and the client's own request only. A ring B
  // lookup that meets ring A's in the same cycle waits one cycle in the skid register, and
  // ring B takes nothing else meanwhile, so its answers stay in order.
  logic [1:0] lookup_ok;
  logic [1:0] commit_ok;
  logic [1:0] commit_open;
  logic [1:0] other_ok;

  // what each client may do, from registers alone
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      alloc_slot[c] = SW'(c * DEPTH) + SW'(alloc_ptr[c]);
      commit_slot[c] = SW'(c * DEPTH) + SW'(commit_ptr[c]);
      tq_set[c] = tq_mac[c][7:0] ^ tq_seq[c][7:0];
      other_ok[c] = run & ~((c == 1) & skid_valid);
      lookup_ok[c] = run & ~skid_valid & (slot_state[alloc_slot[c]] == SLOT_FREE);
      commit_open[c] = slot_state[commit_slot[c]] == SLOT_LOOKED;
      commit_ok[c] = other_ok[c] & ((commit_open[c] & xo_room) | (slot_state[commit_slot[c]] == SLOT_FREE));
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      case (tq_op[c])
        TQ_LOOKUP: tq_ready[c] = lookup_ok[c];
        TQ_COMMIT: tq_ready[c] = commit_ok[c];
        default:   tq_ready[c] = other_ok[c];
      endcase
      take_lookup[c] = tq_valid[c] & (tq_op[c] == TQ_LOOKUP) & lookup_ok[c];
      take_commit[c] = tq_valid[c] & (tq_op[c] == TQ_COMMIT) & commit_ok[c] & commit_open[c];
      take_null[c] = tq_valid[c] & tq_ready[c] & ~take_lookup[c] & ~take_commit[c];
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM access choice: ring lookups first, then the queued write, the sweep clear, the sweep read

  logic          read_skid;
  logic          read_client0;
  logic          read_client1;
  logic          to_skid;
  logic          lookup_read;
  logic [SW-1:0] read_slot;
  logic [7:0]    read_set;
  logic          write_pending;
  logic [SW-1:0] writer;
  logic          write_now;
  logic [7:0]    write_set;
  logic [1:0]    write_way;
  logic          write_insert;
  logic [2:0]    write_marks;
  logic [55:0]   write_tag;
  sweep_state_t  sweep_state;
  logic [7:0]    sweep_set;
  logic [WAYS-1:0] sweep_mask;
  logic          sweep_clear_now;
  logic          sweep_read_now;
  logic          sweep_cleared;
  logic [1:0]    sweep_first;

  assign read_skid = skid_valid;
  assign read_client0 = take_lookup[0];
  assign read_client1 = take_lookup[1] & ~take_lookup[0];
  assign to_skid = take_lookup[1] & take_lookup[0];
  assign lookup_read = read_skid | read_client0 | read_client1;

  always_comb begin
    if (read_skid) begin
      read_slot = skid_slot;
      read_set = slot_set[skid_slot];
    end else if (read_client0) begin
      read_slot = alloc_slot[0];
      read_set = tq_set[0];
    end else begin
      read_slot = alloc_slot[1];
      read_set = tq_set[1];
    end
  end

  // The write register holds the next write, taken from a slot that is already waiting: the
  // cross-insert first, then the lowest client slot. Nothing else writes while it waits, so its
  // copy of the slot's set, way and marks stays true. A cross-insert that starts waiting while
  // the register holds a commit held back by a lookup takes the register over, so that it is
  // still written first. The commit's slot keeps waiting and is loaded again after it.
  logic          w_valid;
  logic [SW-1:0] w_slot;
  logic [7:0]    w_set;
  logic [1:0]    w_way;
  logic          w_insert;
  logic [55:0]   w_tag;
  logic [2:0]    w_marks;
  logic          cand_valid;
  logic          cand_cross;
  logic [SW-1:0] cand;
  logic          w_load;

  assign cand_cross = (slot_state[XI] == SLOT_WRITE) & ~(w_valid & (w_slot == SW'(XI)));

  always_comb begin
    cand_valid = 1'b0;
    cand = SW'(XI);
    if (cand_cross) begin
      cand_valid = 1'b1;
    end else begin
      for (int s = XI - 1; s >= 0; s--) begin
        if (slot_state[s] == SLOT_WRITE && !(w_valid && w_slot == SW'(s))) begin
          cand_valid = 1'b1;
          cand = SW'(s);
        end
      end
    end
  end

  // read pipeline stages
  logic            rd1_valid;
  logic            rd1_sweep;
  logic [SW-1:0]   rd1_slot;
  logic [7:0]      rd1_set;
  logic            rd2_valid;
  logic            rd2_sweep;
  logic [SW-1:0]   rd2_slot;
  logic [7:0]      rd2_set;
  logic [WAYS-1:0] rd2_stale;
  logic [WAYS-1:0] write_onehot;
  logic [WAYS-1:0] stale_now;

  assign write_pending = w_valid;
  assign writer = w_slot;
  assign write_set = w_set;
  assign write_insert = w_insert;
  assign write_way = w_way;
  assign write_marks = w_marks;
  assign write_tag = w_tag;
  assign write_now = run & ~lookup_read & w_valid;
  assign w_load = (cand_valid & (~w_valid | write_now)) | cand_cross;
  // The sweep moves on in the cycle after its read or clear is issued, from registers, so that a
  // lookup's grant reaches only the SRAM pins and not the sweep's state.
  assign sweep_clear_now = run & ~lookup_read & ~write_pending & (sweep_state == SWEEP_CLEAR) & (|sweep_mask)
                         & ~sweep_cleared;
  assign sweep_read_now = run & cleared & ~lookup_read & ~write_pending & (sweep_state == SWEEP_IDLE)
                        & ~(rd1_valid & rd1_sweep);

  always_comb begin
    sweep_first = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (sweep_mask[w]) begin
        sweep_first = 2'(w);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ways and their BIST collar

  logic [WAYS-1:0]       way_men;
  logic [WAYS-1:0]       way_wen;
  logic                  way_ren;
  logic [7:0]            way_addr;
  logic [63:0]           way_din;
  logic [63:0]           way_q     [WAYS];
  logic [WAYS*64-1:0]    collar_q;
  logic                  bist_en;
  logic                  bist_men;
  logic                  bist_wen;
  logic                  bist_ren;
  logic [7:0]            bist_addr;
  logic [63:0]           bist_din;
  logic [63:0]           bist_bm;
  logic                  unused_b_men;
  logic                  unused_b_wen;
  logic                  unused_b_ren;
  logic [7:0]            unused_b_addr;
  logic [63:0]           unused_b_din;
  logic [63:0]           unused_b_bm;

  always_comb begin
    way_ren = lookup_read | sweep_read_now;
    for (int w = 0; w < WAYS; w++) begin
      way_wen[w] = (write_now & (write_way == 2'(w)))
                 | (sweep_clear_now & sweep_mask[w])
                 | (clearing & func_en_q);
      way_men[w] = way_ren | way_wen[w];
    end
    if (lookup_read) begin
      way_addr = read_set;
    end else if (write_now) begin
      way_addr = write_set;
    end else if (clearing) begin
      way_addr = clear_set;
    end else begin
      way_addr = sweep_set;
    end
    way_din = write_now ? {write_tag, write_marks[0], write_marks[1], write_marks[2], now, 1'b1} : '0;
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    rbx_sram_1p u_sram (
      .clk       (clk),
      .func_en   (func_en),
      .scan_mode (scan_mode),
      .men       (way_men[w]),
      .wen       (way_wen[w]),
      .ren       (way_ren),
      .addr      (way_addr),
      .din       (way_din),
      .bm        ({64{1'b1}}),
      .q         (way_q[w]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .bist_bm   (bist_bm)
    );
    assign collar_q[w*64 +: 64] = way_q[w];
  end

  rbx_bist_collar #(
    .SRAMS    (WAYS),
    .WIDTH    (64),
    .TWO_PORT (1'b0)
  ) u_collar (
    .clk     (clk),
    .rst_n   (rst_n),
    .step    (bist_step),
    .fail    (bist_fail),
    .bist_en (bist_en),
    .a_men   (bist_men),
    .a_wen   (bist_wen),
    .a_ren   (bist_ren),
    .a_addr  (bist_addr),
    .a_din   (bist_din),
    .a_bm    (bist_bm),
    .b_men   (unused_b_men),
    .b_wen   (unused_b_wen),
    .b_ren   (unused_b_ren),
    .b_addr  (unused_b_addr),
    .b_din   (unused_b_din),
    .b_bm    (unused_b_bm),
    .a_q     (collar_q),
    .b_q     ('0)
  );

  // ---------------------------------------------------------------------------
  // Read pipeline: address in the grant cycle, SRAM read, compare


  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      write_onehot[w] = write_way == 2'(w);
    end
    stale_now = rd2_stale | ((write_now & (write_set == rd2_set)) ? write_onehot : '0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd1_valid <= 1'b0;
      rd2_valid <= 1'b0;
    end else if (flush) begin
      rd1_valid <= 1'b0;
      rd2_valid <= 1'b0;
    end else begin
      rd1_valid <= lookup_read | sweep_read_now;
      rd2_valid <= rd1_valid;
    end
  end

  // a way written after the read no longer tells where a key lives
  always_ff @(posedge clk) begin
    rd1_sweep <= ~lookup_read;
    rd1_slot <= read_slot;
    rd1_set <= lookup_read ? read_set : sweep_set;
    rd2_sweep <= rd1_sweep;
    rd2_slot <= rd1_slot;
    rd2_set <= rd1_set;
    rd2_stale <= (write_now & (write_set == rd1_set)) ? write_onehot : '0;
  end

  // Way compare. An entry of the key in a way taken since the read still gives its marks,
  // but not its place.
  logic [WAYS-1:0] entry_live;
  logic [WAYS-1:0] entry_match;
  logic [WAYS-1:0] entry_place;
  logic [2:0]      read_marks;
  logic            read_hit;
  logic [1:0]      read_way;
  logic [2:0]      answer_marks;
  logic            answer_hit;
  logic            lookup_done;
  logic            lookup_client;
  logic [WAYS-1:0] expired;
  logic [WAYS-1:0] expired_any;

  always_comb begin
    read_marks = '0;
    read_hit = 1'b0;
    read_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      entry_live[w] = way_q[w][E_VALID] & (4'(now - way_q[w][4:1]) <= cfg_forget);
      entry_match[w] = entry_live[w] & (way_q[w][63:8] == slot_tag[rd2_slot]);
      entry_place[w] = entry_match[w] & ~stale_now[w];
      expired_any[w] = way_q[w][E_VALID] & ~entry_live[w];
      expired[w] = expired_any[w] & ~stale_now[w];
      if (entry_match[w]) begin
        read_marks = read_marks | {way_q[w][E_DEL], way_q[w][E_FWD1], way_q[w][E_FWD0]};
      end
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (entry_place[w]) begin
        read_hit = 1'b1;
        read_way = 2'(w);
      end
    end
    lookup_done = rd2_valid & ~rd2_sweep;
    lookup_client = rd2_slot >= SW'(DEPTH);
    answer_marks = slot_marks[rd2_slot] | read_marks | others_marks[rd2_slot];
    answer_hit = (|entry_match) | slot_has_way[rd2_slot] | (answer_marks != '0);
  end

  // ---------------------------------------------------------------------------
  // Commit grants count the whole compare set; ring B's yields to ring A's on one key

  logic [1:0] set_delivered;
  logic [1:0] commit_delivered;

  // A commit also answers with the delivery mark that it found, so that a copy that asked for
  // no delivery still learns of a twin delivered since its lookup.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      set_delivered[c] = slot_marks[commit_slot[c]][2] | others_marks[commit_slot[c]][2];
    end
    commit_delivered[0] = set_delivered[0];
    granted[0] = tq_deliver[0] & ~commit_delivered[0];
    commit_delivered[1] = set_delivered[1]
                        | (take_commit[0] & granted[0] & slot_eq[commit_slot[0]][commit_slot[1]]);
    granted[1] = tq_deliver[1] & ~commit_delivered[1];
  end

  // ---------------------------------------------------------------------------
  // Compare set

  logic [SLOTS-1:0] write_same_key;
  logic [SLOTS-1:0] write_same_place;
  logic             pointer_write;
  logic [7:0]       pointer_set;
  logic [1:0]       pointer_value;
  logic [1:0]       pointer      [256];
  logic [1:0]       pointer_read [2];
  logic             pointer_late;
  logic [7:0]       pointer_late_set;
  logic [1:0]       pointer_late_value;
  logic             xi_take;
  logic [7:0]       xi_set;

  assign xi_set = xi_mac[7:0] ^ xi_seq[7:0];
  assign xi_ready = run & (slot_state[XI] == SLOT_FREE);
  assign xi_take = xi_valid & xi_ready;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_live[s] = slot_state[s] != SLOT_FREE;
    end
    for (int s = 0; s < SLOTS; s++) begin
      others_marks[s] = '0;
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && slot_eq[s][t] && slot_live[t]) begin
          others_marks[s] = others_marks[s] | slot_marks[t];
          if (t < XI && slot_pend[t]) begin
            others_marks[s][t / DEPTH] = 1'b1;
          end
        end
      end
      write_same_key[s] = write_now & slot_eq[writer][s] & (SW'(s) != writer);
      write_same_place[s] = write_now & ~slot_eq[writer][s] & slot_has_way[s]
                          & (slot_set[s] == write_set) & (slot_way[s] == write_way);
    end
  end

  // replacement pointer: an insert moves it past its way, a sweep clear to the first way it frees
  logic [1:0] insert_next_way;
  logic       pointer_by_write;
  logic       pointer_by_sweep;

  assign insert_next_way = (w_way == 2'(WAYS - 1)) ? 2'd0 : w_way + 2'd1;
  assign pointer_by_write = write_now & write_insert;
  assign pointer_by_sweep = sweep_clear_now;

  always_comb begin
    pointer_write = pointer_by_write | pointer_by_sweep;
    pointer_set = pointer_by_write ? write_set : sweep_set;
    pointer_value = pointer_by_write ? insert_next_way : sweep_first;
    pointer_read[0] = pointer[rd2_set];
    if (pointer_late && pointer_late_set == rd2_set) begin
      pointer_read[0] = pointer_late_value;
    end
    if (pointer_write && pointer_set == rd2_set) begin
      pointer_read[0] = pointer_value;
    end
    pointer_read[1] = pointer[xi_set];
    if (pointer_late && pointer_late_set == xi_set) begin
      pointer_read[1] = pointer_late_value;
    end
    if (pointer_write && pointer_set == xi_set) begin
      pointer_read[1] = pointer_value;
    end
  end

  // The array takes a pointer change one cycle late, to keep the grant decision off its
  // write enables, and a read meanwhile takes the change from the holding register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_late <= 1'b0;
      pointer_late_set <= '0;
      pointer_late_value <= '0;
    end else if (flush) begin
      pointer_late <= 1'b0;
    end else begin
      pointer_late <= pointer_write;
      pointer_late_set <= pointer_set;
      pointer_late_value <= pointer_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 256; i++) begin
        pointer[i] <= '0;
      end
    end else if (flush) begin
      for (int i = 0; i < 256; i++) begin
        pointer[i] <= '0;
      end
    end else if (pointer_late) begin
      pointer[pointer_late_set] <= pointer_late_value;
    end
  end

  // next state of every slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      state_next[s] = slot_state[s];
      tag_next[s] = slot_tag[s];
      set_next[s] = slot_set[s];
      has_way_next[s] = slot_has_way[s];
      way_next[s] = slot_way[s];
      insert_way_next[s] = slot_insert_way[s];
      marks_next[s] = slot_marks[s];
      pend_next[s] = slot_pend[s];

      // compare result
      if (lookup_done && rd2_slot == SW'(s)) begin
        state_next[s] = SLOT_LOOKED;
        marks_next[s] = marks_next[s] | read_marks;
        insert_way_next[s] = pointer_read[0];
        if (!slot_has_way[s] && read_hit) begin
          has_way_next[s] = 1'b1;
          way_next[s] = read_way;
        end
        pend_next[s] = (SIDE == 0) & ~answer_marks[s / DEPTH];
      end

      // commit
      for (int c = 0; c < 2; c++) begin
        if (take_commit[c] && commit_slot[c] == SW'(s)) begin
          marks_next[s][2] = marks_next[s][2] | granted[c];
          if (SIDE == 0) begin
            marks_next[s][c] = marks_next[s][c] | tq_fwd[c];
          end
          pend_next[s] = 1'b0;
        end
      end

      // a write of the same key tells where it went; another key taking the way turns an update
      // into an insert
      if (write_same_key[s]) begin
        has_way_next[s] = 1'b1;
        way_next[s] = write_way;
        marks_next[s] = marks_next[s] | write_marks;
      end else if (write_same_place[s]) begin
        has_way_next[s] = 1'b0;
      end
      if (pointer_by_write && slot_set[s] == w_set) begin
        insert_way_next[s] = insert_next_way;
      end
      if (pointer_by_sweep && slot_set[s] == sweep_set) begin
        insert_way_next[s] = sweep_first;
      end

      // a commit leaves the slot to its write, or frees it when there is nothing to write
      for (int c = 0; c < 2; c++) begin
        if (take_commit[c] && commit_slot[c] == SW'(s)) begin
          state_next[s] = (has_way_next[s] | (marks_next[s] != '0)) ? SLOT_WRITE : SLOT_FREE;
        end
      end

      if (write_now && writer == SW'(s)) begin
        state_next[s] = SLOT_FREE;
      end
    end

    // a granted lookup takes its client's next slot
    for (int c = 0; c < 2; c++) begin
      if (take_lookup[c]) begin
        state_next[alloc_slot[c]] = SLOT_READ;
        tag_next[alloc_slot[c]] = {tq_mac[c][47:8], tq_seq[c]};
        set_next[alloc_slot[c]] = tq_set[c];
        has_way_next[alloc_slot[c]] = 1'b0;
        marks_next[alloc_slot[c]] = '0;
        pend_next[alloc_slot[c]] = 1'b0;
      end
    end

    // a cross-insert waits in its own slot for a free SRAM cycle
    if (xi_take) begin
      state_next[XI] = SLOT_WRITE;
      tag_next[XI] = {xi_mac[47:8], xi_seq};
      set_next[XI] = xi_set;
      has_way_next[XI] = 1'b0;
      insert_way_next[XI] = pointer_read[1];
      marks_next[XI] = XI_MARKS;
      pend_next[XI] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
      alloc_ptr[0] <= '0;
      alloc_ptr[1] <= '0;
      commit_ptr[0] <= '0;
      commit_ptr[1] <= '0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
      alloc_ptr[0] <= '0;
      alloc_ptr[1] <= '0;
      commit_ptr[0] <= '0;
      commit_ptr[1] <= '0;
      skid_valid <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= state_next[s];
      end
      for (int c = 0; c < 2; c++) begin
        if (take_lookup[c]) begin
          alloc_ptr[c] <= alloc_ptr[c] + 2'd1;
        end
        if (take_commit[c]) begin
          commit_ptr[c] <= commit_ptr[c] + 2'd1;
        end
      end
      skid_valid <= to_skid;
    end
  end

  // slot contents, and key equality between slots, registered from the next keys
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_has_way[s] <= 1'b0;
        slot_way[s] <= '0;
        slot_insert_way[s] <= '0;
        slot_marks[s] <= '0;
        slot_pend[s] <= 1'b0;
      end
      skid_slot <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_has_way[s] <= has_way_next[s];
        slot_way[s] <= way_next[s];
        slot_insert_way[s] <= insert_way_next[s];
        slot_marks[s] <= marks_next[s];
        slot_pend[s] <= pend_next[s];
      end
      if (to_skid) begin
        skid_slot <= alloc_slot[1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (flush) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= (w_valid & ~write_now) | w_load;
    end
  end

  // A waiting slot changes only by this cycle's write and pointer change, so the write register
  // takes its fields through those alone.
  logic       cand_has_way;
  logic [1:0] cand_way;
  logic [1:0] cand_insert_way;
  logic [2:0] cand_marks;

  always_comb begin
    cand_has_way = slot_has_way[cand];
    cand_way = slot_way[cand];
    cand_insert_way = slot_insert_way[cand];
    cand_marks = slot_marks[cand];
    if (write_same_key[cand]) begin
      cand_has_way = 1'b1;
      cand_way = write_way;
      cand_marks = cand_marks | write_marks;
    end else if (write_same_place[cand]) begin
      cand_has_way = 1'b0;
    end
    if (pointer_by_write && slot_set[cand] == w_set) begin
      cand_insert_way = insert_next_way;
    end
    if (pointer_by_sweep && slot_set[cand] == sweep_set) begin
      cand_insert_way = sweep_first;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      w_slot <= cand;
      w_set <= slot_set[cand];
      w_insert <= ~cand_has_way;
      w_way <= cand_has_way ? cand_way : cand_insert_way;
      w_tag <= slot_tag[cand];
      w_marks <= cand_marks;
    end
  end

  // Key equality between slots is registered. A pair whose keys stay keeps its bit, and a new
  // key is compared from the request ports straight, so that no compare waits for the grant.
  logic [1:0]  key_source [SLOTS];
  logic [63:0] key_port   [3];
  logic        port_eq_slot [3][SLOTS];
  logic        port_eq_port [3][3];

  always_comb begin
    key_port[0] = {tq_mac[0][47:8], tq_seq[0], tq_set[0]};
    key_port[1] = {tq_mac[1][47:8], tq_seq[1], tq_set[1]};
    key_port[2] = {xi_mac[47:8], xi_seq, xi_set};
    for (int p = 0; p < 3; p++) begin
      for (int t = 0; t < SLOTS; t++) begin
        port_eq_slot[p][t] = key_port[p] == {slot_tag[t], slot_set[t]};
      end
      for (int q = 0; q < 3; q++) begin
        port_eq_port[p][q] = key_port[p] == key_port[q];
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      key_source[s] = 2'd3;
      if (take_lookup[0] && alloc_slot[0] == SW'(s)) begin
        key_source[s] = 2'd0;
      end
      if (take_lookup[1] && alloc_slot[1] == SW'(s)) begin
        key_source[s] = 2'd1;
      end
      if (xi_take && s == XI) begin
        key_source[s] = 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_tag[s] <= tag_next[s];
      slot_set[s] <= set_next[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (key_source[s] != 2'd3 && key_source[t] != 2'd3) begin
          slot_eq[s][t] <= port_eq_port[key_source[s]][key_source[t]];
        end else if (key_source[s] != 2'd3) begin
          slot_eq[s][t] <= port_eq_slot[key_source[s]][t];
        end else if (key_source[t] != 2'd3) begin
          slot_eq[s][t] <= port_eq_slot[key_source[t]][s];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep: read one set in a free cycle, clear its expired ways in another

  // finish a set when its read finds nothing expired, or when its clear is done or cancelled
  assign sweep_next = ~flush
                    & (((sweep_state == SWEEP_READ) & rd2_valid & rd2_sweep & ~(|expired_any))
                       | ((sweep_state == SWEEP_CLEAR) & (sweep_cleared | (sweep_mask == '0))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_IDLE;
      sweep_set <= '0;
      sweep_mask <= '0;
      sweep_cleared <= 1'b0;
    end else if (flush) begin
      sweep_state <= SWEEP_IDLE;
      sweep_set <= '0;
      sweep_mask <= '0;
      sweep_cleared <= 1'b0;
    end else begin
      sweep_cleared <= sweep_clear_now;
      case (sweep_state)
        SWEEP_IDLE: begin
          if (rd1_valid && rd1_sweep) begin
            sweep_state <= SWEEP_READ;
          end
        end
        SWEEP_READ: begin
          if (rd2_valid && rd2_sweep) begin
            if (|expired_any) begin
              sweep_state <= SWEEP_CLEAR;
              sweep_mask <= expired;
            end else begin
              sweep_state <= SWEEP_IDLE;
              sweep_set <= sweep_set + 8'd1;
            end
          end
        end
        default: begin
          // a write into a way before the clear cancels that way's clear
          if (sweep_cleared || sweep_mask == '0) begin
            sweep_state <= SWEEP_IDLE;
            sweep_set <= sweep_set + 8'd1;
            sweep_mask <= '0;
          end else if (write_now && write_set == sweep_set) begin
            sweep_mask <= sweep_mask & ~write_onehot;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Answers, in request order per client

  logic [1:0] a1_valid;
  logic [1:0] a1_granted;
  logic [1:0] a1_delivered;
  logic [1:0] a2_valid;
  logic [1:0] a2_granted;
  logic [1:0] a2_delivered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_valid <= '0;
      a2_valid <= '0;
      a1_granted <= '0;
      a2_granted <= '0;
      a1_delivered <= '0;
      a2_delivered <= '0;
      ta_valid <= '0;
      ta_hit <= '0;
      ta_fwd_seen <= '0;
      ta_delivered <= '0;
      ta_granted <= '0;
    end else if (flush) begin
      a1_valid <= '0;
      a2_valid <= '0;
      a1_granted <= '0;
      a2_granted <= '0;
      a1_delivered <= '0;
      a2_delivered <= '0;
      ta_valid <= '0;
      ta_hit <= '0;
      ta_fwd_seen <= '0;
      ta_delivered <= '0;
      ta_granted <= '0;
    end else begin
      a1_valid <= take_commit | take_null;
      a1_granted <= granted & take_commit;
      a1_delivered <= commit_delivered & take_commit;
      a2_valid <= a1_valid;
      a2_granted <= a1_granted;
      a2_delivered <= a1_delivered;
      for (int c = 0; c < 2; c++) begin
        if (lookup_done && lookup_client == (c == 1)) begin
          ta_valid[c] <= 1'b1;
          ta_hit[c] <= answer_hit;
          ta_fwd_seen[c] <= (SIDE == 0) & answer_marks[c];
          ta_delivered[c] <= answer_marks[2];
          ta_granted[c] <= 1'b0;
        end else begin
          ta_valid[c] <= a2_valid[c];
          ta_hit[c] <= 1'b0;
          ta_fwd_seen[c] <= 1'b0;
          ta_delivered[c] <= a2_delivered[c];
          ta_granted[c] <= a2_granted[c];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cross-inserts out, from a register chain whose head drives the port

  logic [63:0] xo_entry [XO_DEPTH];
  logic [2:0]  xo_count_next;
  logic        xo_pop;
  logic [1:0]  xo_push;
  logic [2:0]  xo_fill [2];
  logic [63:0] xo_key  [2];

  assign xo_valid = xo_count != '0;
  assign xo_mac = xo_entry[0][63:16];
  assign xo_seq = xo_entry[0][15:0];
  assign xo_pop = xo_valid & xo_ready;
  assign xo_push = take_commit & granted;
  assign xo_count_next = xo_count - {2'b0, xo_pop} + {2'b0, xo_push[0]} + {2'b0, xo_push[1]};

  // place ring A's grant ahead of ring B's
  always_comb begin
    xo_fill[0] = xo_count - {2'b0, xo_pop};
    xo_fill[1] = xo_fill[0] + {2'b0, xo_push[0]};
    for (int c = 0; c < 2; c++) begin
      xo_key[c] = {slot_tag[commit_slot[c]][55:16],
                   slot_set[commit_slot[c]] ^ slot_tag[commit_slot[c]][7:0],
                   slot_tag[commit_slot[c]][15:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xo_count <= '0;
    end else if (flush) begin
      xo_count <= '0;
    end else begin
      xo_count <= xo_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < XO_DEPTH - 1; i++) begin
      if (xo_pop) begin
        xo_entry[i] <= xo_entry[i + 1];
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (xo_push[c]) begin
        xo_entry[xo_fill[c][1:0]] <= xo_key[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status

  always_comb begin
    idle = ~clearing & ~skid_valid & (xo_count == '0) & (a1_valid == '0) & (a2_valid == '0)
         & ~(rd1_valid & ~rd1_sweep) & ~(rd2_valid & ~rd2_sweep);
    for (int s = 0; s < SLOTS; s++) begin
      idle = idle & ~slot_live[s];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks

  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      // a commit always follows its own lookup
      for (int c = 0; c < 2; c++) begin
        assert (!(tq_valid[c] && tq_ready[c] && tq_op[c] == TQ_COMMIT)
                || slot_state[commit_slot[c]] != SLOT_FREE);
      end
      assert (xo_count <= 3'(XO_DEPTH));
      // two keys never claim one place, or an update write would erase the other's entry
      for (int s = 0; s < SLOTS; s++) begin
        for (int t = s + 1; t < SLOTS; t++) begin
          assert (!(slot_live[s] && slot_live[t] && slot_has_way[s] && slot_has_way[t]
                    && slot_set[s] == slot_set[t] && slot_way[s] == slot_way[t])
                  || slot_eq[s][t]);
        end
      end
    end
  end

  // check only once the reset has acted
  // The reset sets the flag. Before it a four-state simulator shows the reset, the flag and every
  // state as unknown, so the guard compares with 1 exactly.
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end else begin
      checks_on <= checks_on;
    end
  end

  // check the slot indices that read the compare set
  // skid_slot and w_slot carry no reset, and what they read counts only while skid_valid or w_valid
  // is set, so their checks wait for those. The port compares are read only where key_source is
  // not 3 (no new key), so that check can fail only on an unknown source.
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && checks_on === 1'b1) begin
      assert (rd2_slot < SW'(SLOTS));
      assert (!skid_valid || skid_slot < SW'(SLOTS));
      assert (!w_valid || w_slot < SW'(SLOTS));
      for (int s = 0; s < SLOTS; s++) begin
        assert (key_source[s] == 2'd3 || key_source[s] < 2'd3);
      end
    end
  end

endmodule
