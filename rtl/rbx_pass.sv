// Ring cut-through path

module rbx_pass
  import rbx_pkg::*;
#(
  parameter int FROM = RING_A
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // from the ingress of ring FROM (the pass_* outputs of rbx_ingress)
  // in_data and in_keep come from the ingress's buffer-write register, as stage 3 of the line.
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_bad,
  input  logic        request_valid,
  input  logic        request_head,
  input  logic        request_lookup,
  input  logic        resolve_valid,
  input  logic        resolve_queued,
  input  logic        busy,
  output logic        route_valid,
  output logic        route_cut,
  output logic        route_wait,

  // answers of the ring table to the same ingress (taps of its ta_* nets)
  input  logic        ta_valid,
  input  logic        ta_fwd_seen,

  // to the egress of the other ring
  output logic        ct_req,
  input  logic        ct_gnt,
  output logic        ct_valid,
  output logic [63:0] ct_data,
  output logic [7:0]  ct_keep,
  output logic        ct_first,
  output logic        ct_last,
  output logic        ct_user,

  // test
  input  logic        scan_en
);

  localparam int FIRST = 2;
  localparam int FIRST_DATA = 4;
  localparam int LAST = 9;
  // requests the ingress can have open, one per frame slot and commit entry
  localparam int KINDS = 16;
  localparam int KW = $clog2(KINDS);
  localparam int ANSWERS = 8;

  // hold cut-through off this long after a waiting frame is queued, until the buffer's pt_busy arrives
  localparam logic [3:0] HOLD = 4'd8;

  // ---------------------------------------------------------------------------
  // Delay line, stage k holds the beat accepted k cycles ago

  logic [LAST:FIRST] stage_valid;
  logic [LAST:FIRST] stage_first;
  logic [LAST:FIRST] stage_last;
  logic [LAST:FIRST] stage_user;
  logic [63:0]       stage_data [FIRST_DATA:LAST];
  logic [7:0]        stage_keep [FIRST_DATA:LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_user <= '0;
    end else if (clear) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_user <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:FIRST], in_valid};
      stage_first <= {stage_first[LAST-1:FIRST], in_first};
      stage_last <= {stage_last[LAST-1:FIRST], in_last};

      // mark the last beat bad when the verdict arrives, two cycles behind it
      stage_user <= {stage_user[LAST-1:4], stage_last[3] & stage_valid[3] & in_bad, 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    stage_data[FIRST_DATA] <= in_data;
    stage_keep[FIRST_DATA] <= in_keep;
    for (int k = FIRST_DATA + 1; k <= LAST; k++) begin
      stage_data[k] <= stage_data[k-1];
      stage_keep[k] <= stage_keep[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Request kinds, to pick the head answers out of the answer stream

  logic [KINDS-1:0] kind_head;
  logic [KINDS-1:0] kind_lookup;
  logic [KW:0] kind_wr;
  logic [KW:0] kind_rd;
  logic        request_q;
  logic        request_head_q;
  logic        request_lookup_q;
  logic        answer_head;
  logic        answer_eligible;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      kind_wr <= '0;
      kind_rd <= '0;
    end else if (clear) begin
      request_q <= 1'b0;
      kind_wr <= '0;
      kind_rd <= '0;
    end else begin
      request_q <= request_valid;
      if (request_q) begin
        kind_wr <= kind_wr + (KW + 1)'(1);
      end
      if (ta_valid) begin
        kind_rd <= kind_rd + (KW + 1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    request_head_q <= request_head;
    request_lookup_q <= request_lookup;
    if (request_q) begin
      kind_head[kind_wr[KW-1:0]] <= request_head_q;
      kind_lookup[kind_wr[KW-1:0]] <= request_lookup_q;
    end
  end

  assign answer_head = ta_valid & kind_head[kind_rd[KW-1:0]];
  assign answer_eligible = kind_lookup[kind_rd[KW-1:0]] & ~ta_fwd_seen;

  // ---------------------------------------------------------------------------
  // Head answers waiting for their frame, and answers owed to heads that left without one

  logic [ANSWERS-1:0] saved_eligible;
  logic [3:0]  saved_wr;
  logic [3:0]  saved_rd;
  logic        saved_empty;
  logic [3:0]  owed_q;
  logic        available;
  logic        eligible;

  assign saved_empty = (saved_wr == saved_rd);
  assign available = ~saved_empty | (answer_head & (owed_q == 4'd0));
  assign eligible = saved_empty ? answer_eligible : saved_eligible[saved_rd[2:0]];

  // ---------------------------------------------------------------------------
  // Head decisions: short at stage 6, deep at stage 7

  logic       p7_decided;
  logic       p7_wait;
  logic       p7_short;
  logic       p7_answered;
  logic       p8_cut;
  logic       p8_wait;
  logic       p8_deep;
  logic       p9_cut;
  logic       p9_wait;
  logic       p9_deep;
  logic       frame_deep_q;
  logic       ct_deep_q;
  logic [4:0] pending_q;
  logic [3:0] hold_q;
  logic       busy_q;
  logic       resolve_q;
  logic       resolve_queued_q;
  logic       blocked;
  logic       conflict;
  logic       head6;
  logic       head7;
  logic       head8;
  logic       head9;
  logic       open7;
  logic       has7;
  logic       eligible7;
  logic       take6;
  logic       take7;
  logic       short_request;
  logic       deep_request;
  logic       wait6;
  logic       wait7;
  logic       owe7;
  logic       short_refused;
  logic       deep_refused;
  logic       consume;

  assign head6 = stage_valid[6] & stage_first[6];
  assign head7 = stage_valid[7] & stage_first[7];
  assign head8 = stage_valid[8] & stage_first[8];
  assign head9 = stage_valid[9] & stage_first[9];
  assign blocked = (pending_q != 5'd0) | (hold_q != 4'd0) | busy_q;

  // a deep frame still ahead in stage 7 would meet a short head at the output
  assign conflict = stage_valid[7] & ~stage_first[7] & frame_deep_q;

  // stage 7: a head left undecided at stage 6
  assign open7 = head7 & ~p7_decided & ~p7_short;
  assign take7 = open7 & ~p7_answered & available;
  assign has7 = p7_answered | available;
  assign eligible7 = p7_answered | eligible;
  assign deep_request = open7 & has7 & eligible7 & ~blocked;
  assign wait7 = open7 & ((~has7) | (eligible7 & blocked));
  assign owe7 = open7 & ~has7;

  // stage 6: a head whose answer is in, when no older head is still open
  assign take6 = head6 & ~open7 & available;
  assign short_request = take6 & eligible & ~blocked & ~conflict;
  assign wait6 = take6 & eligible & blocked;

  // grants
  assign short_refused = ct_req & ~ct_deep_q & ~ct_gnt;
  assign deep_refused = ct_req & ct_deep_q & ~ct_gnt;

  assign consume = take6 | take7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p7_decided <= 1'b0;
      p7_wait <= 1'b0;
      p7_short <= 1'b0;
      p7_answered <= 1'b0;
      p8_cut <= 1'b0;
      p8_wait <= 1'b0;
      p8_deep <= 1'b0;
      p9_cut <= 1'b0;
      p9_wait <= 1'b0;
      p9_deep <= 1'b0;
      frame_deep_q <= 1'b0;
      ct_req <= 1'b0;
      ct_deep_q <= 1'b0;
      saved_wr <= '0;
      saved_rd <= '0;
      owed_q <= '0;
      pending_q <= '0;
      hold_q <= '0;
      busy_q <= 1'b0;
      resolve_q <= 1'b0;
      resolve_queued_q <= 1'b0;
      route_valid <= 1'b0;
      route_cut <= 1'b0;
      route_wait <= 1'b0;
    end else if (clear) begin
      p7_decided <= 1'b0;
      p7_wait <= 1'b0;
      p7_short <= 1'b0;
      p7_answered <= 1'b0;
      p8_cut <= 1'b0;
      p8_wait <= 1'b0;
      p8_deep <= 1'b0;
      p9_cut <= 1'b0;
      p9_wait <= 1'b0;
      p9_deep <= 1'b0;
      frame_deep_q <= 1'b0;
      ct_req <= 1'b0;
      ct_deep_q <= 1'b0;
      saved_wr <= '0;
      saved_rd <= '0;
      owed_q <= '0;
      pending_q <= '0;
      hold_q <= '0;
      busy_q <= 1'b0;
      resolve_q <= 1'b0;
      resolve_queued_q <= 1'b0;
      route_valid <= 1'b0;
      route_cut <= 1'b0;
      route_wait <= 1'b0;
    end else begin
      // carry stage 6 results to stage 7
      p7_decided <= take6 & (~eligible | blocked);
      p7_wait <= wait6;
      p7_short <= short_request;
      p7_answered <= take6 & eligible & ~blocked & conflict;

      // carry stage 7 results to stage 8
      p8_cut <= head7 & p7_short & ct_req & ct_gnt;
      p8_wait <= head7 & ((p7_decided & p7_wait) | wait7 | (p7_short & short_refused));
      p8_deep <= deep_request;

      // carry stage 8 results to stage 9
      p9_cut <= head8 & (p8_cut | (p8_deep & ct_gnt));
      p9_wait <= head8 & (p8_wait | (p8_deep & deep_refused));
      p9_deep <= head8 & p8_deep & ct_gnt;

      if (head7) begin
        frame_deep_q <= deep_request;
      end

      // request the egress two cycles ahead of the head
      ct_req <= short_request | deep_request;
      ct_deep_q <= deep_request;

      // keep head answers in order
      if (consume && !saved_empty) begin
        saved_rd <= saved_rd + 4'd1;
      end
      if (answer_head && owed_q == 4'd0 && !(consume && saved_empty)) begin
        saved_wr <= saved_wr + 4'd1;
      end
      owed_q <= owed_q + (owe7 ? 4'd1 : 4'd0) - ((answer_head && owed_q != 4'd0) ? 4'd1 : 4'd0);

      // hold cut-through off while a frame waits
      busy_q <= busy;
      resolve_q <= resolve_valid;
      resolve_queued_q <= resolve_valid & resolve_queued;
      pending_q <= pending_q + 5'(wait6) + 5'(wait7) + 5'(short_refused) + 5'(deep_refused) - 5'(resolve_q);
      if (resolve_queued_q) begin
        hold_q <= HOLD;
      end else if (hold_q != 4'd0) begin
        hold_q <= hold_q - 4'd1;
      end

      // report each frame's route as its head leaves
      route_valid <= head9;
      route_cut <= head9 & p9_cut;
      route_wait <= head9 & p9_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_head && owed_q == 4'd0 && !(consume && saved_empty)) begin
      saved_eligible[saved_wr[2:0]] <= answer_eligible;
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

  // every answer matches a request, no answer is lost for lack of space, and one decision path holds a head
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && checks_on === 1'b1 && clear === 1'b0) begin
      assert (!ta_valid || kind_wr != kind_rd);
      assert (!request_q || kind_wr[KW-1:0] != kind_rd[KW-1:0] || kind_wr[KW] == kind_rd[KW]);
      assert (!(answer_head && owed_q == 4'd0 && !(consume && saved_empty))
              || (saved_wr[2:0] != saved_rd[2:0]) || (saved_wr[3] == saved_rd[3]));
      assert (!(short_request && deep_request));
    end
  end

  // ---------------------------------------------------------------------------
  // Output register, fed from stage 8 (short) or stage 9 (deep)

  logic       active_q;
  logic       from_deep_q;
  logic       start_short;
  logic       start_deep;
  logic       tap_valid;
  logic       tap_first;
  logic       tap_last;
  logic       tap_user;
  logic [63:0] tap_data;
  logic [7:0] tap_keep;
  logic       tap_select;
  logic       beat_out;
  logic       closing;

  assign start_short = ~active_q & head8 & p8_cut;
  assign start_deep = ~active_q & head9 & p9_deep;
  assign tap_select = active_q ? from_deep_q : start_deep;
  assign tap_valid = tap_select ? stage_valid[9] : stage_valid[8];
  assign tap_first = tap_select ? stage_first[9] : stage_first[8];
  assign tap_last = tap_select ? stage_last[9] : stage_last[8];
  assign tap_user = tap_select ? stage_user[9] : stage_user[8];
  assign tap_data = tap_select ? stage_data[9] : stage_data[8];
  assign tap_keep = tap_select ? stage_keep[9] : stage_keep[8];

  // a gap inside a cut-through frame ends it with a bad closing beat, since the egress takes no gaps
  assign beat_out = start_short | start_deep | (active_q & tap_valid & ~tap_first);
  assign closing = active_q & ~(tap_valid & ~tap_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      from_deep_q <= 1'b0;
      ct_valid <= 1'b0;
      ct_first <= 1'b0;
      ct_last <= 1'b0;
      ct_user <= 1'b0;
    end else if (clear) begin
      active_q <= 1'b0;
      from_deep_q <= 1'b0;
      ct_valid <= 1'b0;
      ct_first <= 1'b0;
      ct_last <= 1'b0;
      ct_user <= 1'b0;
    end else begin
      if (start_short || start_deep) begin
        from_deep_q <= start_deep;
      end
      active_q <= beat_out & ~tap_last;
      ct_valid <= beat_out | closing;
      ct_first <= start_short | start_deep;
      ct_last <= closing | (beat_out & tap_last);
      ct_user <= closing | (beat_out & tap_user);
    end
  end

  logic       out_clk;

  rbx_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (beat_out | closing),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ct_data <= beat_out ? tap_data : 64'h0;
    ct_keep <= beat_out ? tap_keep : 8'h01;
  end

endmodule
