// Thomsonite-RBX top level

module thomsonite_rbx
  import rbx_pkg::*;
#(
  parameter int TABLE_WAYS = 3
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,
  // ring A stream
  input  logic [63:0] ring_a_rx_tdata,
  input  logic [7:0]  ring_a_rx_tkeep,
  input  logic        ring_a_rx_tlast,
  input  logic        ring_a_rx_tuser,
  input  logic        ring_a_rx_tvalid,
  output logic        ring_a_rx_tready,
  output logic [63:0] ring_a_tx_tdata,
  output logic [7:0]  ring_a_tx_tkeep,
  output logic        ring_a_tx_tlast,
  output logic        ring_a_tx_tuser,
  output logic        ring_a_tx_tvalid,
  input  logic        ring_a_tx_tready,
  // ring B stream
  input  logic [63:0] ring_b_rx_tdata,
  input  logic [7:0]  ring_b_rx_tkeep,
  input  logic        ring_b_rx_tlast,
  input  logic        ring_b_rx_tuser,
  input  logic        ring_b_rx_tvalid,
  output logic        ring_b_rx_tready,
  output logic [63:0] ring_b_tx_tdata,
  output logic [7:0]  ring_b_tx_tkeep,
  output logic        ring_b_tx_tlast,
  output logic        ring_b_tx_tuser,
  output logic        ring_b_tx_tvalid,
  input  logic        ring_b_tx_tready,
  // LAN A stream
  input  logic [63:0] lan_a_rx_tdata,
  input  logic [7:0]  lan_a_rx_tkeep,
  input  logic        lan_a_rx_tlast,
  input  logic        lan_a_rx_tuser,
  input  logic        lan_a_rx_tvalid,
  output logic        lan_a_rx_tready,
  output logic [63:0] lan_a_tx_tdata,
  output logic [7:0]  lan_a_tx_tkeep,
  output logic        lan_a_tx_tlast,
  output logic        lan_a_tx_tuser,
  output logic        lan_a_tx_tvalid,
  input  logic        lan_a_tx_tready,
  // LAN B stream
  input  logic [63:0] lan_b_rx_tdata,
  input  logic [7:0]  lan_b_rx_tkeep,
  input  logic        lan_b_rx_tlast,
  input  logic        lan_b_rx_tuser,
  input  logic        lan_b_rx_tvalid,
  output logic        lan_b_rx_tready,
  output logic [63:0] lan_b_tx_tdata,
  output logic [7:0]  lan_b_tx_tkeep,
  output logic        lan_b_tx_tlast,
  output logic        lan_b_tx_tuser,
  output logic        lan_b_tx_tvalid,
  input  logic        lan_b_tx_tready,
  // AXI4-Lite
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  // TAP
  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,
  input  logic        tap_trst_n,
  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int FAIL_BITS = 16 + 2 * TABLE_WAYS;

  // Flops in each region's reset stage. The control column is released last, one stage
  // after the east buffers.
  localparam int REGION_STAGES = 2;

  // reset and mode control
  logic                 core_rst_n;
  logic                 west_rst_n;
  logic                 table_rst_n;
  logic                 east_rst_n;
  logic                 control_rst_n;
  logic                 rst_req;
  logic                 port_open;
  logic                 close_req;
  logic                 clear;
  logic                 clear_start;
  logic                 func_en;
  logic [3:0]           rx_idle;
  logic [3:0]           tx_idle;
  logic [3:0]           buffer_idle;
  logic [1:0]           table_idle;
  logic [1:0]           clear_busy;
  logic                 mbist_request_reg;
  logic                 mbist_request_tap;
  logic                 mbist_start;
  logic                 mbist_busy;
  logic                 mbist_done;
  logic                 mbist_active;
  logic                 table_clearing;
  logic [FAIL_BITS-1:0] mbist_fail;
  bist_step_t           bist_step;
  logic [15:0]          buffer_fail;
  logic [TABLE_WAYS-1:0] ring_table_fail;
  logic [TABLE_WAYS-1:0] lan_table_fail;

  // configuration
  logic [2:0]           cfg_netid;
  logic [23:0]          cfg_age_tick;
  logic [3:0]           cfg_forget;
  logic [15:0]          cfg_stall;

  // events
  logic [3:0][EVENTS-1:0] rx_ev;
  logic [3:0][EVENTS-1:0] tx_ev;

  // receive streams by port number
  logic [3:0][63:0]     rx_tdata;
  logic [3:0][7:0]      rx_tkeep;
  logic [3:0]           rx_tlast;
  logic [3:0]           rx_tuser;
  logic [3:0]           rx_tvalid;
  logic [3:0]           rx_tready;

  // buffer write, status and commit
  logic [3:0]           bw_valid;
  logic [3:0][63:0]     bw_data;
  logic [3:0][7:0]      bw_keep;
  logic [3:0]           bw_first;
  logic [3:0]           bw_last;
  logic [3:0]           bw_abort;
  logic [3:0]           bs_valid;
  logic [3:0]           bs_stored;
  logic [3:0][2:0]      bs_room;
  logic [3:0]           bc_valid;
  logic [3:0][2:0]      bc_mask;
  frame_meta_t [3:0]    bc_meta;
  logic [3:0]           pt_busy;

  // buffer readers toward the crossbar
  logic [3:0][2:0]        rd_word_valid;
  logic [3:0][2:0][127:0] rd_word;
  logic [3:0][2:0]        rd_frame_valid;
  frame_meta_t [3:0][2:0] rd_frame_meta;
  logic [3:0][2:0]        rd_frame_shared;
  logic [3:0][2:0]        rd_frame_half;
  logic [3:0][2:0]        rd_word_credit;
  logic [3:0][2:0]        rd_frame_credit;
  logic [3:0][2:0]        rd_frame_done;
  logic [3:0][2:0]        rd_over;
  logic [3:0][2:0]        rd_skip;
  logic [3:0][2:0]        rd_held;

  // table clients by port number
  logic [3:0]           tq_valid;
  logic [3:0]           tq_ready;
  tq_op_t [3:0]         tq_op;
  logic [3:0][47:0]     tq_mac;
  logic [3:0][15:0]     tq_seq;
  logic [3:0]           tq_fwd;
  logic [3:0]           tq_deliver;
  logic [3:0]           ta_valid;
  logic [3:0]           ta_hit;
  logic [3:0]           ta_fwd_seen;
  logic [3:0]           ta_delivered;
  logic [3:0]           ta_granted;

  // cross-inserts between the tables
  logic                 ring_to_lan_valid;
  logic [47:0]          ring_to_lan_mac;
  logic [15:0]          ring_to_lan_seq;
  logic                 ring_to_lan_ready;
  logic                 lan_to_ring_valid;
  logic [47:0]          lan_to_ring_mac;
  logic [15:0]          lan_to_ring_seq;
  logic                 lan_to_ring_ready;

  // ingress to cut-through path, ring ports only
  logic [1:0]           pass_valid;
  logic [1:0][63:0]     pass_data;
  logic [1:0][7:0]      pass_keep;
  logic [1:0]           pass_first;
  logic [1:0]           pass_last;
  logic [1:0]           pass_bad;
  logic [1:0]           pass_request;
  logic [1:0]           pass_request_head;
  logic [1:0]           pass_request_lookup;
  logic [1:0]           pass_resolve;
  logic [1:0]           pass_resolve_queued;
  logic [1:0]           pass_busy;
  logic [1:0]           pass_route_valid;
  logic [1:0]           pass_route_cut;
  logic [1:0]           pass_route_wait;

  // cut-through toward the egress of the other ring, indexed by the sending ring
  logic [1:0]           ct_req;
  logic [1:0]           ct_gnt;
  logic [1:0]           ct_valid;
  logic [1:0][63:0]     ct_data;
  logic [1:0][7:0]      ct_keep;
  logic [1:0]           ct_first;
  logic [1:0]           ct_last;
  logic [1:0]           ct_user;

  // egress sources by egress port and source index
  logic [3:0][2:0]        s_valid;
  logic [3:0][2:0][63:0]  s_data;
  logic [3:0][2:0][7:0]   s_keep;
  logic [3:0][2:0]        s_first;
  logic [3:0][2:0]        s_last;
  frame_meta_t [3:0][2:0] s_meta;
  logic [3:0][2:0]        s_ready;
  logic [3:0][2:0]        s_drop;
  logic [3:0][2:0]        s_over;
  logic [3:0][2:0]        s_held;
  logic [3:0][2:0]        s_skip;

  // transmit streams by port number
  logic [3:0][63:0]     tx_tdata;
  logic [3:0][7:0]      tx_tkeep;
  logic [3:0]           tx_tlast;
  logic [3:0]           tx_tuser;
  logic [3:0]           tx_tvalid;
  logic [3:0]           tx_tready;

  // gather the stream ports
  assign rx_tdata[0] = ring_a_rx_tdata;
  assign rx_tkeep[0] = ring_a_rx_tkeep;
  assign rx_tlast[0] = ring_a_rx_tlast;
  assign rx_tuser[0] = ring_a_rx_tuser;
  assign rx_tvalid[0] = ring_a_rx_tvalid;
  assign ring_a_rx_tready = rx_tready[0];
  assign ring_a_tx_tdata = tx_tdata[0];
  assign ring_a_tx_tkeep = tx_tkeep[0];
  assign ring_a_tx_tlast = tx_tlast[0];
  assign ring_a_tx_tuser = tx_tuser[0];
  assign ring_a_tx_tvalid = tx_tvalid[0];
  assign tx_tready[0] = ring_a_tx_tready;

  assign rx_tdata[1] = ring_b_rx_tdata;
  assign rx_tkeep[1] = ring_b_rx_tkeep;
  assign rx_tlast[1] = ring_b_rx_tlast;
  assign rx_tuser[1] = ring_b_rx_tuser;
  assign rx_tvalid[1] = ring_b_rx_tvalid;
  assign ring_b_rx_tready = rx_tready[1];
  assign ring_b_tx_tdata = tx_tdata[1];
  assign ring_b_tx_tkeep = tx_tkeep[1];
  assign ring_b_tx_tlast = tx_tlast[1];
  assign ring_b_tx_tuser = tx_tuser[1];
  assign ring_b_tx_tvalid = tx_tvalid[1];
  assign tx_tready[1] = ring_b_tx_tready;

  assign rx_tdata[2] = lan_a_rx_tdata;
  assign rx_tkeep[2] = lan_a_rx_tkeep;
  assign rx_tlast[2] = lan_a_rx_tlast;
  assign rx_tuser[2] = lan_a_rx_tuser;
  assign rx_tvalid[2] = lan_a_rx_tvalid;
  assign lan_a_rx_tready = rx_tready[2];
  assign lan_a_tx_tdata = tx_tdata[2];
  assign lan_a_tx_tkeep = tx_tkeep[2];
  assign lan_a_tx_tlast = tx_tlast[2];
  assign lan_a_tx_tuser = tx_tuser[2];
  assign lan_a_tx_tvalid = tx_tvalid[2];
  assign tx_tready[2] = lan_a_tx_tready;

  assign rx_tdata[3] = lan_b_rx_tdata;
  assign rx_tkeep[3] = lan_b_rx_tkeep;
  assign rx_tlast[3] = lan_b_rx_tlast;
  assign rx_tuser[3] = lan_b_rx_tuser;
  assign rx_tvalid[3] = lan_b_rx_tvalid;
  assign lan_b_rx_tready = rx_tready[3];
  assign lan_b_tx_tdata = tx_tdata[3];
  assign lan_b_tx_tkeep = tx_tkeep[3];
  assign lan_b_tx_tlast = tx_tlast[3];
  assign lan_b_tx_tuser = tx_tuser[3];
  assign lan_b_tx_tvalid = tx_tvalid[3];
  assign tx_tready[3] = lan_b_tx_tready;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset and mode sequencing
  rbx_ctrl #(
    .CONTROL_STAGES (4 * REGION_STAGES)
  ) u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .control_rst_n     (control_rst_n),
    .rst_req           (rst_req),
    .port_open         (port_open),
    .close_req         (close_req),
    .clear             (clear),
    .clear_start       (clear_start),
    .func_en           (func_en),
    .rx_idle           (rx_idle),
    .tx_idle           (tx_idle),
    .buffer_idle       (buffer_idle),
    .table_idle        (table_idle),
    .clear_busy        (clear_busy),
    .mbist_request_reg (mbist_request_reg),
    .mbist_request_tap (mbist_request_tap),
    .mbist_start       (mbist_start),
    .mbist_busy        (mbist_busy),
    .mbist_active      (mbist_active),
    .table_clearing    (table_clearing)
  );

  // Retime the core reset release region by region along the strip, west buffers, table
  // column, east buffers, so that no recovery or removal path spans more than one region.
  // Each stage asserts at once and releases after its own flops.
  rbx_reset_sync #(
    .STAGES      (REGION_STAGES),
    .SYNC_ASSERT (1'b0)
  ) u_reset_west (
    .clk       (clk),
    .scan_mode (scan_mode),
    .arst_n    (core_rst_n),
    .rst_n     (west_rst_n)
  );

  rbx_reset_sync #(
    .STAGES      (REGION_STAGES),
    .SYNC_ASSERT (1'b0)
  ) u_reset_table (
    .clk       (clk),
    .scan_mode (scan_mode),
    .arst_n    (west_rst_n),
    .rst_n     (table_rst_n)
  );

  rbx_reset_sync #(
    .STAGES      (REGION_STAGES),
    .SYNC_ASSERT (1'b0)
  ) u_reset_east (
    .clk       (clk),
    .scan_mode (scan_mode),
    .arst_n    (table_rst_n),
    .rst_n     (east_rst_n)
  );

  // registers and counters
  rbx_regs #(
    .WAYS (TABLE_WAYS)
  ) u_regs (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .rst_req        (rst_req),
    .scan_mode      (scan_mode),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .axil_awaddr    (axil_awaddr),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_bresp     (axil_bresp),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_araddr    (axil_araddr),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .cfg_netid      (cfg_netid),
    .cfg_age_tick   (cfg_age_tick),
    .cfg_forget     (cfg_forget),
    .cfg_stall      (cfg_stall),
    .mbist_request  (mbist_request_reg),
    .ports_open     (port_open),
    .table_clearing (table_clearing),
    .mbist_busy     (mbist_active),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .rx_ev          (rx_ev),
    .tx_ev          (tx_ev)
  );

  // test access port
  rbx_tap #(
    .WAYS (TABLE_WAYS)
  ) u_tap (
    .tck           (tap_tck),
    .trst_n        (tap_trst_n),
    .tms           (tap_tms),
    .tdi           (tap_tdi),
    .tdo           (tap_tdo),
    .tdo_en        (tap_tdo_en),
    .scan_mode     (scan_mode),
    .clk           (clk),
    .rst_n         (control_rst_n),
    .mbist_request (mbist_request_tap),
    .mbist_busy    (mbist_active),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // memory BIST controller
  rbx_mbist #(
    .WAYS (TABLE_WAYS)
  ) u_mbist (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .start           (mbist_start),
    .step            (bist_step),
    .buffer_fail     (buffer_fail),
    .ring_table_fail (ring_table_fail),
    .lan_table_fail  (lan_table_fail),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .fail            (mbist_fail)
  );

  // ring a receive slice
  rbx_ingress #(
    .PORT (RING_A)
  ) u_ingress_ring_a (
    .clk                 (clk),
    .rst_n               (west_rst_n),
    .clear               (clear),
    .port_open           (port_open),
    .close_req           (close_req),
    .rx_idle             (rx_idle[0]),
    .cfg_netid           (cfg_netid),
    .rx_tdata            (rx_tdata[0]),
    .rx_tkeep            (rx_tkeep[0]),
    .rx_tlast            (rx_tlast[0]),
    .rx_tuser            (rx_tuser[0]),
    .rx_tvalid           (rx_tvalid[0]),
    .rx_tready           (rx_tready[0]),
    .bw_valid            (bw_valid[0]),
    .bw_data             (bw_data[0]),
    .bw_keep             (bw_keep[0]),
    .bw_first            (bw_first[0]),
    .bw_last             (bw_last[0]),
    .bw_abort            (bw_abort[0]),
    .bs_valid            (bs_valid[0]),
    .bs_stored           (bs_stored[0]),
    .bs_room             (bs_room[0]),
    .bc_valid            (bc_valid[0]),
    .bc_mask             (bc_mask[0]),
    .bc_meta             (bc_meta[0]),
    .pt_busy             (pt_busy[0]),
    .tq_valid            (tq_valid[0]),
    .tq_ready            (tq_ready[0]),
    .tq_op               (tq_op[0]),
    .tq_mac              (tq_mac[0]),
    .tq_seq              (tq_seq[0]),
    .tq_fwd              (tq_fwd[0]),
    .tq_deliver          (tq_deliver[0]),
    .ta_valid            (ta_valid[0]),
    .ta_hit              (ta_hit[0]),
    .ta_fwd_seen         (ta_fwd_seen[0]),
    .ta_delivered        (ta_delivered[0]),
    .ta_granted          (ta_granted[0]),
    .pass_valid          (pass_valid[0]),
    .pass_data           (pass_data[0]),
    .pass_keep           (pass_keep[0]),
    .pass_first          (pass_first[0]),
    .pass_last           (pass_last[0]),
    .pass_bad            (pass_bad[0]),
    .pass_request        (pass_request[0]),
    .pass_request_head   (pass_request_head[0]),
    .pass_request_lookup (pass_request_lookup[0]),
    .pass_resolve        (pass_resolve[0]),
    .pass_resolve_queued (pass_resolve_queued[0]),
    .pass_busy           (pass_busy[0]),
    .pass_route_valid    (pass_route_valid[0]),
    .pass_route_cut      (pass_route_cut[0]),
    .pass_route_wait     (pass_route_wait[0]),
    .ev                  (rx_ev[0]),
    .scan_en             (scan_en)
  );

  // ring b receive slice
  rbx_ingress #(
    .PORT (RING_B)
  ) u_ingress_ring_b (
    .clk                 (clk),
    .rst_n               (east_rst_n),
    .clear               (clear),
    .port_open           (port_open),
    .close_req           (close_req),
    .rx_idle             (rx_idle[1]),
    .cfg_netid           (cfg_netid),
    .rx_tdata            (rx_tdata[1]),
    .rx_tkeep            (rx_tkeep[1]),
    .rx_tlast            (rx_tlast[1]),
    .rx_tuser            (rx_tuser[1]),
    .rx_tvalid           (rx_tvalid[1]),
    .rx_tready           (rx_tready[1]),
    .bw_valid            (bw_valid[1]),
    .bw_data             (bw_data[1]),
    .bw_keep             (bw_keep[1]),
    .bw_first            (bw_first[1]),
    .bw_last             (bw_last[1]),
    .bw_abort            (bw_abort[1]),
    .bs_valid            (bs_valid[1]),
    .bs_stored           (bs_stored[1]),
    .bs_room             (bs_room[1]),
    .bc_valid            (bc_valid[1]),
    .bc_mask             (bc_mask[1]),
    .bc_meta             (bc_meta[1]),
    .pt_busy             (pt_busy[1]),
    .tq_valid            (tq_valid[1]),
    .tq_ready            (tq_ready[1]),
    .tq_op               (tq_op[1]),
    .tq_mac              (tq_mac[1]),
    .tq_seq              (tq_seq[1]),
    .tq_fwd              (tq_fwd[1]),
    .tq_deliver          (tq_deliver[1]),
    .ta_valid            (ta_valid[1]),
    .ta_hit              (ta_hit[1]),
    .ta_fwd_seen         (ta_fwd_seen[1]),
    .ta_delivered        (ta_delivered[1]),
    .ta_granted          (ta_granted[1]),
    .pass_valid          (pass_valid[1]),
    .pass_data           (pass_data[1]),
    .pass_keep           (pass_keep[1]),
    .pass_first          (pass_first[1]),
    .pass_last           (pass_last[1]),
    .pass_bad            (pass_bad[1]),
    .pass_request        (pass_request[1]),
    .pass_request_head   (pass_request_head[1]),
    .pass_request_lookup (pass_request_lookup[1]),
    .pass_resolve        (pass_resolve[1]),
    .pass_resolve_queued (pass_resolve_queued[1]),
    .pass_busy           (pass_busy[1]),
    .pass_route_valid    (pass_route_valid[1]),
    .pass_route_cut      (pass_route_cut[1]),
    .pass_route_wait     (pass_route_wait[1]),
    .ev                  (rx_ev[1]),
    .scan_en             (scan_en)
  );

  // LAN a receive slice
  rbx_ingress #(
    .PORT (LAN_A)
  ) u_ingress_lan_a (
    .clk                 (clk),
    .rst_n               (west_rst_n),
    .clear               (clear),
    .port_open           (port_open),
    .close_req           (close_req),
    .rx_idle             (rx_idle[2]),
    .cfg_netid           (cfg_netid),
    .rx_tdata            (rx_tdata[2]),
    .rx_tkeep            (rx_tkeep[2]),
    .rx_tlast            (rx_tlast[2]),
    .rx_tuser            (rx_tuser[2]),
    .rx_tvalid           (rx_tvalid[2]),
    .rx_tready           (rx_tready[2]),
    .bw_valid            (bw_valid[2]),
    .bw_data             (bw_data[2]),
    .bw_keep             (bw_keep[2]),
    .bw_first            (bw_first[2]),
    .bw_last             (bw_last[2]),
    .bw_abort            (bw_abort[2]),
    .bs_valid            (bs_valid[2]),
    .bs_stored           (bs_stored[2]),
    .bs_room             (bs_room[2]),
    .bc_valid            (bc_valid[2]),
    .bc_mask             (bc_mask[2]),
    .bc_meta             (bc_meta[2]),
    .pt_busy             (pt_busy[2]),
    .tq_valid            (tq_valid[2]),
    .tq_ready            (tq_ready[2]),
    .tq_op               (tq_op[2]),
    .tq_mac              (tq_mac[2]),
    .tq_seq              (tq_seq[2]),
    .tq_fwd              (tq_fwd[2]),
    .tq_deliver          (tq_deliver[2]),
    .ta_valid            (ta_valid[2]),
    .ta_hit              (ta_hit[2]),
    .ta_fwd_seen         (ta_fwd_seen[2]),
    .ta_delivered        (ta_delivered[2]),
    .ta_granted          (ta_granted[2]),
    .pass_valid          (),
    .pass_data           (),
    .pass_keep           (),
    .pass_first          (),
    .pass_last           (),
    .pass_bad            (),
    .pass_request        (),
    .pass_request_head   (),
    .pass_request_lookup (),
    .pass_resolve        (),
    .pass_resolve_queued (),
    .pass_busy           (),
    .pass_route_valid    (1'b0),
    .pass_route_cut      (1'b0),
    .pass_route_wait     (1'b0),
    .ev                  (rx_ev[2]),
    .scan_en             (scan_en)
  );

  // LAN b receive slice
  rbx_ingress #(
    .PORT (LAN_B)
  ) u_ingress_lan_b (
    .clk                 (clk),
    .rst_n               (east_rst_n),
    .clear               (clear),
    .port_open           (port_open),
    .close_req           (close_req),
    .rx_idle             (rx_idle[3]),
    .cfg_netid           (cfg_netid),
    .rx_tdata            (rx_tdata[3]),
    .rx_tkeep            (rx_tkeep[3]),
    .rx_tlast            (rx_tlast[3]),
    .rx_tuser            (rx_tuser[3]),
    .rx_tvalid           (rx_tvalid[3]),
    .rx_tready           (rx_tready[3]),
    .bw_valid            (bw_valid[3]),
    .bw_data             (bw_data[3]),
    .bw_keep             (bw_keep[3]),
    .bw_first            (bw_first[3]),
    .bw_last             (bw_last[3]),
    .bw_abort            (bw_abort[3]),
    .bs_valid            (bs_valid[3]),
    .bs_stored           (bs_stored[3]),
    .bs_room             (bs_room[3]),
    .bc_valid            (bc_valid[3]),
    .bc_mask             (bc_mask[3]),
    .bc_meta             (bc_meta[3]),
    .pt_busy             (pt_busy[3]),
    .tq_valid            (tq_valid[3]),
    .tq_ready            (tq_ready[3]),
    .tq_op               (tq_op[3]),
    .tq_mac              (tq_mac[3]),
    .tq_seq              (tq_seq[3]),
    .tq_fwd              (tq_fwd[3]),
    .tq_deliver          (tq_deliver[3]),
    .ta_valid            (ta_valid[3]),
    .ta_hit              (ta_hit[3]),
    .ta_fwd_seen         (ta_fwd_seen[3]),
    .ta_delivered        (ta_delivered[3]),
    .ta_granted          (ta_granted[3]),
    .pass_valid          (),
    .pass_data           (),
    .pass_keep           (),
    .pass_first          (),
    .pass_last           (),
    .pass_bad            (),
    .pass_request        (),
    .pass_request_head   (),
    .pass_request_lookup (),
    .pass_resolve        (),
    .pass_resolve_queued (),
    .pass_busy           (),
    .pass_route_valid    (1'b0),
    .pass_route_cut      (1'b0),
    .pass_route_wait     (1'b0),
    .ev                  (rx_ev[3]),
    .scan_en             (scan_en)
  );

  // cut-through path from ring a to ring b
  rbx_pass #(
    .FROM (RING_A)
  ) u_pass_ring_a (
    .clk            (clk),
    .rst_n          (west_rst_n),
    .clear          (clear),
    .in_valid       (pass_valid[0]),
    .in_data        (pass_data[0]),
    .in_keep        (pass_keep[0]),
    .in_first       (pass_first[0]),
    .in_last        (pass_last[0]),
    .in_bad         (pass_bad[0]),
    .request_valid  (pass_request[0]),
    .request_head   (pass_request_head[0]),
    .request_lookup (pass_request_lookup[0]),
    .resolve_valid  (pass_resolve[0]),
    .resolve_queued (pass_resolve_queued[0]),
    .busy           (pass_busy[0]),
    .route_valid    (pass_route_valid[0]),
    .route_cut      (pass_route_cut[0]),
    .route_wait     (pass_route_wait[0]),
    .ta_valid       (ta_valid[0]),
    .ta_fwd_seen    (ta_fwd_seen[0]),
    .ct_req         (ct_req[0]),
    .ct_gnt         (ct_gnt[0]),
    .ct_valid       (ct_valid[0]),
    .ct_data        (ct_data[0]),
    .ct_keep        (ct_keep[0]),
    .ct_first       (ct_first[0]),
    .ct_last        (ct_last[0]),
    .ct_user        (ct_user[0]),
    .scan_en        (scan_en)
  );

  // cut-through path from ring b to ring a
  rbx_pass #(
    .FROM (RING_B)
  ) u_pass_ring_b (
    .clk            (clk),
    .rst_n          (east_rst_n),
    .clear          (clear),
    .in_valid       (pass_valid[1]),
    .in_data        (pass_data[1]),
    .in_keep        (pass_keep[1]),
    .in_first       (pass_first[1]),
    .in_last        (pass_last[1]),
    .in_bad         (pass_bad[1]),
    .request_valid  (pass_request[1]),
    .request_head   (pass_request_head[1]),
    .request_lookup (pass_request_lookup[1]),
    .resolve_valid  (pass_resolve[1]),
    .resolve_queued (pass_resolve_queued[1]),
    .busy           (pass_busy[1]),
    .route_valid    (pass_route_valid[1]),
    .route_cut      (pass_route_cut[1]),
    .route_wait     (pass_route_wait[1]),
    .ta_valid       (ta_valid[1]),
    .ta_fwd_seen    (ta_fwd_seen[1]),
    .ct_req         (ct_req[1]),
    .ct_gnt         (ct_gnt[1]),
    .ct_valid       (ct_valid[1]),
    .ct_data        (ct_data[1]),
    .ct_keep        (ct_keep[1]),
    .ct_first       (ct_first[1]),
    .ct_last        (ct_last[1]),
    .ct_user        (ct_user[1]),
    .scan_en        (scan_en)
  );

  // ring-side duplicate-discard table
  rbx_ddt #(
    .SIDE (0),
    .WAYS (TABLE_WAYS)
  ) u_ddt_ring (
    .clk          (clk),
    .rst_n        (table_rst_n),
    .clear        (clear),
    .tq_valid     (tq_valid[1:0]),
    .tq_ready     (tq_ready[1:0]),
    .tq_op        (tq_op[1:0]),
    .tq_mac       (tq_mac[1:0]),
    .tq_seq       (tq_seq[1:0]),
    .tq_fwd       (tq_fwd[1:0]),
    .tq_deliver   (tq_deliver[1:0]),
    .ta_valid     (ta_valid[1:0]),
    .ta_hit       (ta_hit[1:0]),
    .ta_fwd_seen  (ta_fwd_seen[1:0]),
    .ta_delivered (ta_delivered[1:0]),
    .ta_granted   (ta_granted[1:0]),
    .xo_valid     (ring_to_lan_valid),
    .xo_mac       (ring_to_lan_mac),
    .xo_seq       (ring_to_lan_seq),
    .xo_ready     (ring_to_lan_ready),
    .xi_valid     (lan_to_ring_valid),
    .xi_mac       (lan_to_ring_mac),
    .xi_seq       (lan_to_ring_seq),
    .xi_ready     (lan_to_ring_ready),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy[0]),
    .idle         (table_idle[0]),
    .cfg_age_tick (cfg_age_tick),
    .cfg_forget   (cfg_forget),
    .func_en      (func_en),
    .scan_mode    (scan_mode),
    .bist_step    (bist_step),
    .bist_fail    (ring_table_fail)
  );

  // LAN-side duplicate-discard table
  rbx_ddt #(
    .SIDE (1),
    .WAYS (TABLE_WAYS)
  ) u_ddt_lan (
    .clk          (clk),
    .rst_n        (table_rst_n),
    .clear        (clear),
    .tq_valid     (tq_valid[3:2]),
    .tq_ready     (tq_ready[3:2]),
    .tq_op        (tq_op[3:2]),
    .tq_mac       (tq_mac[3:2]),
    .tq_seq       (tq_seq[3:2]),
    .tq_fwd       (tq_fwd[3:2]),
    .tq_deliver   (tq_deliver[3:2]),
    .ta_valid     (ta_valid[3:2]),
    .ta_hit       (ta_hit[3:2]),
    .ta_fwd_seen  (ta_fwd_seen[3:2]),
    .ta_delivered (ta_delivered[3:2]),
    .ta_granted   (ta_granted[3:2]),
    .xo_valid     (lan_to_ring_valid),
    .xo_mac       (lan_to_ring_mac),
    .xo_seq       (lan_to_ring_seq),
    .xo_ready     (lan_to_ring_ready),
    .xi_valid     (ring_to_lan_valid),
    .xi_mac       (ring_to_lan_mac),
    .xi_seq       (ring_to_lan_seq),
    .xi_ready     (ring_to_lan_ready),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy[1]),
    .idle         (table_idle[1]),
    .cfg_age_tick (cfg_age_tick),
    .cfg_forget   (cfg_forget),
    .func_en      (func_en),
    .scan_mode    (scan_mode),
    .bist_step    (bist_step),
    .bist_fail    (lan_table_fail)
  );

  // ring a buffer
  rbx_buffer #(
    .PORT (RING_A)
  ) u_buffer_ring_a (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .clear           (clear),
    .bw_valid        (bw_valid[0]),
    .bw_data         (bw_data[0]),
    .bw_keep         (bw_keep[0]),
    .bw_first        (bw_first[0]),
    .bw_last         (bw_last[0]),
    .bw_abort        (bw_abort[0]),
    .bs_valid        (bs_valid[0]),
    .bs_stored       (bs_stored[0]),
    .bs_room         (bs_room[0]),
    .bc_valid        (bc_valid[0]),
    .bc_mask         (bc_mask[0]),
    .bc_meta         (bc_meta[0]),
    .pt_busy         (pt_busy[0]),
    .rd_word_valid   (rd_word_valid[0]),
    .rd_word         (rd_word[0]),
    .rd_frame_valid  (rd_frame_valid[0]),
    .rd_frame_meta   (rd_frame_meta[0]),
    .rd_frame_shared (rd_frame_shared[0]),
    .rd_frame_half   (rd_frame_half[0]),
    .rd_word_credit  (rd_word_credit[0]),
    .rd_frame_credit (rd_frame_credit[0]),
    .rd_frame_done   (rd_frame_done[0]),
    .rd_over         (rd_over[0]),
    .rd_skip         (rd_skip[0]),
    .rd_held         (rd_held[0]),
    .func_en         (func_en),
    .scan_mode       (scan_mode),
    .bist_step       (bist_step),
    .bist_fail       (buffer_fail[3:0]),
    .idle            (buffer_idle[0]),
    .scan_en         (scan_en)
  );

  // ring b buffer
  rbx_buffer #(
    .PORT (RING_B)
  ) u_buffer_ring_b (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .clear           (clear),
    .bw_valid        (bw_valid[1]),
    .bw_data         (bw_data[1]),
    .bw_keep         (bw_keep[1]),
    .bw_first        (bw_first[1]),
    .bw_last         (bw_last[1]),
    .bw_abort        (bw_abort[1]),
    .bs_valid        (bs_valid[1]),
    .bs_stored       (bs_stored[1]),
    .bs_room         (bs_room[1]),
    .bc_valid        (bc_valid[1]),
    .bc_mask         (bc_mask[1]),
    .bc_meta         (bc_meta[1]),
    .pt_busy         (pt_busy[1]),
    .rd_word_valid   (rd_word_valid[1]),
    .rd_word         (rd_word[1]),
    .rd_frame_valid  (rd_frame_valid[1]),
    .rd_frame_meta   (rd_frame_meta[1]),
    .rd_frame_shared (rd_frame_shared[1]),
    .rd_frame_half   (rd_frame_half[1]),
    .rd_word_credit  (rd_word_credit[1]),
    .rd_frame_credit (rd_frame_credit[1]),
    .rd_frame_done   (rd_frame_done[1]),
    .rd_over         (rd_over[1]),
    .rd_skip         (rd_skip[1]),
    .rd_held         (rd_held[1]),
    .func_en         (func_en),
    .scan_mode       (scan_mode),
    .bist_step       (bist_step),
    .bist_fail       (buffer_fail[7:4]),
    .idle            (buffer_idle[1]),
    .scan_en         (scan_en)
  );

  // LAN a buffer
  rbx_buffer #(
    .PORT (LAN_A)
  ) u_buffer_lan_a (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .clear           (clear),
    .bw_valid        (bw_valid[2]),
    .bw_data         (bw_data[2]),
    .bw_keep         (bw_keep[2]),
    .bw_first        (bw_first[2]),
    .bw_last         (bw_last[2]),
    .bw_abort        (bw_abort[2]),
    .bs_valid        (bs_valid[2]),
    .bs_stored       (bs_stored[2]),
    .bs_room         (bs_room[2]),
    .bc_valid        (bc_valid[2]),
    .bc_mask         (bc_mask[2]),
    .bc_meta         (bc_meta[2]),
    .pt_busy         (pt_busy[2]),
    .rd_word_valid   (rd_word_valid[2]),
    .rd_word         (rd_word[2]),
    .rd_frame_valid  (rd_frame_valid[2]),
    .rd_frame_meta   (rd_frame_meta[2]),
    .rd_frame_shared (rd_frame_shared[2]),
    .rd_frame_half   (rd_frame_half[2]),
    .rd_word_credit  (rd_word_credit[2]),
    .rd_frame_credit (rd_frame_credit[2]),
    .rd_frame_done   (rd_frame_done[2]),
    .rd_over         (rd_over[2]),
    .rd_skip         (rd_skip[2]),
    .rd_held         (rd_held[2]),
    .func_en         (func_en),
    .scan_mode       (scan_mode),
    .bist_step       (bist_step),
    .bist_fail       (buffer_fail[11:8]),
    .idle            (buffer_idle[2]),
    .scan_en         (scan_en)
  );

  // LAN b buffer
  rbx_buffer #(
    .PORT (LAN_B)
  ) u_buffer_lan_b (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .clear           (clear),
    .bw_valid        (bw_valid[3]),
    .bw_data         (bw_data[3]),
    .bw_keep         (bw_keep[3]),
    .bw_first        (bw_first[3]),
    .bw_last         (bw_last[3]),
    .bw_abort        (bw_abort[3]),
    .bs_valid        (bs_valid[3]),
    .bs_stored       (bs_stored[3]),
    .bs_room         (bs_room[3]),
    .bc_valid        (bc_valid[3]),
    .bc_mask         (bc_mask[3]),
    .bc_meta         (bc_meta[3]),
    .pt_busy         (pt_busy[3]),
    .rd_word_valid   (rd_word_valid[3]),
    .rd_word         (rd_word[3]),
    .rd_frame_valid  (rd_frame_valid[3]),
    .rd_frame_meta   (rd_frame_meta[3]),
    .rd_frame_shared (rd_frame_shared[3]),
    .rd_frame_half   (rd_frame_half[3]),
    .rd_word_credit  (rd_word_credit[3]),
    .rd_frame_credit (rd_frame_credit[3]),
    .rd_frame_done   (rd_frame_done[3]),
    .rd_over         (rd_over[3]),
    .rd_skip         (rd_skip[3]),
    .rd_held         (rd_held[3]),
    .func_en         (func_en),
    .scan_mode       (scan_mode),
    .bist_step       (bist_step),
    .bist_fail       (buffer_fail[15:12]),
    .idle            (buffer_idle[3]),
    .scan_en         (scan_en)
  );

  // read crossbar from the buffers to the egress ports
  rbx_read_xbar u_read_xbar (
    .clk                        (clk),
    .rst_n                      (table_rst_n),
    .clear                      (clear),
    .ring_a_rd_word_valid       (rd_word_valid[0]),
    .ring_a_rd_word             (rd_word[0]),
    .ring_a_rd_frame_valid      (rd_frame_valid[0]),
    .ring_a_rd_frame_meta       (rd_frame_meta[0]),
    .ring_a_rd_frame_shared     (rd_frame_shared[0]),
    .ring_a_rd_frame_half       (rd_frame_half[0]),
    .ring_a_rd_word_credit      (rd_word_credit[0]),
    .ring_a_rd_frame_credit     (rd_frame_credit[0]),
    .ring_a_rd_frame_done       (rd_frame_done[0]),
    .ring_a_rd_over             (rd_over[0]),
    .ring_a_rd_skip             (rd_skip[0]),
    .ring_b_rd_word_valid       (rd_word_valid[1]),
    .ring_b_rd_word             (rd_word[1]),
    .ring_b_rd_frame_valid      (rd_frame_valid[1]),
    .ring_b_rd_frame_meta       (rd_frame_meta[1]),
    .ring_b_rd_frame_shared     (rd_frame_shared[1]),
    .ring_b_rd_frame_half       (rd_frame_half[1]),
    .ring_b_rd_word_credit      (rd_word_credit[1]),
    .ring_b_rd_frame_credit     (rd_frame_credit[1]),
    .ring_b_rd_frame_done       (rd_frame_done[1]),
    .ring_b_rd_over             (rd_over[1]),
    .ring_b_rd_skip             (rd_skip[1]),
    .lan_a_rd_word_valid        (rd_word_valid[2]),
    .lan_a_rd_word              (rd_word[2]),
    .lan_a_rd_frame_valid       (rd_frame_valid[2]),
    .lan_a_rd_frame_meta        (rd_frame_meta[2]),
    .lan_a_rd_frame_shared      (rd_frame_shared[2]),
    .lan_a_rd_frame_half        (rd_frame_half[2]),
    .lan_a_rd_word_credit       (rd_word_credit[2]),
    .lan_a_rd_frame_credit      (rd_frame_credit[2]),
    .lan_a_rd_frame_done        (rd_frame_done[2]),
    .lan_a_rd_over              (rd_over[2]),
    .lan_a_rd_skip              (rd_skip[2]),
    .lan_b_rd_word_valid        (rd_word_valid[3]),
    .lan_b_rd_word              (rd_word[3]),
    .lan_b_rd_frame_valid       (rd_frame_valid[3]),
    .lan_b_rd_frame_meta        (rd_frame_meta[3]),
    .lan_b_rd_frame_shared      (rd_frame_shared[3]),
    .lan_b_rd_frame_half        (rd_frame_half[3]),
    .lan_b_rd_word_credit       (rd_word_credit[3]),
    .lan_b_rd_frame_credit      (rd_frame_credit[3]),
    .lan_b_rd_frame_done        (rd_frame_done[3]),
    .lan_b_rd_over              (rd_over[3]),
    .lan_b_rd_skip              (rd_skip[3]),
    .ring_a_from_ring_b_s_valid (s_valid[0][0]),
    .ring_a_from_ring_b_s_data  (s_data[0][0]),
    .ring_a_from_ring_b_s_keep  (s_keep[0][0]),
    .ring_a_from_ring_b_s_first (s_first[0][0]),
    .ring_a_from_ring_b_s_last  (s_last[0][0]),
    .ring_a_from_ring_b_s_meta  (s_meta[0][0]),
    .ring_a_from_ring_b_s_ready (s_ready[0][0]),
    .ring_a_from_ring_b_s_drop  (s_drop[0][0]),
    .ring_a_from_ring_b_s_over  (s_over[0][0]),
    .ring_a_from_ring_b_s_skip  (s_skip[0][0]),
    .ring_a_from_lan_a_s_valid  (s_valid[0][1]),
    .ring_a_from_lan_a_s_data   (s_data[0][1]),
    .ring_a_from_lan_a_s_keep   (s_keep[0][1]),
    .ring_a_from_lan_a_s_first  (s_first[0][1]),
    .ring_a_from_lan_a_s_last   (s_last[0][1]),
    .ring_a_from_lan_a_s_meta   (s_meta[0][1]),
    .ring_a_from_lan_a_s_ready  (s_ready[0][1]),
    .ring_a_from_lan_a_s_drop   (s_drop[0][1]),
    .ring_a_from_lan_a_s_over   (s_over[0][1]),
    .ring_a_from_lan_a_s_skip   (s_skip[0][1]),
    .ring_a_from_lan_b_s_valid  (s_valid[0][2]),
    .ring_a_from_lan_b_s_data   (s_data[0][2]),
    .ring_a_from_lan_b_s_keep   (s_keep[0][2]),
    .ring_a_from_lan_b_s_first  (s_first[0][2]),
    .ring_a_from_lan_b_s_last   (s_last[0][2]),
    .ring_a_from_lan_b_s_meta   (s_meta[0][2]),
    .ring_a_from_lan_b_s_ready  (s_ready[0][2]),
    .ring_a_from_lan_b_s_drop   (s_drop[0][2]),
    .ring_a_from_lan_b_s_over   (s_over[0][2]),
    .ring_a_from_lan_b_s_skip   (s_skip[0][2]),
    .ring_b_from_ring_a_s_valid (s_valid[1][0]),
    .ring_b_from_ring_a_s_data  (s_data[1][0]),
    .ring_b_from_ring_a_s_keep  (s_keep[1][0]),
    .ring_b_from_ring_a_s_first (s_first[1][0]),
    .ring_b_from_ring_a_s_last  (s_last[1][0]),
    .ring_b_from_ring_a_s_meta  (s_meta[1][0]),
    .ring_b_from_ring_a_s_ready (s_ready[1][0]),
    .ring_b_from_ring_a_s_drop  (s_drop[1][0]),
    .ring_b_from_ring_a_s_over  (s_over[1][0]),
    .ring_b_from_ring_a_s_skip  (s_skip[1][0]),
    .ring_b_from_lan_a_s_valid  (s_valid[1][1]),
    .ring_b_from_lan_a_s_data   (s_data[1][1]),
    .ring_b_from_lan_a_s_keep   (s_keep[1][1]),
    .ring_b_from_lan_a_s_first  (s_first[1][1]),
    .ring_b_from_lan_a_s_last   (s_last[1][1]),
    .ring_b_from_lan_a_s_meta   (s_meta[1][1]),
    .ring_b_from_lan_a_s_ready  (s_ready[1][1]),
    .ring_b_from_lan_a_s_drop   (s_drop[1][1]),
    .ring_b_from_lan_a_s_over   (s_over[1][1]),
    .ring_b_from_lan_a_s_skip   (s_skip[1][1]),
    .ring_b_from_lan_b_s_valid  (s_valid[1][2]),
    .ring_b_from_lan_b_s_data   (s_data[1][2]),
    .ring_b_from_lan_b_s_keep   (s_keep[1][2]),
    .ring_b_from_lan_b_s_first  (s_first[1][2]),
    .ring_b_from_lan_b_s_last   (s_last[1][2]),
    .ring_b_from_lan_b_s_meta   (s_meta[1][2]),
    .ring_b_from_lan_b_s_ready  (s_ready[1][2]),
    .ring_b_from_lan_b_s_drop   (s_drop[1][2]),
    .ring_b_from_lan_b_s_over   (s_over[1][2]),
    .ring_b_from_lan_b_s_skip   (s_skip[1][2]),
    .lan_a_from_ring_a_s_valid  (s_valid[2][0]),
    .lan_a_from_ring_a_s_data   (s_data[2][0]),
    .lan_a_from_ring_a_s_keep   (s_keep[2][0]),
    .lan_a_from_ring_a_s_first  (s_first[2][0]),
    .lan_a_from_ring_a_s_last   (s_last[2][0]),
    .lan_a_from_ring_a_s_meta   (s_meta[2][0]),
    .lan_a_from_ring_a_s_ready  (s_ready[2][0]),
    .lan_a_from_ring_a_s_drop   (s_drop[2][0]),
    .lan_a_from_ring_a_s_over   (s_over[2][0]),
    .lan_a_from_ring_a_s_skip   (s_skip[2][0]),
    .lan_a_from_ring_b_s_valid  (s_valid[2][1]),
    .lan_a_from_ring_b_s_data   (s_data[2][1]),
    .lan_a_from_ring_b_s_keep   (s_keep[2][1]),
    .lan_a_from_ring_b_s_first  (s_first[2][1]),
    .lan_a_from_ring_b_s_last   (s_last[2][1]),
    .lan_a_from_ring_b_s_meta   (s_meta[2][1]),
    .lan_a_from_ring_b_s_ready  (s_ready[2][1]),
    .lan_a_from_ring_b_s_drop   (s_drop[2][1]),
    .lan_a_from_ring_b_s_over   (s_over[2][1]),
    .lan_a_from_ring_b_s_skip   (s_skip[2][1]),
    .lan_b_from_ring_a_s_valid  (s_valid[3][0]),
    .lan_b_from_ring_a_s_data   (s_data[3][0]),
    .lan_b_from_ring_a_s_keep   (s_keep[3][0]),
    .lan_b_from_ring_a_s_first  (s_first[3][0]),
    .lan_b_from_ring_a_s_last   (s_last[3][0]),
    .lan_b_from_ring_a_s_meta   (s_meta[3][0]),
    .lan_b_from_ring_a_s_ready  (s_ready[3][0]),
    .lan_b_from_ring_a_s_drop   (s_drop[3][0]),
    .lan_b_from_ring_a_s_over   (s_over[3][0]),
    .lan_b_from_ring_a_s_skip   (s_skip[3][0]),
    .lan_b_from_ring_b_s_valid  (s_valid[3][1]),
    .lan_b_from_ring_b_s_data   (s_data[3][1]),
    .lan_b_from_ring_b_s_keep   (s_keep[3][1]),
    .lan_b_from_ring_b_s_first  (s_first[3][1]),
    .lan_b_from_ring_b_s_last   (s_last[3][1]),
    .lan_b_from_ring_b_s_meta   (s_meta[3][1]),
    .lan_b_from_ring_b_s_ready  (s_ready[3][1]),
    .lan_b_from_ring_b_s_drop   (s_drop[3][1]),
    .lan_b_from_ring_b_s_over   (s_over[3][1]),
    .lan_b_from_ring_b_s_skip   (s_skip[3][1]),
    .scan_en                    (scan_en)
  );

  // unused third source of the LAN egress ports
  assign s_valid[2][2] = 1'b0;
  assign s_first[2][2] = 1'b0;
  assign s_last[2][2] = 1'b0;
  assign s_data[2][2] = '0;
  assign s_keep[2][2] = '0;
  assign s_meta[2][2] = '0;
  assign s_over[2][2] = 1'b0;
  assign s_skip[2][2] = 1'b0;
  assign s_valid[3][2] = 1'b0;
  assign s_first[3][2] = 1'b0;
  assign s_last[3][2] = 1'b0;
  assign s_data[3][2] = '0;
  assign s_keep[3][2] = '0;
  assign s_meta[3][2] = '0;
  assign s_over[3][2] = 1'b0;
  assign s_skip[3][2] = 1'b0;

  // return each egress source's held first beats to its buffer reader
  assign rd_held[0] = {s_held[1][0], s_held[3][0], s_held[2][0]};
  assign rd_held[1] = {s_held[0][0], s_held[3][1], s_held[2][1]};
  assign rd_held[2] = {1'b0, s_held[1][1], s_held[0][1]};
  assign rd_held[3] = {1'b0, s_held[1][2], s_held[0][2]};

  // ring a transmit re-framer
  rbx_egress #(
    .PORT (RING_A)
  ) u_egress_ring_a (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .clear     (clear),
    .close_req (close_req),
    .tx_idle   (tx_idle[0]),
    .rst_req   (rst_req),
    .cfg_netid (cfg_netid),
    .cfg_stall (cfg_stall),
    .tx_tdata  (tx_tdata[0]),
    .tx_tkeep  (tx_tkeep[0]),
    .tx_tlast  (tx_tlast[0]),
    .tx_tuser  (tx_tuser[0]),
    .tx_tvalid (tx_tvalid[0]),
    .tx_tready (tx_tready[0]),
    .s_valid   (s_valid[0]),
    .s_data    (s_data[0]),
    .s_keep    (s_keep[0]),
    .s_first   (s_first[0]),
    .s_last    (s_last[0]),
    .s_meta    (s_meta[0]),
    .s_ready   (s_ready[0]),
    .s_drop    (s_drop[0]),
    .s_over    (s_over[0]),
    .s_skip    (s_skip[0]),
    .s_held    (s_held[0]),
    .ct_req    (ct_req[1]),
    .ct_gnt    (ct_gnt[1]),
    .ct_valid  (ct_valid[1]),
    .ct_data   (ct_data[1]),
    .ct_keep   (ct_keep[1]),
    .ct_first  (ct_first[1]),
    .ct_last   (ct_last[1]),
    .ct_user   (ct_user[1]),
    .ev        (tx_ev[0]),
    .scan_en   (scan_en)
  );

  // ring b transmit re-framer
  rbx_egress #(
    .PORT (RING_B)
  ) u_egress_ring_b (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .clear     (clear),
    .close_req (close_req),
    .tx_idle   (tx_idle[1]),
    .rst_req   (rst_req),
    .cfg_netid (cfg_netid),
    .cfg_stall (cfg_stall),
    .tx_tdata  (tx_tdata[1]),
    .tx_tkeep  (tx_tkeep[1]),
    .tx_tlast  (tx_tlast[1]),
    .tx_tuser  (tx_tuser[1]),
    .tx_tvalid (tx_tvalid[1]),
    .tx_tready (tx_tready[1]),
    .s_valid   (s_valid[1]),
    .s_data    (s_data[1]),
    .s_keep    (s_keep[1]),
    .s_first   (s_first[1]),
    .s_last    (s_last[1]),
    .s_meta    (s_meta[1]),
    .s_ready   (s_ready[1]),
    .s_drop    (s_drop[1]),
    .s_over    (s_over[1]),
    .s_skip    (s_skip[1]),
    .s_held    (s_held[1]),
    .ct_req    (ct_req[0]),
    .ct_gnt    (ct_gnt[0]),
    .ct_valid  (ct_valid[0]),
    .ct_data   (ct_data[0]),
    .ct_keep   (ct_keep[0]),
    .ct_first  (ct_first[0]),
    .ct_last   (ct_last[0]),
    .ct_user   (ct_user[0]),
    .ev        (tx_ev[1]),
    .scan_en   (scan_en)
  );

  // LAN a transmit re-framer
  rbx_egress #(
    .PORT (LAN_A)
  ) u_egress_lan_a (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .clear     (clear),
    .close_req (close_req),
    .tx_idle   (tx_idle[2]),
    .rst_req   (rst_req),
    .cfg_netid (cfg_netid),
    .cfg_stall (cfg_stall),
    .tx_tdata  (tx_tdata[2]),
    .tx_tkeep  (tx_tkeep[2]),
    .tx_tlast  (tx_tlast[2]),
    .tx_tuser  (tx_tuser[2]),
    .tx_tvalid (tx_tvalid[2]),
    .tx_tready (tx_tready[2]),
    .s_valid   (s_valid[2]),
    .s_data    (s_data[2]),
    .s_keep    (s_keep[2]),
    .s_first   (s_first[2]),
    .s_last    (s_last[2]),
    .s_meta    (s_meta[2]),
    .s_ready   (s_ready[2]),
    .s_drop    (s_drop[2]),
    .s_over    (s_over[2]),
    .s_skip    (s_skip[2]),
    .s_held    (s_held[2]),
    .ct_req    (1'b0),
    .ct_gnt    (),
    .ct_valid  (1'b0),
    .ct_data   (64'd0),
    .ct_keep   (8'd0),
    .ct_first  (1'b0),
    .ct_last   (1'b0),
    .ct_user   (1'b0),
    .ev        (tx_ev[2]),
    .scan_en   (scan_en)
  );

  // LAN b transmit re-framer
  rbx_egress #(
    .PORT (LAN_B)
  ) u_egress_lan_b (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .clear     (clear),
    .close_req (close_req),
    .tx_idle   (tx_idle[3]),
    .rst_req   (rst_req),
    .cfg_netid (cfg_netid),
    .cfg_stall (cfg_stall),
    .tx_tdata  (tx_tdata[3]),
    .tx_tkeep  (tx_tkeep[3]),
    .tx_tlast  (tx_tlast[3]),
    .tx_tuser  (tx_tuser[3]),
    .tx_tvalid (tx_tvalid[3]),
    .tx_tready (tx_tready[3]),
    .s_valid   (s_valid[3]),
    .s_data    (s_data[3]),
    .s_keep    (s_keep[3]),
    .s_first   (s_first[3]),
    .s_last    (s_last[3]),
    .s_meta    (s_meta[3]),
    .s_ready   (s_ready[3]),
    .s_drop    (s_drop[3]),
    .s_over    (s_over[3]),
    .s_skip    (s_skip[3]),
    .s_held    (s_held[3]),
    .ct_req    (1'b0),
    .ct_gnt    (),
    .ct_valid  (1'b0),
    .ct_data   (64'd0),
    .ct_keep   (8'd0),
    .ct_first  (1'b0),
    .ct_last   (1'b0),
    .ct_user   (1'b0),
    .ev        (tx_ev[3]),
    .scan_en   (scan_en)
  );

endmodule
