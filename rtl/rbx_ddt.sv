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
  logic [3:0]  now;
  logic        tick;

  assign tick = ({1'b0, age_count} + 25'd1) >= {1'b0, cfg_age_tick};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_count <= '0;
      now <= '0;
    end else if (clear) begin
      age_count <= '0;
      now <= '0;
    end else if (tick) begin
      age_count <= '0;
      now <= now + 4'd1;
    end else begin
      age_count <= age_count + 24'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Table clear, one set a cycle in all ways

  logic       clearing;
  logic [7:0] clear_set;
  logic       flush;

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
    end else if (clearing && func_en) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'hFF) begin
        clearing <= 1'b0;
      end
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

  assign run = ~clearing & func_en;
  assign xo_room = xo_count <= 3'(XO_DEPTH - 2);

  // Ready depends on the table's registers and the client's own request only. A ring B
  // lookup that meets ring A's in the same cycle waits one cycle in the skid register, and
  // ring B takes nothing else meanwhile, so its answers stay in order.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      alloc_slot[c] = SW'(c * DEPTH) + SW'(alloc_ptr[c]);
      commit_slot[c] = SW'(c * DEPTH) + SW'(commit_ptr[c]);
      tq_set[c] = tq_mac[c][7:0] ^ tq_seq[c][7:0];
      case (tq_op[c])
        TQ_LOOKUP:
          tq_ready[c] = run & ~skid_valid & (slot_state[alloc_slot[c]] == SLOT_FREE);
        TQ_COMMIT:
          tq_ready[c] = run & ~(c == 1 & skid_valid)
                      & ((slot_state[commit_slot[c]] == SLOT_LOOKED & xo_room)
                         | slot_state[commit_slot[c]] == SLOT_FREE);
        default:
          tq_ready[c] = run & ~(c == 1 & skid_valid);
      endcase
      take_lookup[c] = tq_valid[c] & tq_ready[c] & (tq_op[c] == TQ_LOOKUP);
      take_commit[c] = tq_valid[c] & tq_ready[c] & (tq_op[c] == TQ_COMMIT)
                     & (slot_state[commit_slot[c]] == SLOT_LOOKED);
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

  // pick the writer from registers: the cross-insert, then the lowest client slot
  always_comb begin
    write_pending = 1'b0;
    writer = SW'(XI);
    if (slot_state[XI] == SLOT_WRITE) begin
      write_pending = 1'b1;
    end else begin
      for (int s = XI - 1; s >= 0; s--) begin
        if (slot_state[s] == SLOT_WRITE) begin
          write_pending = 1'b1;
          writer = SW'(s);
        end
      end
    end
  end

  assign write_set = slot_set[writer];
  assign write_insert = ~slot_has_way[writer];
  assign write_way = slot_has_way[writer] ? slot_way[writer] : slot_insert_way[writer];
  assign write_marks = slot_marks[writer];
  assign write_tag = slot_tag[writer];
  assign write_now = run & ~lookup_read & write_pending;
  assign sweep_clear_now = run & ~lookup_read & ~write_pending & (sweep_state == SWEEP_CLEAR);
  assign sweep_read_now = run & ~lookup_read & ~write_pending & (sweep_state == SWEEP_IDLE);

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
                 | (clearing & func_en);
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

  always_comb begin
    read_marks = '0;
    read_hit = 1'b0;
    read_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      entry_live[w] = way_q[w][E_VALID] & (4'(now - way_q[w][4:1]) <= cfg_forget);
      entry_match[w] = entry_live[w] & (way_q[w][63:8] == slot_tag[rd2_slot]);
      entry_place[w] = entry_match[w] & ~stale_now[w];
      expired[w] = way_q[w][E_VALID] & ~entry_live[w] & ~stale_now[w];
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

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      set_delivered[c] = slot_marks[commit_slot[c]][2] | others_marks[commit_slot[c]][2];
    end
    granted[0] = tq_deliver[0] & ~set_delivered[0];
    granted[1] = tq_deliver[1] & ~set_delivered[1]
               & ~(take_commit[0] & granted[0] & slot_eq[commit_slot[0]][commit_slot[1]]);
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
  always_comb begin
    pointer_write = 1'b0;
    pointer_set = write_set;
    pointer_value = (write_way == 2'(WAYS - 1)) ? 2'd0 : write_way + 2'd1;
    if (write_now && write_insert) begin
      pointer_write = 1'b1;
    end else if (sweep_clear_now) begin
      pointer_write = 1'b1;
      pointer_set = sweep_set;
      pointer_value = sweep_first;
    end
    pointer_read[0] = (pointer_write && pointer_set == rd2_set) ? pointer_value : pointer[rd2_set];
    pointer_read[1] = (pointer_write && pointer_set == xi_set) ? pointer_value : pointer[xi_set];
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
    end else if (pointer_write) begin
      pointer[pointer_set] <= pointer_value;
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
      if (pointer_write && slot_set[s] == pointer_set) begin
        insert_way_next[s] = pointer_value;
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

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_tag[s] <= tag_next[s];
      slot_set[s] <= set_next[s];
      for (int t = 0; t < SLOTS; t++) begin
        slot_eq[s][t] <= (tag_next[s] == tag_next[t]) & (set_next[s] == set_next[t]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep: read one set in a free cycle, clear its expired ways in another

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_IDLE;
      sweep_set <= '0;
      sweep_mask <= '0;
    end else if (flush) begin
      sweep_state <= SWEEP_IDLE;
      sweep_set <= '0;
      sweep_mask <= '0;
    end else begin
      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_read_now) begin
            sweep_state <= SWEEP_READ;
          end
        end
        SWEEP_READ: begin
          if (rd2_valid && rd2_sweep) begin
            if (|expired) begin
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
          if (sweep_clear_now || (sweep_mask & ~((write_now && write_set == sweep_set) ? write_onehot : '0)) == '0) begin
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
  logic [1:0] a2_valid;
  logic [1:0] a2_granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_valid <= '0;
      a2_valid <= '0;
      a1_granted <= '0;
      a2_granted <= '0;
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
      ta_valid <= '0;
      ta_hit <= '0;
      ta_fwd_seen <= '0;
      ta_delivered <= '0;
      ta_granted <= '0;
    end else begin
      a1_valid <= take_commit | take_null;
      a1_granted <= granted & take_commit;
      a2_valid <= a1_valid;
      a2_granted <= a1_granted;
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
          ta_delivered[c] <= 1'b0;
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

endmodule
