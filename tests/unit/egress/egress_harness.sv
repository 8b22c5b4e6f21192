// One egress port with its sources, cut-through feed and MAC

module egress_harness
  import rbx_pkg::*;
  import egress_tb_pkg::*;
#(
  parameter int PORT = RING_A
) (
  input  logic clk,
  output int   errors,
  output bit   done
);

  localparam bit RING = (PORT < 2);
  localparam int SOURCES = RING ? 3 : 2;
  localparam logic [3:0] OWN_LAN_ID = (PORT == LAN_B) ? LAN_ID_B : LAN_ID_A;
  localparam int CT_LIST = 3;

  typedef enum int {MAC_READY, MAC_HOLDS, MAC_STALL} mac_mode_t;
  typedef enum int {CT_OFF, CT_IDLE, CT_BOUNDARY, CT_STREAM} ct_mode_t;

  string name;

  // unit under test
  logic              rst_n;
  logic              clear;
  logic              close_req;
  logic              tx_idle;
  logic              rst_req;
  logic [2:0]        cfg_netid;
  logic [15:0]       cfg_stall;
  logic [63:0]       tx_tdata;
  logic [7:0]        tx_tkeep;
  logic              tx_tlast;
  logic              tx_tuser;
  logic              tx_tvalid;
  logic              tx_tready;
  logic [2:0]        s_valid;
  logic [2:0][63:0]  s_data;
  logic [2:0][7:0]   s_keep;
  logic [2:0]        s_first;
  logic [2:0]        s_last;
  frame_meta_t [2:0] s_meta;
  logic [2:0]        s_ready;
  logic [2:0]        s_drop;
  logic [2:0]        s_held;
  logic              ct_req;
  logic              ct_gnt;
  logic              ct_valid;
  logic [63:0]       ct_data;
  logic [7:0]        ct_keep;
  logic              ct_first;
  logic              ct_last;
  logic              ct_user;
  logic [7:0]        ev;

  rbx_egress #(
    .PORT (PORT)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .close_req (close_req),
    .tx_idle   (tx_idle),
    .rst_req   (rst_req),
    .cfg_netid (cfg_netid),
    .cfg_stall (cfg_stall),
    .tx_tdata  (tx_tdata),
    .tx_tkeep  (tx_tkeep),
    .tx_tlast  (tx_tlast),
    .tx_tuser  (tx_tuser),
    .tx_tvalid (tx_tvalid),
    .tx_tready (tx_tready),
    .s_valid   (s_valid),
    .s_data    (s_data),
    .s_keep    (s_keep),
    .s_first   (s_first),
    .s_last    (s_last),
    .s_meta    (s_meta),
    .s_ready   (s_ready),
    .s_drop    (s_drop),
    .s_held    (s_held),
    .ct_req    (ct_req),
    .ct_gnt    (ct_gnt),
    .ct_valid  (ct_valid),
    .ct_data   (ct_data),
    .ct_keep   (ct_keep),
    .ct_first  (ct_first),
    .ct_last   (ct_last),
    .ct_user   (ct_user),
    .scan_en   (1'b0),
    .ev        (ev)
  );

  // shared bench state
  int        cycle;
  FrameQueue source_queue[3];
  int        source_beat[3];
  FrameQueue expected[4];
  int        take_order[$];
  int        take_cycle[$];
  int        out_list[$];
  int        out_head_cycle[$];
  int        next_id;
  bit        break_input;
  bit        in_reset;
  bit        allow_closing;

  // counters
  int        intact;
  int        closings;
  int        drops;
  int        ev_frames;
  int        ev_skips;
  int        first_drop_cycle;

  // MAC
  mac_mode_t mac_mode;
  bit        in_frame;
  bit        mac_busy;
  int        hold_max;
  bytes_t    received;
  int        received_beats;
  bit        head_seen;
  int        head_cycle;
  int        frame_head_cycle;
  int        hold_target;
  int        hold_plan[$];
  int        head_holds[$];
  int        hold_waits;
  bit        held;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;
  logic        held_user;
  bit        measure_arm;
  bit        measuring;
  int        measure_idle;
  int        measure_busy;

  // cut-through feed
  ct_mode_t  ct_mode;
  Frame      ct_waiting[$];
  Frame      ct_granted_frames[$];
  Frame      ct_sending;
  int        ct_beat;
  int        ct_free_at;
  int        ct_next_at;
  int        ct_granted;
  int        ct_denied;
  bit        ct_must_grant;
  Frame      ct_asked;

  function automatic void fail(string text);
    errors++;
    if (errors <= 12) begin
      $display("ERROR [%s] cycle %0d: %s", name, cycle, text);
    end
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    for (int list = 0; list < 4; list++) begin
      total += expected[list].size();
    end
    for (int source = 0; source < 3; source++) begin
      total += source_queue[source].size();
    end
    return total + ct_waiting.size() + 32'(ct_req) + ct_granted_frames.size() + ((ct_sending != null) ? 1 : 0);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // buffered sources: a frame head waits for s_ready, then one beat a cycle
  always @(posedge clk) begin
    for (int source = 0; source < 3; source++) begin
      Frame f;
      if (in_reset) begin
        source_queue[source].clear();
        source_beat[source] = 0;
      end else if (s_valid[source] && s_ready[source]) begin
        if (s_drop[source]) begin
          fail($sformatf("source %0d sees s_ready and s_drop together", source));
        end
        f = source_queue[source].head();
        if (source_beat[source] == 0) begin
          take_order.push_back(source);
          take_cycle.push_back(cycle);
        end
        if (s_last[source]) begin
          void'(source_queue[source].pop());
          source_beat[source] = 0;
        end else begin
          source_beat[source]++;
        end
      end else if (s_valid[source] && s_first[source] && s_drop[source]) begin
        f = source_queue[source].pop();
        drops++;
        if (first_drop_cycle < 0) begin
          first_drop_cycle = cycle;
        end
        expected[f.list].remove(f);
      end else if (s_valid[source] && source_beat[source] > 0 && !rst_req && !(tx_tvalid && !mac_busy)) begin
        fail($sformatf("source %0d lost s_ready inside a frame with no frame head waiting", source));
      end else if (s_drop[source] && !(s_valid[source] && s_first[source])) begin
        fail($sformatf("source %0d sees s_drop without a frame head", source));
      end

      if (source < SOURCES && source_queue[source].size() > 0
          && (source_beat[source] > 0 || source_queue[source].head().ready_at <= cycle)) begin
        f = source_queue[source].head();
        s_valid[source] <= 1'b1;
        s_data[source] <= beat_data(f.data, source_beat[source]);
        s_keep[source] <= beat_keep(f.data, source_beat[source]);
        s_first[source] <= (source_beat[source] == 0);
        s_last[source] <= (source_beat[source] == beats_of(f.data) - 1);
        s_meta[source] <= f.meta;
      end else begin
        s_valid[source] <= 1'b0;
        s_first[source] <= 1'b0;
        s_last[source] <= 1'b0;
        s_data[source] <= '0;
        s_keep[source] <= '0;
        s_meta[source] <= '0;
      end
    end
  end

  // cut-through feed: a granted frame head arrives two cycles after ct_req
  always @(posedge clk) begin
    Frame f;
    if (ct_req) begin
      f = ct_asked;
      if (ct_gnt) begin
        ct_granted++;
        f.grant_cycle = cycle;
        expected[CT_LIST].push(f);
        ct_granted_frames.push_back(f);
        ct_free_at = cycle + 1 + beats_of(f.data);
        ct_next_at = cycle + beats_of(f.data) + ((ct_mode == CT_IDLE) ? $urandom_range(2, 20) : 0);
      end else begin
        ct_denied++;
        if (ct_must_grant) begin
          fail("cut-through request refused where it had priority");
        end
        f.ready_at = cycle + 1;
        f.list = 0;
        source_queue[0].push(f);
        expected[0].push(f);
      end
    end else if (ct_gnt && !in_reset) begin
      fail("ct_gnt without ct_req");
    end

    // send granted frames in order, each head two cycles after its grant
    if (ct_sending == null && ct_granted_frames.size() > 0 && cycle >= ct_granted_frames[0].grant_cycle + 1) begin
      ct_sending = ct_granted_frames.pop_front();
      ct_beat = 0;
    end
    if (ct_sending != null) begin
      ct_valid <= 1'b1;
      ct_first <= (ct_beat == 0);
      ct_last <= (ct_beat == beats_of(ct_sending.data) - 1);
      ct_data <= beat_data(ct_sending.data, ct_beat);
      ct_keep <= beat_keep(ct_sending.data, ct_beat);
      ct_user <= ct_sending.user && (ct_beat == beats_of(ct_sending.data) - 1);
      ct_beat++;
      if (ct_beat == beats_of(ct_sending.data)) begin
        ct_sending = null;
      end
    end else begin
      ct_valid <= 1'b0;
      ct_first <= 1'b0;
      ct_last <= 1'b0;
      ct_user <= 1'b0;
    end

    // ask for the next frame
    ct_req <= 1'b0;
    if (ct_waiting.size() > 0 && !ct_req && !in_reset && cycle + 1 >= ct_free_at - 1) begin
      bit ask;
      case (ct_mode)
        CT_IDLE: ask = !tx_tvalid && cycle >= ct_next_at;
        CT_BOUNDARY: ask = (s_valid & s_ready & s_last) != 3'b000;
        CT_STREAM: ask = (cycle + 1 >= ct_next_at);
        default: ask = 1'b0;
      endcase
      if (ask) begin
        ct_asked = ct_waiting.pop_front();
        ct_req <= 1'b1;
        if (ct_mode == CT_BOUNDARY) begin
          ct_mode = CT_STREAM;
        end
      end
    end
  end

  // compare a finished frame with the head of its list
  function automatic void finish_frame(bit user, bit closing);
    int found;
    Frame f;
    found = -1;
    for (int list = 0; list < 4; list++) begin
      if (expected[list].size() > 0 && found < 0) begin
        bit same;
        same = 1'b1;
        for (int i = 0; i < 6; i++) begin
          if (expected[list].head().wanted[i] != received[i]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          found = list;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("frame %02h%02h%02h from list %0d id %0d is not next on any list",
                     received[0], received[1], received[2], received[3], {received[4], received[5]}));
      return;
    end
    f = expected[found].pop();
    out_list.push_back(found);
    out_head_cycle.push_back(frame_head_cycle);

    if (closing) begin
      closings++;
      if (!allow_closing) begin
        fail($sformatf("frame id %0d from list %0d closed early after %0d beats", f.id, found, received_beats - 1));
      end
      if (f.cut_beats > 0 && received_beats - 1 != f.cut_beats) begin
        fail($sformatf("frame id %0d closed after %0d beats, expected %0d", f.id, received_beats - 1, f.cut_beats));
      end
      for (int i = 0; i < 8 * (received_beats - 1); i++) begin
        if (i >= f.wanted.size() || received[i] != f.wanted[i]) begin
          fail($sformatf("closed frame id %0d differs at byte %0d", f.id, i));
          break;
        end
      end
      return;
    end

    intact++;
    if (f.cut_beats > 0) begin
      fail($sformatf("frame id %0d went out whole, expected a closing beat", f.id));
    end
    if (received.size() != f.wanted.size()) begin
      fail($sformatf("frame id %0d from list %0d has %0d bytes, expected %0d", f.id, found,
                     received.size(), f.wanted.size()));
    end else begin
      for (int i = 0; i < received.size(); i++) begin
        if (received[i] != f.wanted[i]) begin
          fail($sformatf("frame id %0d from list %0d (%0d bytes, vlan %0d) differs at byte %0d: %02h, expected %02h",
                         f.id, found, received.size(), f.vlan, i, received[i], f.wanted[i]));
          break;
        end
      end
    end
    if (user != f.user) begin
      fail($sformatf("frame id %0d tuser %0d, expected %0d", f.id, user, f.user));
    end
    if (found == CT_LIST && mac_mode == MAC_READY && frame_head_cycle - f.grant_cycle != 3) begin
      fail($sformatf("cut-through head at the port %0d cycles after ct_gnt", frame_head_cycle - f.grant_cycle));
    end
  endfunction

  // MAC: takes every beat inside a frame and may wait taken_first taking a head
  always @(posedge clk) begin
    if (held && rst_n) begin
      if (!tx_tvalid) begin
        fail("tx_tvalid dropped taken_first the beat was taken");
      end else if (tx_tdata != held_data || tx_tkeep != held_keep || tx_tlast != held_last || tx_tuser != held_user) begin
        fail("beat changed while the MAC held it");
      end
    end

    if (tx_tvalid && !in_frame && !head_seen) begin
      head_seen = 1'b1;
      head_cycle = cycle;
    end

    if (tx_tvalid && tx_tready) begin
      if (!in_frame) begin
        received.delete();
        received_beats = 0;
        frame_head_cycle = head_cycle;
        head_seen = 1'b0;
        head_holds.push_back(hold_waits);
        hold_target = (hold_plan.size() > 0) ? hold_plan.pop_front() : $urandom_range(0, hold_max);
        hold_waits = 0;
      end
      if (!tx_tlast && tx_tkeep != 8'hFF) begin
        fail($sformatf("tkeep %02h inside a frame", tx_tkeep));
      end
      if (tx_tlast && (tx_tkeep == 8'h00 || ((tx_tkeep + 8'h01) & tx_tkeep) != 8'h00)) begin
        fail($sformatf("tkeep %02h on a last beat", tx_tkeep));
      end
      if (tx_tuser && !tx_tlast) begin
        fail("tuser on a beat that is not last");
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (tx_tkeep[lane]) begin
          received.push_back(tx_tdata[8 * lane +: 8]);
        end
      end
      received_beats++;
      if (tx_tlast) begin
        in_frame = 1'b0;
        finish_frame(tx_tuser, tx_tuser && tx_tkeep == 8'h01 && tx_tdata == 64'h0);
      end else begin
        in_frame = 1'b1;
      end
    end else if (in_frame) begin
      fail("gap inside a transmitted frame");
      in_frame = 1'b0;
    end

    held = tx_tvalid && !tx_tready;
    held_data = tx_tdata;
    held_keep = tx_tkeep;
    held_last = tx_tlast;
    held_user = tx_tuser;
    if (held && !in_frame) begin
      hold_waits++;
    end

    // occupancy from the first beat of a run to the end of its last frame
    if (measure_arm && tx_tvalid) begin
      measure_arm = 1'b0;
      measuring = 1'b1;
    end
    if (measuring) begin
      if (tx_tvalid) begin
        measure_busy++;
      end else begin
        measure_idle++;
      end
      if (tx_tvalid && tx_tready && tx_tlast && outstanding() == 0) begin
        measuring = 1'b0;
      end
    end

    // events
    if (ev[EV_TX_FRAME]) begin
      ev_frames++;
    end
    if (ev[EV_TX_SKIP]) begin
      ev_skips++;
    end
    if ((ev & ~((8'h1 << EV_TX_FRAME) | (8'h1 << EV_TX_SKIP))) != 8'h00) begin
      fail($sformatf("unexpected event bits %02h", ev));
    end

    mac_busy <= in_frame;

    // ready for the next cycle
    if (in_frame) begin
      tx_tready <= 1'b1;
    end else begin
      case (mac_mode)
        MAC_HOLDS: tx_tready <= (hold_waits >= hold_target);
        MAC_STALL: tx_tready <= 1'b0;
        default: tx_tready <= 1'b1;
      endcase
    end
  end

  // s_held follows any held head by one cycle, for every used source
  // The shown head is told apart by its first bytes, which are the head of exactly one list.
  // A planted fault can narrow what is seen to the shown buffered source, or hide the cycle
  // after a held cut-through head, and either must fail.
  localparam logic [2:0] USED = RING ? 3'b111 : 3'b011;
  string      planted_held;
  bit         held_known;
  logic [2:0] held_want;
  int         held_list;
  bit         beat_open;
  int         settle;
  int         held_buffered;
  int         held_cut_through;

  function automatic int shown_list();
    for (int list = 0; list < 4; list++) begin
      if (expected[list].size() > 0) begin
        bit same;
        same = 1'b1;
        for (int i = 0; i < 6; i++) begin
          if (expected[list].head().wanted[i] != tx_tdata[8 * i +: 8]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          return list;
        end
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    logic [2:0] seen;
    int         list;
    seen = s_held;
    if (planted_held == "source" && held_list >= 0 && held_list != CT_LIST) begin
      seen = s_held & (3'b001 << held_list);
    end else if (planted_held == "cut_through" && held_list == CT_LIST) begin
      seen = 3'b000;
    end
    if (held_known && seen !== held_want) begin
      fail($sformatf("s_held %b, expected %b after the cycle before", seen, held_want));
    end

    // judge this cycle for the next
    held_known = settle >= 3;
    held_want = 3'b000;
    held_list = -1;
    if (tx_tvalid && !tx_tready && !beat_open && held_known) begin
      list = shown_list();
      if (list < 0) begin
        fail("a held head matches no list");
        held_known = 1'b0;
      end else begin
        held_want = USED;
        held_list = list;
        if (list == CT_LIST) begin
          held_cut_through++;
        end else begin
          held_buffered++;
        end
      end
    end
    if (settle == 0) begin
      beat_open = 1'b0;
    end else if (tx_tvalid && tx_tready) begin
      beat_open = !tx_tlast;
    end
    settle = (in_reset || rst_n !== 1'b1 || rst_req || clear) ? 0 : settle + 1;
  end

  // bench helpers
  // move to just after the next clock edges, where the bench changes inputs
  task automatic step(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  function automatic Frame new_frame(int list, int len, bit vlan);
    Frame f;
    int id;
    logic [3:0] lan_id;
    id = next_id;
    next_id++;
    if (list == CT_LIST || (RING && list == 0) || !RING) begin
      f = make_hsr(list, id, len, vlan, {3'($urandom_range(1, 7)), 1'($urandom())}, 16'($urandom()));
      f.wanted = RING ? f.data : hsr_to_prp(f.data, OWN_LAN_ID);
    end else begin
      // either LAN identity from either LAN buffer, since the LAN bit follows the trailer
      lan_id = $urandom_range(0, 1) ? LAN_ID_B : LAN_ID_A;
      f = make_prp(list, id, len, vlan, lan_id, 16'($urandom()));
      f.wanted = prp_to_hsr(f.data, cfg_netid, lan_id == LAN_ID_B);
    end
    return f;
  endfunction

  function automatic void offer(Frame f, int ready_at);
    f.ready_at = ready_at;
    source_queue[f.list].push(f);
    expected[f.list].push(f);
  endfunction

  task automatic wait_drained(string what, int limit);
    int waited;
    waited = 0;
    while ((outstanding() > 0 || in_frame || !tx_idle) && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: traffic did not drain (%0d frames left)", what, outstanding()));
    end
    step(4);
  endtask

  task automatic check_events(string what);
    step(3);
    if (ev_frames != intact) begin
      fail($sformatf("%s: %0d EV_TX_FRAME for %0d frames sent", what, ev_frames, intact));
    end
    if (ev_skips != drops + closings) begin
      fail($sformatf("%s: %0d EV_TX_SKIP for %0d dropped and %0d closed", what, ev_skips, drops, closings));
    end
  endtask

  task automatic clear_counts();
    intact = 0;
    closings = 0;
    drops = 0;
    ev_frames = 0;
    ev_skips = 0;
    first_drop_cycle = -1;
    take_order.delete();
    take_cycle.delete();
    out_list.delete();
    out_head_cycle.delete();
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    rst_req = 1'b1;
    in_reset = 1'b1;
    step(6);
    in_reset = 1'b0;
    rst_req = 1'b0;
    step(2);
    rst_n = 1'b1;
    step(4);
  endtask

  // tests
  task automatic test_translate();
    int count;
    int ready;
    allow_closing = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      ready = cycle + 10;
      for (count = 0; count < 120; count++) begin
        bit vlan;
        Frame f;
        vlan = (count % 2 == 1) ^ (count >= 17 && $urandom_range(0, 1) == 1);
        f = new_frame(source, pick_length(count, vlan), vlan);
        if (break_input && count == 40) begin
          f.data[30] = f.data[30] ^ 8'h10;
        end
        ready += $urandom_range(0, 40);
        offer(f, ready);
      end
    end
    wait_drained("translate", 200000);
    $display("[%s] translate: %0d frames checked byte for byte against the reference, FCS included", name, intact);
    check_events("translate");
  endtask

  task automatic test_back_to_back();
    int idle;
    int expect_next;
    int lan_frames;
    allow_closing = 1'b0;
    for (int round = 0; round < 2; round++) begin
      clear_counts();
      for (int source = 0; source < SOURCES; source++) begin
        int frames;
        frames = (RING && source == 0) ? 8 : 16;
        for (int n = 0; n < frames; n++) begin
          bit vlan;
          vlan = $urandom_range(0, 1);
          offer(new_frame(source, (round == 0) ? 64 : $urandom_range(64, 160), vlan), cycle + 2);
        end
      end
      measure_idle = 0;
      measure_busy = 0;
      measure_arm = 1'b1;
      wait_drained("back-to-back", 20000);
      if (measure_idle != 0) begin
        fail($sformatf("back-to-back: %0d idle cycles between frames", measure_idle));
      end
      $display("[%s] back-to-back round %0d: %0d frames, %0d busy and %0d idle cycles, occupancy %0d.%02d%%",
               name, round, intact, measure_busy, measure_idle,
               (10000 * measure_busy / (measure_busy + measure_idle)) / 100,
               (10000 * measure_busy / (measure_busy + measure_idle)) % 100);

      // ring: waiting pass-through first, then LAN A and LAN B in turn; LAN: ring A and ring B in turn
      lan_frames = 0;
      for (int i = 0; i < take_order.size(); i++) begin
        if (RING && i < 8) begin
          if (take_order[i] != 0) begin
            fail($sformatf("back-to-back: take %0d from source %0d taken_first the waiting pass-through", i, take_order[i]));
          end
        end else begin
          if (lan_frames > 0 && take_order[i] == take_order[i - 1]) begin
            fail($sformatf("back-to-back: source %0d twice in a row at take %0d", take_order[i], i));
          end
          lan_frames++;
        end
      end
      check_events("back-to-back");
    end
  endtask

  task automatic test_holds();
    int ready;
    allow_closing = 1'b0;
    mac_mode = MAC_HOLDS;
    hold_max = 30;
    for (int source = 0; source < SOURCES; source++) begin
      ready = cycle + 5;
      for (int n = 0; n < 60; n++) begin
        bit vlan;
        vlan = $urandom_range(0, 1);
        ready += $urandom_range(0, 12);
        offer(new_frame(source, pick_length(n, vlan), vlan), ready);
      end
    end
    wait_drained("holds", 100000);
    mac_mode = MAC_READY;
    hold_max = 4;
    $display("[%s] holds: %0d frames whole with the MAC waiting up to 30 cycles at each head", name, intact);
    check_events("holds");
  endtask

  task automatic test_cut_through();
    Frame f;
    int taken_first;
    int first_ct;
    allow_closing = 1'b0;

    // idle port: every request is granted, head at the port 3 cycles later
    ct_mode = CT_IDLE;
    ct_must_grant = 1'b1;
    ct_next_at = cycle + 4;
    for (int n = 0; n < 8; n++) begin
      bit vlan;
      vlan = n[0];
      f = new_frame(CT_LIST, pick_length(n * 3, vlan), vlan);
      f.user = (n == 5);
      ct_waiting.push_back(f);
    end
    wait_drained("cut-through on an idle port", 20000);
    if (ct_granted != 8) begin
      fail($sformatf("idle port granted %0d of 8 cut-through frames", ct_granted));
    end
    $display("[%s] cut-through: %0d frames granted on an idle port, head 3 cycles after ct_gnt", name, ct_granted);
    check_events("cut-through idle");

    // a request at a frame boundary wins over ready buffered frames; a stream of them follows
    clear_counts();
    ct_granted = 0;
    for (int source = 1; source < 3; source++) begin
      for (int n = 0; n < 10; n++) begin
        bit vlan;
        vlan = $urandom_range(0, 1);
        offer(new_frame(source, $urandom_range(64, 120), vlan), cycle + 2);
      end
    end
    for (int n = 0; n < 6; n++) begin
      bit vlan;
      vlan = $urandom_range(0, 1);
      f = new_frame(CT_LIST, (n == 2) ? 71 : $urandom_range(64, 140), vlan);
      f.user = (n == 3);
      ct_waiting.push_back(f);
    end
    ct_mode = CT_BOUNDARY;
    measure_idle = 0;
    measure_busy = 0;
    measure_arm = 1'b1;
    wait_drained("cut-through at a boundary", 20000);
    if (ct_granted != 6) begin
      fail($sformatf("boundary: %0d of 6 cut-through frames granted", ct_granted));
    end
    if (measure_idle != 0) begin
      fail($sformatf("boundary: %0d idle cycles around the cut-through frames", measure_idle));
    end
    first_ct = -1;
    foreach (out_list[i]) begin
      if (out_list[i] == CT_LIST && first_ct < 0) begin
        first_ct = i;
      end
    end
    for (int i = first_ct; i >= 0 && i < first_ct + 6 && i < out_list.size(); i++) begin
      if (out_list[i] != CT_LIST) begin
        fail("boundary: a buffered frame went out inside the cut-through stream");
      end
    end
    $display("[%s] cut-through: granted at a frame boundary, 6 back-to-back, buffered frames follow with %0d idle cycles",
             name, measure_idle);
    check_events("cut-through boundary");

    // a refused request waits in the buffer and goes taken_first the LAN frames
    clear_counts();
    ct_mode = CT_OFF;
    ct_must_grant = 1'b0;
    ct_denied = 0;
    for (int source = 1; source < 3; source++) begin
      for (int n = 0; n < 6; n++) begin
        offer(new_frame(source, 200, 1'b0), cycle + 2);
      end
    end
    while (!(s_valid[1] && s_ready[1] && !s_first[1])) begin
      step(1);
    end
    ct_waiting.push_back(new_frame(CT_LIST, 64, 1'b0));
    ct_free_at = 0;
    ct_mode = CT_STREAM;
    ct_next_at = cycle + 2;
    step(3);
    taken_first = take_order.size();
    ct_mode = CT_OFF;
    wait_drained("refused cut-through", 20000);
    if (ct_denied != 1) begin
      fail("refused: a request inside a buffered frame was granted");
    end else if (take_order.size() <= taken_first || take_order[taken_first] != 0) begin
      fail("refused: the waiting pass-through frame was not next");
    end
    $display("[%s] cut-through: refused inside a buffered frame, then sent first as waiting pass-through", name);
    check_events("cut-through refused");

    // a cut-through frame longer than its LSDU is closed where the next frame was planned
    clear_counts();
    allow_closing = 1'b1;
    ct_granted = 0;
    for (int n = 0; n < 4; n++) begin
      offer(new_frame(1, 64, 1'b0), cycle + 2);
    end
    f = new_frame(CT_LIST, 64, 1'b0);
    ct_waiting.push_back(f);
    f = new_frame(CT_LIST, 128, 1'b0);
    f.data[15] = 8'd46;
    f.wanted = f.data;
    f.cut_beats = 7;
    ct_waiting.push_back(f);
    ct_mode = CT_BOUNDARY;
    wait_drained("cut-through longer than its tag", 20000);
    ct_mode = CT_OFF;
    if (ct_granted != 2 || closings != 1) begin
      fail($sformatf("long cut-through: %0d granted, %0d closed", ct_granted, closings));
    end
    $display("[%s] cut-through: a frame longer than its tag says is closed after 7 beats", name);
    check_events("cut-through long");

    // the MAC may keep a cut-through head waiting up to 8 cycles
    clear_counts();
    allow_closing = 1'b0;
    ct_must_grant = 1'b1;
    ct_granted = 0;
    mac_mode = MAC_HOLDS;
    hold_max = 8;
    for (int n = 0; n < 20; n++) begin
      bit vlan;
      vlan = $urandom_range(0, 1);
      ct_waiting.push_back(new_frame(CT_LIST, pick_length(n + 17, vlan), vlan));
    end
    ct_mode = CT_IDLE;
    ct_next_at = cycle + 2;
    wait_drained("cut-through held", 40000);
    mac_mode = MAC_READY;
    hold_max = 4;
    $display("[%s] cut-through: %0d frames whole with the MAC waiting up to 8 cycles at each head", name, intact);
    check_events("cut-through held");

    // a longer wait closes a cut-through frame, which has no way to pause
    clear_counts();
    allow_closing = 1'b1;
    f = new_frame(CT_LIST, 300, 1'b0);
    f.cut_beats = 1;
    ct_waiting.push_back(f);
    mac_mode = MAC_STALL;
    ct_next_at = cycle + 2;
    while (!(tx_tvalid && !tx_tready)) begin
      step(1);
    end
    step(12);
    mac_mode = MAC_READY;
    wait_drained("cut-through held long", 20000);
    ct_mode = CT_OFF;
    ct_must_grant = 1'b0;
    if (closings != 1) begin
      fail("cut-through held long: the frame was not closed");
    end
    $display("[%s] cut-through: a head held 12 cycles is closed after it", name);
    check_events("cut-through held long");
    allow_closing = 1'b0;
  endtask

  // a cut-through frame keeps its whole hold allowance right behind a held frame
  task automatic test_held_behind();
    int pairs [3][2];
    int granted;
    Frame f;
    allow_closing = 1'b0;
    ct_must_grant = 1'b0;
    mac_mode = MAC_HOLDS;
    hold_max = 0;

    // two 200-byte cut-through frames back to back, the first head held h1 and the second h2 cycles
    pairs = '{'{1, 8}, '{2, 7}, '{2, 8}};
    for (int p = 0; p < 3; p++) begin
      clear_counts();
      head_holds.delete();
      ct_granted = 0;
      ct_denied = 0;
      hold_target = pairs[p][0];
      hold_plan.push_back(pairs[p][1]);
      ct_waiting.push_back(new_frame(CT_LIST, 200, 1'b0));
      ct_waiting.push_back(new_frame(CT_LIST, 200, 1'b0));
      ct_free_at = 0;
      ct_next_at = cycle + 2;
      ct_mode = CT_STREAM;
      wait_drained("held behind", 5000);
      ct_mode = CT_OFF;
      if (intact != 2 || head_holds.size() != 2) begin
        fail($sformatf("held behind: %0d of 2 frames whole", intact));
      end else if (head_holds[0] != pairs[p][0] || head_holds[1] != pairs[p][1]) begin
        fail($sformatf("held behind: heads held %0d and %0d cycles, planned %0d and %0d", head_holds[0],
                       head_holds[1], pairs[p][0], pairs[p][1]));
      end
      $display("[%s] held behind: heads held %0d and %0d cycles, %0d granted, %0d waited, %0d of 2 frames whole",
               name, pairs[p][0], pairs[p][1], ct_granted, ct_denied, intact);
      check_events("held behind");
    end

    // a cut-through frame asked for 0 to 5 cycles after the end of a buffered frame whose head was held
    granted = 0;
    for (int h = 1; h <= 8; h += 3) begin
      for (int delay = 0; delay <= 5; delay++) begin
        clear_counts();
        ct_granted = 0;
        hold_target = h;
        hold_plan.push_back(8);
        offer(new_frame(1, 64, 1'b0), cycle + 2);
        while (!(s_valid[1] && s_ready[1] && s_last[1])) begin
          step(1);
        end
        step(delay);
        ct_waiting.push_back(new_frame(CT_LIST, 200, 1'b0));
        ct_free_at = 0;
        ct_next_at = cycle;
        ct_mode = CT_STREAM;
        wait_drained("behind a held buffered frame", 5000);
        ct_mode = CT_OFF;
        if (intact != 2) begin
          fail($sformatf("behind a buffered head held %0d cycles: %0d of 2 frames whole", h, intact));
        end
        granted += ct_granted;
        check_events("behind a held buffered frame");
      end
    end
    $display("[%s] held behind: 18 cut-through heads held 8 cycles behind buffered heads held 1, 4 or 7, %0d granted",
             name, granted);
    if (granted == 0) begin
      fail("held behind: no cut-through frame was granted right behind a held buffered frame");
    end

    // on an idle port a 9-beat cut-through frame outlasts any hold short of a stall, a 10-beat one 8 cycles
    clear_counts();
    hold_target = 300;
    ct_waiting.push_back(new_frame(CT_LIST, 72, 1'b0));
    ct_free_at = 0;
    ct_next_at = cycle + 2;
    ct_mode = CT_IDLE;
    wait_drained("9-beat frame held", 5000);
    ct_mode = CT_OFF;
    if (intact != 1 || closings != 0) begin
      fail("held behind: a 9-beat cut-through frame held 300 cycles was not sent whole");
    end
    $display("[%s] held behind: a 72-byte cut-through frame whole after a hold of 300 cycles", name);
    check_events("9-beat frame held");
    clear_counts();
    allow_closing = 1'b1;
    hold_target = 9;
    f = new_frame(CT_LIST, 80, 1'b0);
    f.cut_beats = 1;
    ct_waiting.push_back(f);
    ct_next_at = cycle + 2;
    ct_mode = CT_IDLE;
    wait_drained("10-beat frame held", 5000);
    ct_mode = CT_OFF;
    if (closings != 1) begin
      fail("held behind: an 80-byte cut-through frame held 9 cycles was not closed");
    end
    $display("[%s] held behind: an 80-byte cut-through frame held 9 cycles is closed", name);
    check_events("10-beat frame held");
    allow_closing = 1'b0;
    mac_mode = MAC_READY;
    hold_max = 4;
  endtask

  task automatic test_stall();
    int shown_at;
    int sent_before;
    allow_closing = 1'b1;
    cfg_stall = 16'd40;
    step(2);

    // a stall: queued frames are skipped, the shown frame gets a closing beat
    for (int source = 0; source < SOURCES; source++) begin
      for (int n = 0; n < 10; n++) begin
        offer(new_frame(source, $urandom_range(64, 300), 1'b0), cycle + 2);
      end
    end
    step(60);
    mac_mode = MAC_STALL;
    while (!(tx_tvalid && !tx_tready && !in_frame)) begin
      step(1);
    end
    shown_at = cycle;
    sent_before = intact;
    for (int n = 0; n < 300; n++) begin
      if (n % 50 == 10) begin
        offer(new_frame($urandom_range(0, SOURCES - 1), 64, 1'b0), cycle + 1);
      end
      if (RING && n == 200) begin
        ct_must_grant = 1'b0;
        ct_denied = 0;
        ct_waiting.push_back(new_frame(CT_LIST, 64, 1'b0));
        ct_free_at = 0;
        ct_next_at = cycle + 2;
        ct_mode = CT_STREAM;
      end
      if (RING && n == 203) begin
        ct_mode = CT_OFF;
      end
      step(1);
    end
    if (!tx_idle) begin
      fail("stall: tx_idle low with only the stalled head left");
    end
    if (first_drop_cycle < 0) begin
      fail("stall: no frame was skipped");
    end else if (first_drop_cycle - shown_at != 41) begin
      fail($sformatf("stall: first skip %0d cycles after the head was shown", first_drop_cycle - shown_at));
    end
    if (RING && ct_denied != 1) begin
      fail("stall: a cut-through request was granted to a stalled port");
    end
    mac_mode = MAC_READY;
    wait_drained("stall", 20000);
    if (closings != 1) begin
      fail($sformatf("stall: %0d frames closed, expected 1", closings));
    end
    $display("[%s] stall: %0d frames skipped after %0d cycles, the shown frame closed when taken", name, drops,
             first_drop_cycle - shown_at);
    check_events("stall");

    // a wait one cycle short of a stall loses nothing
    clear_counts();
    for (int n = 0; n < 6; n++) begin
      offer(new_frame(0, 200, 1'b0), cycle + 2);
    end
    step(40);
    mac_mode = MAC_STALL;
    while (!(tx_tvalid && !tx_tready && !in_frame)) begin
      step(1);
    end
    step(39);
    mac_mode = MAC_READY;
    wait_drained("long wait", 20000);
    if (closings != 0 || drops != 0) begin
      fail($sformatf("long wait: %0d closed and %0d skipped, expected none", closings, drops));
    end
    $display("[%s] stall: a head held 40 cycles, the stall limit, goes out whole and nothing is skipped", name);
    check_events("long wait");
    cfg_stall = 16'h1000;
    allow_closing = 1'b0;
  endtask

  task automatic test_reset();
    int limit;
    allow_closing = 1'b1;
    for (int round = 0; round < 4; round++) begin
      clear_counts();
      for (int source = 0; source < SOURCES; source++) begin
        for (int n = 0; n < 4; n++) begin
          offer(new_frame(source, $urandom_range(300, 600), 1'b0), cycle + 2);
        end
      end
      if (RING && round == 3) begin
        ct_mode = CT_IDLE;
        ct_must_grant = 1'b0;
        ct_next_at = cycle + 1;
        ct_waiting.push_back(new_frame(CT_LIST, 600, 1'b0));
      end

      // request the reset some beats into a frame, then reset the core as the control unit does
      limit = $urandom_range(3, 30);
      while (!(in_frame && received_beats == limit)) begin
        step(1);
      end
      rst_req = 1'b1;
      step(8);
      if (tx_tvalid || in_frame) begin
        fail("reset: the port is still sending 8 cycles after rst_req");
      end
      if (closings != 1) begin
        fail($sformatf("reset: %0d closing beats, expected 1", closings));
      end
      check_events("reset");
      rst_n = 1'b0;
      in_reset = 1'b1;
      for (int list = 0; list < 4; list++) begin
        expected[list].clear();
      end
      ct_waiting.delete();
      ct_granted_frames.delete();
      ct_sending = null;
      ct_mode = CT_OFF;
      step(10);
      if (tx_tvalid) begin
        fail("reset: tx_tvalid high during reset");
      end
      in_reset = 1'b0;
      rst_req = 1'b0;
      step(8);
      rst_n = 1'b1;
      step(4);
      ev_frames = 0;
      ev_skips = 0;
      intact = 0;
      closings = 0;

      // traffic after the reset is whole
      for (int n = 0; n < 6; n++) begin
        offer(new_frame($urandom_range(0, SOURCES - 1), $urandom_range(64, 200), 1'b1), cycle + 1);
      end
      wait_drained("after reset", 20000);
      if (closings != 0 || intact != 6) begin
        fail($sformatf("after reset: %0d whole and %0d closed frames", intact, closings));
      end
      check_events("after reset");
    end
    $display("[%s] reset: 4 resets in mid-frame, each frame closed with one closing beat, traffic whole after", name);
    allow_closing = 1'b0;
  endtask

  task automatic test_close();
    int taken_before;
    allow_closing = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      for (int n = 0; n < 8; n++) begin
        offer(new_frame(source, $urandom_range(64, 200), 1'b0), cycle + 2);
      end
    end
    step(50);
    close_req = 1'b1;
    step(2);
    taken_before = take_order.size();
    step(60);
    if (take_order.size() != taken_before) begin
      fail("close: a frame started after close_req");
    end
    if (!tx_idle || tx_tvalid) begin
      fail("close: the port is not idle with close_req held");
    end

    // clear while closed, as after MBIST
    clear = 1'b1;
    step(4);
    clear = 1'b0;
    step(4);
    close_req = 1'b0;
    wait_drained("close", 20000);
    $display("[%s] close: no frame started while closed, %0d frames whole after reopening and clear", name, intact);
    check_events("close");
  endtask

  // run the chosen test
  initial begin
    string test;
    name = (PORT == RING_A) ? "ring_a" : (PORT == RING_B) ? "ring_b" : (PORT == LAN_A) ? "lan_a" : "lan_b";
    errors = 0;
    done = 1'b0;
    cycle = 0;
    next_id = 1;
    mac_mode = MAC_READY;
    hold_max = 4;
    ct_mode = CT_OFF;
    ct_sending = null;
    ct_free_at = 0;
    ct_next_at = 0;
    ct_granted = 0;
    ct_denied = 0;
    ct_must_grant = 1'b0;
    break_input = $test$plusargs("break");
    held_list = -1;
    if (!$value$plusargs("planted_held=%s", planted_held)) begin
      planted_held = "";
    end
    for (int list = 0; list < 4; list++) begin
      expected[list] = new();
    end
    for (int source = 0; source < 3; source++) begin
      source_queue[source] = new();
    end
    clear_counts();
    clear = 1'b0;
    close_req = 1'b0;
    cfg_netid = 3'd5;
    cfg_stall = 16'h1000;
    if (!$value$plusargs("test=%s", test)) begin
      test = "translate";
    end
    power_up();

    case (test)
      "translate": test_translate();
      "back_to_back": test_back_to_back();
      "holds": test_holds();
      "cut_through": begin
        if (RING) begin
          test_cut_through();
        end else begin
          $display("[%s] cut-through: not used on a LAN port", name);
        end
      end
      "held_behind": begin
        if (RING) begin
          test_held_behind();
        end else begin
          $display("[%s] held behind: not used on a LAN port", name);
        end
      end
      "stall": test_stall();
      "reset": test_reset();
      "close": test_close();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("[%s] s_held: %0d cycles of held buffered heads and %0d of held cut-through heads, each checked a cycle later",
             name, held_buffered, held_cut_through);
    if (test == "holds" && held_buffered == 0) begin
      fail("holds: no buffered head was held, so s_held went unchecked");
    end
    if (test == "held_behind" && RING && held_cut_through == 0) begin
      fail("held behind: no cut-through head was held, so s_held went unchecked there");
    end
    done = 1'b1;
  end

endmodule
