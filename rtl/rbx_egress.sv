// Egress re-framer

module rbx_egress
  import rbx_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              close_req,
  output logic              tx_idle,
  input  logic              rst_req,
  input  logic [2:0]        cfg_netid,
  input  logic [15:0]       cfg_stall,
  // MAC transmit
  output logic [63:0]       tx_tdata,
  output logic [7:0]        tx_tkeep,
  output logic              tx_tlast,
  output logic              tx_tuser,
  output logic              tx_tvalid,
  input  logic              tx_tready,
  // buffered sources
  input  logic [2:0]        s_valid,
  input  logic [2:0][63:0]  s_data,
  input  logic [2:0][7:0]   s_keep,
  input  logic [2:0]        s_first,
  input  logic [2:0]        s_last,
  input  frame_meta_t [2:0] s_meta,
  output logic [2:0]        s_ready,
  output logic [2:0]        s_drop,
  input  logic [2:0]        s_over,
  input  logic [2:0]        s_skip,
  output logic [2:0]        s_held,
  // cut-through
  input  logic              ct_req,
  output logic              ct_gnt,
  input  logic              ct_valid,
  input  logic [63:0]       ct_data,
  input  logic [7:0]        ct_keep,
  input  logic              ct_first,
  input  logic              ct_last,
  input  logic              ct_user,
  // test
  input  logic              scan_en,
  output logic [7:0]        ev
);

  localparam bit RING = (PORT < 2);
  localparam int LATENCY = RING ? 3 : 4;
  localparam logic [2:0] USED = RING ? 3'b111 : 3'b011;
  localparam logic [3:0] LAN_ID = (PORT == LAN_B) ? LAN_ID_B : LAN_ID_A;
  localparam int HOLD_DEPTH = RING ? 8 : 4;

  logic        reset_seen;
  logic        clear_seen;
  logic        close_seen;
  logic [2:0]  netid;
  logic [15:0] stall_limit;
  logic        flush;

  logic [2:0]  head;
  logic [2:0]  offer;
  logic [2:0]  pick;
  logic        lan_turn;
  logic        frame_active;
  logic [2:0]  sel;
  logic [2:0]  sel_now;
  logic [63:0] in_data;
  logic [7:0]  in_keep;
  logic        in_first;
  logic        in_last;
  frame_meta_t in_meta;
  logic        take;
  logic        commit;
  logic        room;
  logic [4:0]  backlog;
  logic [1:0]  frame_beats;
  logic [3:0]  port_beats;
  logic        grant;
  logic        pause;
  logic [2:0]  drop_from;
  logic        shown_buffered;
  logic        abandon;
  logic [6:0]  skips_owed;
  logic [6:0]  skips_due;

  logic        ct_pending;
  logic        ct_run;
  logic        ct_cut;
  logic        ct_behind;
  logic [7:0]  ct_index;
  logic        ct_head;
  logic        ct_beat;
  logic        ct_pen;
  logic        ct_end;
  logic        ct_cut_now;
  logic        ct_send;
  logic [2:0]  ct_more;
  logic        vlan_seen;
  logic        length_have;
  logic        length_vlan;
  logic [11:0] length_lsdu;
  logic [12:0] length_bytes;
  logic        length_ok;
  logic [7:0]  last_index;
  logic [7:0]  pen_index;

  logic        frame_valid;
  logic [63:0] frame_data;
  logic [7:0]  frame_keep;
  logic        frame_first;
  logic        frame_last;

  logic        q_valid;
  logic [63:0] q_data;
  logic [7:0]  q_keep;
  logic        q_first;
  logic        q_last;
  logic        q_user;
  logic        q_closing;

  logic        show;
  logic        stalled;
  logic        closing_owed;
  logic [3:0]  queue_count;
  logic        port_idle;
  logic        sent;
  logic        closed;

  // register control and settings from the far end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      clear_seen <= 1'b0;
      close_seen <= 1'b0;
      netid <= '0;
      stall_limit <= 16'hFFFF;
    end else begin
      reset_seen <= rst_req;
      clear_seen <= clear;
      close_seen <= close_req;
      netid <= cfg_netid;
      stall_limit <= cfg_stall;
    end
  end

  assign flush = reset_seen | clear_seen;

  // choose among frame heads on offer
  // The ring side serves waiting pass-through first, then LAN A and LAN B in turn. A source
  // whose reader pins too much of its buffer offers nothing, and its heads are dropped.
  assign head = s_valid & s_first & USED;
  assign offer = head & ~s_over;

  always_comb begin
    pick = 3'b000;
    if (RING) begin
      if (offer[0]) begin
        pick = 3'b001;
      end else if (offer[1] && (!offer[2] || !lan_turn)) begin
        pick = 3'b010;
      end else if (offer[2]) begin
        pick = 3'b100;
      end
    end else begin
      if (offer[0] && (!offer[1] || !lan_turn)) begin
        pick = 3'b001;
      end else if (offer[1]) begin
        pick = 3'b010;
      end
    end
  end

  // start a frame only when it can follow the beats ahead without a gap or an overlap
  assign backlog = 5'(frame_beats) + 5'(port_beats);

  always_comb begin
    if (!ct_run || ct_cut) begin
      ct_more = 3'd0;
    end else if (ct_beat && (ct_last || ct_cut_now)) begin
      ct_more = 3'd1;
    end else if (ct_pen) begin
      ct_more = 3'd2;
    end else begin
      ct_more = 3'd7;
    end
  end

  assign room = (backlog + 5'(ct_more) <= 5'(LATENCY));

  // grant only when the first beat will find at most the beat being taken ahead of it
  // While a cut-through frame is still arriving, the beats queued ahead of the port stay queued
  // to its end, so the port must be down to its output register to leave the new frame the whole
  // hold queue.
  assign grant = RING & ct_req & ~frame_active & ~ct_pending & ~show & ~close_seen & ~flush
               & (backlog <= (ct_run ? 5'd1 : 5'(LATENCY)));
  assign commit = ~frame_active & ~ct_pending & ~show & ~close_seen & ~flush & room
                & (offer != 3'b000) & ~grant;
  assign ct_gnt = grant;

  // follow the chosen source to its last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      sel <= '0;
      lan_turn <= 1'b0;
    end else if (flush) begin
      frame_active <= 1'b0;
      sel <= '0;
      lan_turn <= 1'b0;
    end else if (commit) begin
      frame_active <= ~in_last;
      sel <= pick;
      if (RING && !pick[0]) begin
        lan_turn <= pick[1];
      end else if (!RING) begin
        lan_turn <= pick[0];
      end
    end else if (frame_active && take && in_last) begin
      frame_active <= 1'b0;
    end
  end

  // hold the source while the MAC keeps a frame head waiting and the hold queue is filling
  // A buffered frame then survives any wait short of a stall. Cut-through frames can't be
  // held, so they get the deeper queue on the ring side.
  assign pause = show & ~closing_owed
               & (5'(queue_count) + 5'(frame_beats) + 5'd1 > 5'(HOLD_DEPTH));

  // pass the chosen source's beat on, one-hot select
  assign sel_now = frame_active ? sel : pick;
  assign take = frame_active ? (((s_valid & sel) != 3'b000) & ~pause) : commit;

  always_comb begin
    in_data = '0;
    in_keep = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_meta = '0;
    for (int source = 0; source < 3; source++) begin
      if (sel_now[source]) begin
        in_data = in_data | s_data[source];
        in_keep = in_keep | s_keep[source];
        in_first = in_first | s_first[source];
        in_last = in_last | s_last[source];
      end
      if (pick[source]) begin
        in_meta = in_meta | s_meta[source];
      end
    end
  end

  assign s_ready = USED & ((frame_active & ~pause ? sel : 3'b000) | (commit ? pick : 3'b000));

  // skip queued frames while the MAC is stalled, or those of a reader over its pin limit, one a cycle
  assign drop_from = head & ~(frame_active ? sel : 3'b000) & ((stalled & show) ? 3'b111 : s_over);

  always_comb begin
    s_drop = 3'b000;
    if (!flush) begin
      if (drop_from[0]) begin
        s_drop[0] = 1'b1;
      end else if (drop_from[1]) begin
        s_drop[1] = 1'b1;
      end else if (drop_from[2]) begin
        s_drop[2] = 1'b1;
      end
    end
  end

  // swap tag and trailer and renew the FCS
  rbx_egress_reframe #(
    .RING   (RING),
    .LAN_ID (LAN_ID)
  ) u_reframe (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .scan_en    (scan_en),
    .netid      (netid),
    .take       (take),
    .start      (commit),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_first   (in_first),
    .in_last    (in_last),
    .meta       (in_meta),
    .meta_xlate (~pick[0]),
    .meta_lan_b (in_meta.path[0]),
    .out_valid  (frame_valid),
    .out_data   (frame_data),
    .out_keep   (frame_keep),
    .out_first  (frame_first),
    .out_last   (frame_last),
    .beats      (frame_beats)
  );

  // close a held buffered frame once its reader is over its pin limit
  // The frame shown is the last one committed or granted, since neither happens while it is shown.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_buffered <= 1'b0;
    end else if (flush) begin
      shown_buffered <= 1'b0;
    end else if (commit) begin
      shown_buffered <= 1'b1;
    end else if (grant) begin
      shown_buffered <= 1'b0;
    end
  end

  assign abandon = show & shown_buffered & ((sel & s_over) != 3'b000);

  // tell every buffered source's reader of each cycle that the MAC holds a shown first beat
  // Frames of every source wait behind a held beat, cut-through frames' included.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_held <= 3'b000;
    end else if (flush) begin
      s_held <= 3'b000;
    end else begin
      s_held <= (show & ~tx_tready) ? USED : 3'b000;
    end
  end

  // track granted cut-through frames
  assign ct_head = RING & ct_valid & ct_first & ct_pending;
  assign ct_beat = RING & ct_valid & ct_run & ~ct_first;
  assign ct_pen = ct_beat & length_ok & (ct_index == pen_index);
  assign ct_end = ct_beat & length_ok & (ct_index == last_index);
  assign ct_cut_now = ct_end & ~ct_last & ct_behind & ~ct_cut;
  assign ct_send = (ct_head | ct_beat) & ~ct_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_pending <= 1'b0;
      ct_run <= 1'b0;
      ct_cut <= 1'b0;
      ct_behind <= 1'b0;
      ct_index <= '0;
    end else if (flush) begin
      ct_pending <= 1'b0;
      ct_run <= 1'b0;
      ct_cut <= 1'b0;
      ct_behind <= 1'b0;
      ct_index <= '0;
    end else begin
      if (grant) begin
        ct_pending <= 1'b1;
      end else if (ct_head) begin
        ct_pending <= 1'b0;
      end

      if (ct_head) begin
        ct_run <= ~ct_last;
      end else if (ct_beat && ct_last) begin
        ct_run <= 1'b0;
      end

      if (ct_head) begin
        ct_index <= 8'd1;
      end else if (ct_beat && ct_index != 8'hFF) begin
        ct_index <= ct_index + 8'd1;
      end

      if (ct_head || (ct_beat && ct_last)) begin
        ct_cut <= 1'b0;
      end else if (ct_cut_now) begin
        ct_cut <= 1'b1;
      end

      if (ct_head) begin
        ct_behind <= 1'b0;
      end else if (commit && ct_run) begin
        ct_behind <= 1'b1;
      end
    end
  end

  // read the length of a cut-through frame from its HSR tag
  // A buffered frame may then start while the cut-through frame is still arriving.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vlan_seen <= 1'b0;
      length_have <= 1'b0;
      length_vlan <= 1'b0;
      length_lsdu <= '0;
      length_ok <= 1'b0;
      last_index <= '0;
      pen_index <= '0;
    end else begin
      if (ct_head || flush) begin
        vlan_seen <= 1'b0;
        length_have <= 1'b0;
      end else if (ct_beat && ct_index == 8'd1) begin
        if ({ct_data[39:32], ct_data[47:40]} == ETH_HSR) begin
          length_have <= 1'b1;
          length_vlan <= 1'b0;
          length_lsdu <= {ct_data[51:48], ct_data[63:56]};
        end else if ({ct_data[39:32], ct_data[47:40]} == ETH_VLAN) begin
          vlan_seen <= 1'b1;
        end
      end else if (ct_beat && ct_index == 8'd2 && vlan_seen) begin
        if ({ct_data[7:0], ct_data[15:8]} == ETH_HSR) begin
          length_have <= 1'b1;
          length_vlan <= 1'b1;
          length_lsdu <= {ct_data[19:16], ct_data[31:24]};
        end
      end

      length_ok <= length_have & ~ct_head & ~flush
                 & (length_bytes >= 13'(MIN_FRAME_BYTES)) & (length_bytes <= 13'(MAX_FRAME_BYTES));
      last_index <= 8'((length_bytes - 13'd1) >> 3);
      pen_index <= 8'((length_bytes - 13'd1) >> 3) - 8'd1;
    end
  end

  assign length_bytes = 13'(length_lsdu) + 13'd18 + (length_vlan ? 13'd4 : 13'd0);

  // merge buffered and cut-through beats toward the port
  assign q_valid = frame_valid | ct_send;

  always_comb begin
    if (frame_valid) begin
      q_data = frame_data;
      q_keep = frame_keep;
      q_first = frame_first;
      q_last = frame_last;
      q_user = 1'b0;
      q_closing = 1'b0;
    end else begin
      q_data = ct_cut_now ? 64'h0 : ct_data;
      q_keep = ct_cut_now ? 8'h01 : ct_keep;
      q_first = ct_head;
      q_last = ct_last | ct_cut_now;
      q_user = (ct_last & ct_user) | ct_cut_now;
      q_closing = ct_cut_now;
    end
  end

  rbx_egress_port #(
    .DEPTH (HOLD_DEPTH)
  ) u_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .scan_en      (scan_en),
    .stall_limit  (stall_limit),
    .abandon      (abandon),
    .in_valid     (q_valid),
    .in_data      (q_data),
    .in_keep      (q_keep),
    .in_first     (q_first),
    .in_last      (q_last),
    .in_user      (q_user),
    .in_closing   (q_closing),
    .tx_tdata     (tx_tdata),
    .tx_tkeep     (tx_tkeep),
    .tx_tlast     (tx_tlast),
    .tx_tuser     (tx_tuser),
    .tx_tvalid    (tx_tvalid),
    .tx_tready    (tx_tready),
    .show         (show),
    .stalled      (stalled),
    .closing_owed (closing_owed),
    .queue_count  (queue_count),
    .beats        (port_beats),
    .idle         (port_idle),
    .sent         (sent),
    .closed       (closed)
  );

  // count skips one a cycle, keeping those that come together
  // Readers of three buffers can skip in one cycle beside a drop and a closing beat. Every skip
  // is of a stored frame, at most one in 8 cycles per buffer over time, so the count stays small.
  assign skips_due = skips_owed + 7'(closed) + 7'(s_drop != 3'b000) + 7'(s_skip[0] & USED[0])
                   + 7'(s_skip[1] & USED[1]) + 7'(s_skip[2] & USED[2]);

  // report events and idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev <= '0;
      skips_owed <= '0;
      tx_idle <= 1'b0;
    end else begin
      ev <= '0;
      ev[EV_TX_FRAME] <= sent;
      ev[EV_TX_SKIP] <= skips_due != 7'd0;
      skips_owed <= (skips_due != 7'd0) ? skips_due - 7'd1 : 7'd0;
      tx_idle <= port_idle & (frame_beats == 2'd0) & ~frame_active & ~ct_pending & ~ct_run;
    end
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

  // the skip count never wraps
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && checks_on === 1'b1) begin
      assert (skips_due >= skips_owed);
    end
  end

  // a buffered beat and a cut-through beat never meet at the port
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && checks_on === 1'b1 && clear === 1'b0) begin
      assert (!(frame_valid && ct_send));
    end
  end

endmodule
