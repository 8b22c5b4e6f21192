// Thomsonite-RBX top-level testbench
`timescale 1ns/1ps

module thomsonite_rbx_tb;
  import rbx_tb_pkg::*;

  // reset lengths, the specification's minimums, and the TCK edges after a TAP reset that need TMS high
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam real TAP_RESET_NS = 50.0;
  localparam int TAP_RELEASE_TCKS = 2;

  // table ways of the design as built, which the bench cannot read from the design, and the MBIST
  // result widths that follow
  localparam int TABLE_WAYS = 3;
  localparam int FAIL_BITS = 16 + 2 * TABLE_WAYS;
  localparam int MBIST_STATUS_BITS = FAIL_BITS + 3;
  localparam int STATUS_FAIL = FAIL_BITS;
  localparam int STATUS_DONE = FAIL_BITS + 1;
  localparam int STATUS_BUSY = FAIL_BITS + 2;

  // SRAMs that get a stuck cell in the mbist run: ring A buffer SRAM 2, LAN A buffer SRAM 1, the
  // last way of the ring-side table and way 1 of the LAN-side table
  localparam logic [FAIL_BITS-1:0] FAULTY_SRAMS = FAIL_BITS'((1 << 2) | (1 << 9) | (1 << (16 + TABLE_WAYS - 1))
                                                             | (1 << (16 + TABLE_WAYS + 1)));

  // register clock cycles within which the AXI port takes an address after each reset
  localparam int AXIL_AFTER_CORE_RESET = 12;
  localparam int AXIL_AFTER_AXIL_RESET = 4;

  localparam real TCK_PERIOD_NS = 50.0;
  localparam int WATCHDOG_CYCLES = 300000;

  real   period_ns;
  string test;
  int    seed;
  bit    checks_on;
  bit    expect_no_overflow;
  int    seq_counter;
  int    avoid_netid;
  int    set_lo;
  int    set_hi;

  // clocks and resets
  logic clk;
  logic axil_clk;
  logic tap_tck;
  logic rst_n;
  bit   tck_stopped;
  int   tck_rises;

  // streams, indexed by port number
  logic [63:0] rx_tdata [4];
  logic [7:0]  rx_tkeep [4];
  logic        rx_tlast [4];
  logic        rx_tuser [4];
  logic        rx_tvalid [4];
  logic        rx_tready [4];
  logic [63:0] tx_tdata [4];
  logic [7:0]  tx_tkeep [4];
  logic        tx_tlast [4];
  logic        tx_tuser [4];
  logic        tx_tvalid [4];
  logic        tx_tready [4];

  // AXI4-Lite
  logic        axil_rst_n;
  logic [11:0] axil_awaddr;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [11:0] axil_araddr;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready;

  // TAP and scan
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic        tap_tdo_en;
  logic        tap_trst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // background traffic per receive port
  bit traffic_on [4];
  int traffic_load [4];
  int traffic_min [4];
  int traffic_max [4];
  int traffic_vlan [4];

  thomsonite_rbx dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_a_rx_tdata   (rx_tdata[0]),
    .ring_a_rx_tkeep   (rx_tkeep[0]),
    .ring_a_rx_tlast   (rx_tlast[0]),
    .ring_a_rx_tuser   (rx_tuser[0]),
    .ring_a_rx_tvalid  (rx_tvalid[0]),
    .ring_a_rx_tready  (rx_tready[0]),
    .ring_a_tx_tdata   (tx_tdata[0]),
    .ring_a_tx_tkeep   (tx_tkeep[0]),
    .ring_a_tx_tlast   (tx_tlast[0]),
    .ring_a_tx_tuser   (tx_tuser[0]),
    .ring_a_tx_tvalid  (tx_tvalid[0]),
    .ring_a_tx_tready  (tx_tready[0]),
    .ring_b_rx_tdata   (rx_tdata[1]),
    .ring_b_rx_tkeep   (rx_tkeep[1]),
    .ring_b_rx_tlast   (rx_tlast[1]),
    .ring_b_rx_tuser   (rx_tuser[1]),
    .ring_b_rx_tvalid  (rx_tvalid[1]),
    .ring_b_rx_tready  (rx_tready[1]),
    .ring_b_tx_tdata   (tx_tdata[1]),
    .ring_b_tx_tkeep   (tx_tkeep[1]),
    .ring_b_tx_tlast   (tx_tlast[1]),
    .ring_b_tx_tuser   (tx_tuser[1]),
    .ring_b_tx_tvalid  (tx_tvalid[1]),
    .ring_b_tx_tready  (tx_tready[1]),
    .lan_a_rx_tdata    (rx_tdata[2]),
    .lan_a_rx_tkeep    (rx_tkeep[2]),
    .lan_a_rx_tlast    (rx_tlast[2]),
    .lan_a_rx_tuser    (rx_tuser[2]),
    .lan_a_rx_tvalid   (rx_tvalid[2]),
    .lan_a_rx_tready   (rx_tready[2]),
    .lan_a_tx_tdata    (tx_tdata[2]),
    .lan_a_tx_tkeep    (tx_tkeep[2]),
    .lan_a_tx_tlast    (tx_tlast[2]),
    .lan_a_tx_tuser    (tx_tuser[2]),
    .lan_a_tx_tvalid   (tx_tvalid[2]),
    .lan_a_tx_tready   (tx_tready[2]),
    .lan_b_rx_tdata    (rx_tdata[3]),
    .lan_b_rx_tkeep    (rx_tkeep[3]),
    .lan_b_rx_tlast    (rx_tlast[3]),
    .lan_b_rx_tuser    (rx_tuser[3]),
    .lan_b_rx_tvalid   (rx_tvalid[3]),
    .lan_b_rx_tready   (rx_tready[3]),
    .lan_b_tx_tdata    (tx_tdata[3]),
    .lan_b_tx_tkeep    (tx_tkeep[3]),
    .lan_b_tx_tlast    (tx_tlast[3]),
    .lan_b_tx_tuser    (tx_tuser[3]),
    .lan_b_tx_tvalid   (tx_tvalid[3]),
    .lan_b_tx_tready   (tx_tready[3]),
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_rst_n),
    .axil_awaddr       (axil_awaddr),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_bresp        (axil_bresp),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_araddr       (axil_araddr),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .tap_tck           (tap_tck),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_tdo           (tap_tdo),
    .tap_tdo_en        (tap_tdo_en),
    .tap_trst_n        (tap_trst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // MACs, register master and TAP driver
  for (genvar p = 0; p < 4; p++) begin : g_port
    rbx_tb_source u_source (
      .clk       (clk),
      .rst_n     (rst_n),
      .checks_on (checks_on),
      .port      (2'(p)),
      .tdata     (rx_tdata[p]),
      .tkeep     (rx_tkeep[p]),
      .tlast     (rx_tlast[p]),
      .tuser     (rx_tuser[p]),
      .tvalid    (rx_tvalid[p]),
      .tready    (rx_tready[p])
    );

    rbx_tb_sink u_sink (
      .clk       (clk),
      .rst_n     (rst_n),
      .checks_on (checks_on),
      .port      (2'(p)),
      .tdata     (tx_tdata[p]),
      .tkeep     (tx_tkeep[p]),
      .tlast     (tx_tlast[p]),
      .tuser     (tx_tuser[p]),
      .tvalid    (tx_tvalid[p]),
      .tready    (tx_tready[p])
    );
  end

  rbx_tb_axil u_axil (
    .clk        (axil_clk),
    .core_rst_n (rst_n),
    .checks_on  (checks_on),
    .rst_n      (axil_rst_n),
    .awaddr     (axil_awaddr),
    .awvalid    (axil_awvalid),
    .awready    (axil_awready),
    .wdata      (axil_wdata),
    .wstrb      (axil_wstrb),
    .wvalid     (axil_wvalid),
    .wready     (axil_wready),
    .bresp      (axil_bresp),
    .bvalid     (axil_bvalid),
    .bready     (axil_bready),
    .araddr     (axil_araddr),
    .arvalid    (axil_arvalid),
    .arready    (axil_arready),
    .rdata      (axil_rdata),
    .rresp      (axil_rresp),
    .rvalid     (axil_rvalid),
    .rready     (axil_rready)
  );

  rbx_tb_tap u_tap (
    .tck    (tap_tck),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .trst_n (tap_trst_n),
    .tdo    (tap_tdo),
    .tdo_en (tap_tdo_en)
  );

  // core clock with the register clock at half rate on alternate rising edges
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.4;
    half = period_ns / 2.0;
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #half;
      clk = 1'b1;
      axil_clk = !axil_clk;
      #half;
      clk = 1'b0;
    end
  end

  // TCK, asynchronous to both, held low while stopped
  initial begin
    real half;
    half = TCK_PERIOD_NS / 2.0;
    tap_tck = 1'b0;
    #17.3;
    forever begin
      #half;
      if (tap_tck || !tck_stopped) tap_tck = !tap_tck;
    end
  end

  always @(posedge tap_tck) tck_rises++;

  // core cycle count, stable at every rising edge
  always @(negedge clk) begin
    if (env != null) env.cyc++;
  end

  // keep each enabled port supplied with unique frames
  always @(posedge clk) begin
    if (env != null) begin
      for (int p = 0; p < 4; p++) begin
        if (traffic_on[p] && env.stim_q[p].size() < 2) begin
          env.push(p, unique_frame(p, int'(env.range(traffic_min[p], traffic_max[p])),
                                   int'(env.range(1, 100)) <= traffic_vlan[p], traffic_load[p]));
        end
      end
    end
  end

  // frame construction

  function automatic int beats_of(int len);
    return (len + 7) / 8;
  endfunction

  function automatic int gap_for(int len, int load);
    int idle;
    if (load >= 100) return 0;
    idle = beats_of(len) * (100 - load) / load;
    return int'(env.range(idle / 2, idle + idle / 2));
  endfunction

  function automatic int other_netid();
    int n;
    do begin
      n = int'(env.range(1, 7));
    end while (n == env.netid || n == avoid_netid);
    return n;
  endfunction

  function automatic logic [15:0] ether_type();
    case (env.rand32() % 4)
      0: return 16'h0800;
      1: return 16'h88B8;
      2: return 16'h86DD;
      default: return 16'h0806;
    endcase
  endfunction

  // next unique key, with the table set chosen from set_lo to set_hi
  function automatic void next_key(int p, output logic [47:0] sa, output logic [15:0] seq);
    logic [7:0] set;
    seq = seq_counter[15:0];
    set = 8'(env.range(set_lo, set_hi));
    sa = {8'h02, 8'h1B, 8'(seq_counter >> 16), 8'(p), 8'(env.rand32()), set ^ seq[7:0]};
    seq_counter++;
  endfunction

  function automatic logic [47:0] dest();
    return {8'(env.rand32() & 32'hFE), 8'h80, 32'(env.rand32())};
  endfunction

  function automatic bytes_t ring_bytes(int p, int len, bit vlan);
    logic [47:0] sa;
    logic [15:0] seq;
    next_key(p, sa, seq);
    return build_hsr(dest(), sa, vlan, 16'(env.rand32()) & 16'hEFFF, {3'(other_netid()), 1'(env.rand32())}, seq,
                     ether_type(), len, env.rand32());
  endfunction

  function automatic bytes_t lan_bytes(int p, int len, bit vlan);
    logic [47:0] sa;
    logic [15:0] seq;
    next_key(p, sa, seq);
    return build_prp(dest(), sa, vlan, 16'(env.rand32()) & 16'hEFFF, (p == LAN_A) ? 4'hA : 4'hB, seq,
                     ether_type(), len, env.rand32());
  endfunction

  // arguments go through variables, since Verilator loses a function's result passed straight
  // to a constructor
  function automatic Stim unique_frame(int p, int len, bit vlan, int load);
    Stim s;
    bytes_t data;
    int idle;
    if (p == RING_A || p == RING_B) data = ring_bytes(p, len, vlan);
    else data = lan_bytes(p, len, vlan);
    idle = gap_for(len, load);
    s = new(data, idle);
    return s;
  endfunction

  // the LAN B copy of a LAN A frame
  function automatic bytes_t other_lan_copy(bytes_t f);
    bytes_t r;
    int n;
    r = f;
    n = r.size();
    r[n-8] = {(r[n-8][7:4] == 4'hA) ? 4'hB : 4'hA, r[n-8][3:0]};
    return with_fcs(r);
  endfunction

  // the other ring's copy of a ring frame, with the other LAN bit in its path
  function automatic bytes_t other_path_copy(bytes_t f);
    bytes_t r;
    int t;
    r = f;
    t = (get16(r, 12) == 16'h8100) ? 16 : 12;
    r[t+2] = r[t+2] ^ 8'h10;
    return with_fcs(r);
  endfunction

  function automatic bytes_t refresh(bytes_t f);
    return with_fcs(f);
  endfunction

  // helpers

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic push_at(input int p, input bytes_t f, input int when, input bit user = 0, input int must = -1);
    Stim s;
    s = new(f, 0, user);
    s.not_before = when;
    s.must = must;
    env.push(p, s);
  endtask

  task automatic push_now(input int p, input bytes_t f, input int idle = 0, input bit user = 0, input bit waits = 0);
    Stim s;
    s = new(f, idle, user);
    s.waits = waits;
    env.push(p, s);
  endtask

  task automatic traffic(input int p, input int load, input int min_len, input int max_len, input int vlan_pct);
    traffic_load[p] = load;
    traffic_min[p] = min_len;
    traffic_max[p] = max_len;
    traffic_vlan[p] = vlan_pct;
    traffic_on[p] = 1;
  endtask

  task automatic traffic_off();
    for (int p = 0; p < 4; p++) traffic_on[p] = 0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit done;
    int used;
    u_axil.write(addr, data, 0, done, used);
    if (!done) env.error($sformatf("register write to %03h did not complete", addr));
    if (addr == REG_CTRL) env.netid = int'(data[2:0]);
    if (addr == REG_STALL) env.stall_limit = int'(data[15:0]);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    int used;
    u_axil.read(addr, data, 0, done, used);
    if (!done) env.error($sformatf("register read of %03h did not complete", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) env.error($sformatf("register %s (%03h) reads %08h, expected %08h", name, addr, data, value));
  endtask

  function automatic logic [11:0] counter_address(int p, int k);
    return REG_COUNTER + 12'(32 * p + 4 * k);
  endfunction

  task automatic wait_ports_open(input int limit = 2000);
    int waited;
    waited = 0;
    while (!(rx_tready[0] === 1'b1 && rx_tready[1] === 1'b1 && rx_tready[2] === 1'b1 && rx_tready[3] === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        env.error($sformatf("receive ports still closed %0d cycles after reset or MBIST (rx_tready %b%b%b%b)", limit,
                            rx_tready[0], rx_tready[1], rx_tready[2], rx_tready[3]));
        return;
      end
    end
  endtask

  // wait until nothing is offered and every frame due has been sent
  task automatic drain(input int limit = 8000);
    int waited;
    waited = 0;
    while (!env.sources_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    cycles(250);
    while (env.pending_must() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) env.error($sformatf("traffic not drained after %0d cycles, %0d frames still due", limit, env.pending_must()));
    cycles(400);
  endtask

  // one small frame per port, taken as the first frame after a reset and so discarded
  task automatic send_primers();
    for (int p = 0; p < 4; p++) begin
      push_now(p, (p < 2) ? ring_bytes(p, 64, 0) : lan_bytes(p, 64, 0));
    end
    cycles(40);
  endtask

  // core reset of the given length, asserted and released at register clock edges
  task automatic core_reset(input int length);
    @(posedge axil_clk);
    rst_n <= 1'b0;
    env.core_reset_begin();
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
    env.core_reset_release();
    fork
      core_reset_done();
    join_none
  endtask

  // frames that end at the release edge still belong to the reset
  task automatic core_reset_done();
    cycles(2);
    env.core_reset_end();
  endtask

  // Edges from the rise of rst_n to the rise of rx_tready. The interface specification bounds them,
  // and the release is the same after every core reset.
  localparam int RESET_OPEN_MIN = 256;
  localparam int RESET_OPEN_MAX = 320;
  int reset_open_cycles = -1;

  // wait for the ports after a core reset, and time their release
  task automatic wait_reset_release(input string what);
    int opened;
    while (env.cyc < env.core_release_cyc + RESET_OPEN_MIN) @(posedge clk);

    // the sources note the rise at the edge that shows it, so give them that edge first
    wait_ports_open();
    cycles(1);
    opened = env.ready_rise_cyc[0] - 1 - env.core_release_cyc;
    $display("NOTE %s: rx_tready rises %0d cycles after rst_n", what, opened);
    for (int p = 1; p < 4; p++) begin
      if (env.ready_rise_cyc[p] != env.ready_rise_cyc[0]) begin
        env.error($sformatf("%s: %s_rx_tready rose %0d cycles after ring_a_rx_tready", what, port_name(p),
                            env.ready_rise_cyc[p] - env.ready_rise_cyc[0]));
      end
    end
    if (opened < RESET_OPEN_MIN || opened > RESET_OPEN_MAX) begin
      env.error($sformatf("%s: rx_tready rose %0d cycles after rst_n, outside %0d to %0d", what, opened, RESET_OPEN_MIN,
                          RESET_OPEN_MAX));
    end
    if (reset_open_cycles < 0) begin
      reset_open_cycles = opened;
    end
    else if (opened != reset_open_cycles) begin
      env.error($sformatf("%s: rx_tready rose %0d cycles after rst_n, but %0d after the first core reset", what, opened,
                          reset_open_cycles));
    end
  endtask

  // every reset at its minimum, then wait for the ports
  task automatic bring_up();
    checks_on = 1;
    env.core_reset_begin();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        env.core_reset_release();
      end
      u_axil.reset_pulse(AXIL_RESET_CYCLES);
      begin
        u_tap.reset_pin(TAP_RESET_NS);
        u_tap.release_edges(TAP_RELEASE_TCKS);
        u_tap.idle(1);
      end
    join
    core_reset_done();
    wait_reset_release("first reset");
  endtask

  // counters against the bench's own counts since the last core reset
  task automatic check_counters(input string when);
    logic [31:0] v [4][8];
    int skips;
    int skips_max;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) reg_read(counter_address(p, k), v[p][k]);
    end
    for (int p = 0; p < 4; p++) begin
      string n;
      n = port_name(p);
      $display("NOTE %s: %s counters %0d %0d %0d %0d %0d %0d %0d %0d", when, n, v[p][0], v[p][1], v[p][2], v[p][3],
               v[p][4], v[p][5], v[p][6], v[p][7]);
      for (int k = 0; k < 8; k++) begin
        if (k == EV_RX_DUP || k == EV_RX_OVERFLOW || k == EV_TX_FRAME || k == EV_TX_SKIP) continue;
        if (v[p][k] != env.cnt[p][k]) begin
          env.error($sformatf("%s: %s counter %0d reads %0d, expected %0d", when, n, k, v[p][k], env.cnt[p][k]));
        end
      end
      if (v[p][EV_RX_DUP] < env.dup_lo[p] || v[p][EV_RX_DUP] > env.dup_hi[p]) begin
        env.error($sformatf("%s: %s RX_DUP counter %0d, expected %0d to %0d", when, n, v[p][EV_RX_DUP], env.dup_lo[p], env.dup_hi[p]));
      end
      if (expect_no_overflow && v[p][EV_RX_OVERFLOW] != 0) begin
        env.error($sformatf("%s: %s RX_OVERFLOW counter %0d, expected 0", when, n, v[p][EV_RX_OVERFLOW]));
      end
      if (v[p][EV_TX_FRAME] != env.tx_counted[p]) begin
        env.error($sformatf("%s: %s TX_FRAME counter %0d, expected %0d", when, n, v[p][EV_TX_FRAME], env.tx_counted[p]));
      end
      // A slow port's reader may pass a lag limit and skip frames that were due and never sent.
      skips = env.skip_extra[p] + env.held_closings[p] + env.slow_closings[p];
      skips_max = skips + (env.slow_seen[p] ? env.unsent(p) : 0);
      if (v[p][EV_TX_SKIP] < skips || v[p][EV_TX_SKIP] > skips_max) begin
        if (skips_max == skips) begin
          env.error($sformatf("%s: %s TX_SKIP counter %0d, expected %0d", when, n, v[p][EV_TX_SKIP], skips));
        end
        else begin
          env.error($sformatf("%s: %s TX_SKIP counter %0d, expected %0d to %0d", when, n, v[p][EV_TX_SKIP], skips,
                              skips_max));
        end
      end
    end
    if (v[RING_A][EV_RX_DUP] + v[RING_B][EV_RX_DUP] != env.ring_dup_total) begin
      env.error($sformatf("%s: ring RX_DUP counters add to %0d, expected %0d", when,
                          v[RING_A][EV_RX_DUP] + v[RING_B][EV_RX_DUP], env.ring_dup_total));
    end
    if (v[LAN_A][EV_RX_DUP] + v[LAN_B][EV_RX_DUP] != env.lan_dup_total) begin
      env.error($sformatf("%s: LAN RX_DUP counters add to %0d, expected %0d", when,
                          v[LAN_A][EV_RX_DUP] + v[LAN_B][EV_RX_DUP], env.lan_dup_total));
    end
  endtask

  // MBIST status through the TAP: busy, done, fail and the fail bits
  task automatic tap_mbist_status(output logic [MBIST_STATUS_BITS-1:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    u_tap.ir_scan(4'h9, captured);
    u_tap.dr_scan(MBIST_STATUS_BITS, 64'd0, out);
    status = out[MBIST_STATUS_BITS-1:0];
  endtask

  // the SRAMs named by a set of fail bits
  function automatic string failed_srams(logic [FAIL_BITS-1:0] bits);
    string names;
    names = "";
    for (int b = 0; b < FAIL_BITS; b++) begin
      if (!bits[b]) continue;
      if (b < 16) names = {names, $sformatf(" %s buffer SRAM %0d", port_name(b / 4), b % 4)};
      else if (b < 16 + TABLE_WAYS) names = {names, $sformatf(" ring table way %0d", b - 16)};
      else names = {names, $sformatf(" LAN table way %0d", b - 16 - TABLE_WAYS)};
    end
    return (names == "") ? " none" : names;
  endfunction

  // the part of an SRAM's instance path that the macro model matches for a fail bit
  function automatic string sram_path(int b);
    if (b < 16) return $sformatf("u_buffer_%s.g_sram[%0d]", port_name(b / 4), b % 4);
    if (b < 16 + TABLE_WAYS) return $sformatf("u_ddt_ring.g_way[%0d]", b - 16);
    return $sformatf("u_ddt_lan.g_way[%0d]", b - 16 - TABLE_WAYS);
  endfunction

  // give the SRAMs of these fail bits a stuck cell, or take every fault away
  task automatic set_sram_faults(input logic [FAIL_BITS-1:0] bits);
    rbx_sram_fault_pkg::fault_paths.delete();
    for (int b = 0; b < FAIL_BITS; b++) begin
      if (bits[b]) rbx_sram_fault_pkg::fault_paths.push_back(sram_path(b));
    end
  endtask

  // MBIST_FAIL: no bit above the fail bits, and exactly the failures expected
  task automatic check_fail_register(input string how, input logic [FAIL_BITS-1:0] expected, output logic [31:0] fails);
    reg_read(REG_MBIST_FAIL, fails);
    if (fails[31:FAIL_BITS] !== '0) begin
      env.error($sformatf("%s: MBIST_FAIL reads %08h, with bits set above its %0d fail bits", how, fails, FAIL_BITS));
    end
    if (fails[FAIL_BITS-1:0] !== expected) begin
      env.error($sformatf("%s: MBIST_FAIL reads %08h, failing%s, expected%s", how, fails,
                          failed_srams(fails[FAIL_BITS-1:0]), failed_srams(expected)));
    end
  endtask

  task automatic tap_idcode_check(input string when);
    logic [63:0] out;
    u_tap.dr_scan(32, 64'hFFFF_FFFF, out);
    if (out[31:0] !== IDCODE_VALUE) begin
      env.error($sformatf("%s: IDCODE reads %08h, expected %08h", when, out[31:0], IDCODE_VALUE));
    end
  endtask

  // MBIST status seen at one poll of a run: DONE falls when the March test begins and rises with
  // the results, and after that BUSY covers only the guard cycles and the table clear
  localparam int DONE_BUSY_CYCLES = 400;

  // Core cycles from the edge at which MBIST_DONE rises to the edge at which every rx_tready
  // rises, as the interface specification and the reference model give them. STATUS.PORTS_OPEN
  // rises and MBIST_BUSY falls one edge before rx_tready. tb/run.sh compares the first figure
  // with the model's MBIST_REOPEN_CYCLES.
  localparam int MBIST_REOPEN_CYCLES = 283;
  localparam int PORTS_OPEN_LEAD = 1;

  typedef struct {
    bit cleared;
    int done_busy_since;
  } mbist_watch_t;

  function automatic void mbist_poll(string how, inout mbist_watch_t watch, input bit busy, input bit done,
                                     input bit fail, input logic [FAIL_BITS-1:0] bits,
                                     input logic [FAIL_BITS-1:0] expected);
    if (!done) watch.cleared = 1;
    if (done && watch.cleared && (bits !== expected || fail !== (expected != '0))) begin
      env.error($sformatf("%s: MBIST_DONE with fail bits%s (MBIST_FAIL %0b), expected%s", how, failed_srams(bits),
                          fail, failed_srams(expected)));
    end
    if (!(busy && done)) begin
      watch.done_busy_since = -1;
    end
    else if (watch.done_busy_since < 0) begin
      watch.done_busy_since = env.cyc;
    end
    else if (env.cyc - watch.done_busy_since > DONE_BUSY_CYCLES) begin
      env.error($sformatf("%s: MBIST_DONE and MBIST_BUSY both high for %0d cycles", how, env.cyc - watch.done_busy_since));
      watch.done_busy_since = env.cyc;
    end
  endfunction

  // the edges at which a bit of STATUS may have risen, given the address edge of the last read
  // that showed it low and the response edge of the first that showed it high
  function automatic void check_status_rise(string how, string what, int low_address, int high_response, int lead);
    int earliest;
    int latest;
    int rise;
    if (low_address < 0 || high_response < 0) begin
      env.error($sformatf("%s: the rise of %s was not seen between two STATUS reads", how, what));
      return;
    end

    // A read shows STATUS as it was at one edge from its address handshake to its response, and
    // the bench widens that by an edge on each side, since the specification names no exact edge.
    earliest = env.mbist_exit_cyc - 1 - (high_response - 1);
    latest = env.mbist_exit_cyc - 1 - (low_address - 1);
    $display("NOTE %s: the reads place the rise of %s %0d to %0d cycles before rx_tready, expected %0d", how, what,
             earliest, latest, lead);
    if (lead < earliest || lead > latest) begin
      env.error($sformatf("%s: %s rose %0d to %0d cycles before rx_tready, not %0d", how, what, earliest, latest, lead));
    end
  endfunction

  // wait for MBIST to end through the status register
  // Once the March test runs, STATUS is read back to back, so that the rises of MBIST_DONE and
  // PORTS_OPEN are each placed between two reads.
  task automatic wait_mbist_register(input string how, input int limit, input logic [FAIL_BITS-1:0] expected);
    logic [31:0] status;
    logic [31:0] fails;
    int begin_cyc;
    int poll_start;
    int open_busy_since;
    int done_low_address;
    int done_high_response;
    int open_low_address;
    int open_high_response;
    bit busy_seen;
    string seen;
    mbist_watch_t watch;
    begin_cyc = env.cyc;
    busy_seen = 0;
    open_busy_since = -1;
    done_low_address = -1;
    done_high_response = -1;
    open_low_address = -1;
    open_high_response = -1;
    watch.cleared = 0;
    watch.done_busy_since = -1;
    do begin
      cycles(watch.cleared ? 0 : 200);
      poll_start = env.cyc;
      reg_read(REG_STATUS, status);
      if (status[2]) busy_seen = 1;

      // edges around the rises of MBIST_DONE and then PORTS_OPEN
      if (!status[3]) done_low_address = u_axil.read_address_cyc;
      if (status[3] && watch.cleared && done_high_response < 0) begin
        done_high_response = u_axil.read_response_cyc;
        reg_read(REG_MBIST_FAIL, fails);
      end
      else if (status[3] && !watch.cleared) begin
        reg_read(REG_MBIST_FAIL, fails);
      end
      if (watch.cleared && !status[0]) open_low_address = u_axil.read_address_cyc;
      if (watch.cleared && status[0] && open_low_address >= 0 && open_high_response < 0) begin
        open_high_response = u_axil.read_response_cyc;
      end
      mbist_poll(how, watch, status[2], status[3], status[4], fails[FAIL_BITS-1:0], expected);

      // PORTS_OPEN and MBIST_BUSY change at one edge after the March test
      if (watch.cleared && status[3] && status[0] == status[2]) begin
        env.error($sformatf("%s: STATUS %08h after MBIST_DONE shows PORTS_OPEN %0b with MBIST_BUSY %0b", how, status,
                            status[0], status[2]));
      end

      // ports close at the next frame boundary, so they may still show open at one poll
      if (!(status[2] && status[0])) begin
        open_busy_since = -1;
      end
      else if (open_busy_since < 0) begin
        open_busy_since = poll_start;
      end
      else if (env.cyc - open_busy_since > 200) begin
        env.error($sformatf("%s: STATUS shows PORTS_OPEN with MBIST_BUSY over 200 cycles (%08h)", how, status));
        open_busy_since = poll_start;
      end
    end while ((status[2] || !status[3]) && env.cyc - begin_cyc < 200 * limit);
    if (status[2] || !status[3]) begin
      env.error($sformatf("%s: MBIST not done after %0d cycles (STATUS %08h)", how, env.cyc - begin_cyc, status));
      return;
    end
    if (!watch.cleared) env.error($sformatf("%s: MBIST_DONE never fell while the March test ran", how));
    if (status[4] !== (expected != '0)) env.error($sformatf("%s: STATUS %08h, expected MBIST_FAIL %0b", how, status, expected != '0));
    check_fail_register(how, expected, fails);
    seen = busy_seen ? "seen" : "not seen between polls";
    $display("NOTE %s: MBIST done, STATUS %08h, MBIST_FAIL %08h, busy %s", how, status, fails, seen);

    // every rx_tready rises at one edge, exactly the specified cycles after MBIST_DONE
    wait_ports_open();
    cycles(1);
    for (int p = 0; p < 4; p++) begin
      if (env.ready_rise_cyc[p] != env.mbist_exit_cyc) begin
        env.error($sformatf("%s: %s_rx_tready rose %0d cycles after the first port reopened", how, port_name(p),
                            env.ready_rise_cyc[p] - env.mbist_exit_cyc));
      end
    end
    check_status_rise(how, "MBIST_DONE", done_low_address, done_high_response, MBIST_REOPEN_CYCLES);
    check_status_rise(how, "PORTS_OPEN", open_low_address, open_high_response, PORTS_OPEN_LEAD);
  endtask

  // finish with a verdict as the last line
  task automatic finish_run();
    env.final_check();
    $display("NOTE %s: %0d frames matched, %0d errors", test, env.matched_total, env.errors);
    $display("FIGURE cycles %0d", env.cyc);
    if (env.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test, env.errors);
    $finish;
  endtask

  // runs

  // minimum frames at line rate on every port, every frame unique
  task automatic run_workload();
    real start_ns;
    real end_ns;
    real pct;
    real lowest;
    bring_up();
    env.lan_must = 0;
    env.ring_must = 0;
    expect_no_overflow = 0;
    send_primers();

    // every egress is offered more than its line rate, so every reader may fall behind
    for (int p = 0; p < 4; p++) env.slow_port[p] = 1;
    for (int p = 0; p < 4; p++) traffic(p, 100, 64, 64, 0);
    env.window_start = env.cyc + 400;
    env.window_end = env.window_start + 2400;
    while (env.cyc < env.window_start) @(posedge clk);
    start_ns = $realtime;
    while (env.cyc < env.window_end) @(posedge clk);
    end_ns = $realtime;
    traffic_off();
    lowest = 100.0;
    for (int p = 0; p < 4; p++) begin
      pct = 100.0 * env.busy[p] / (env.window_end - env.window_start);
      $display("NOTE %s transmit occupancy %0.2f%% (%0d of %0d cycles)", port_name(p), pct, env.busy[p],
               env.window_end - env.window_start);
      if (pct < lowest) lowest = pct;
    end
    $display("FIGURE line_rate_pct %0.2f", lowest);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);
    if (lowest < 99.0) env.error($sformatf("lowest transmit occupancy %0.2f%% is under the 99%% goal", lowest));
    drain();
    check_counters("after the workload");
  endtask

  // Store-and-forward latency on an idle block, from the cycle the last word is taken to the
  // cycle the first word shows. LAN to ring B takes one cycle more for a frame that starts in the
  // upper half of a buffer word. The LAN copies of a waiting ring frame take one and two cycles
  // more than the waiting frame, once a frame from that ring has cut through since the reset.
  localparam int RING_TO_LAN_CYCLES = 29;
  localparam int LAN_TO_RING_CYCLES = 31;
  localparam int WAITING_CYCLES = 29;

  // check the given first word that port p showed while they were recorded
  function automatic void expect_shown(int p, int from, int count, int which, int cycles_expected, string what);
    int seen;
    if (env.shown_cyc[p].size() != count) begin
      env.error($sformatf("%s: %0d first words shown at %s, expected %0d", what, env.shown_cyc[p].size(), port_name(p),
                          count));
      return;
    end
    seen = env.shown_cyc[p][which] - env.rx_last_cyc[from];
    $display("NOTE %s: first word at %s %0d cycles after the last word at %s", what, port_name(p), seen,
             port_name(from));
    if (seen != cycles_expected) begin
      env.error($sformatf("%s: first word at %s %0d cycles after the last word at %s, expected %0d", what,
                          port_name(p), seen, port_name(from), cycles_expected));
    end
  endfunction

  // one frame through its source's buffer, alone in the block
  task automatic stored_latency(input int src, input int len, input bit vlan);
    string what;
    bit upper;
    upper = env.stored_beats[src] % 2;
    what = $sformatf("%0d bytes from %s", len, port_name(src));
    if (upper) what = {what, ", upper half"};
    for (int p = 0; p < 4; p++) env.shown_cyc[p].delete();
    env.shown_on = 1;
    push_now(src, (src < 2) ? ring_bytes(src, len, vlan) : lan_bytes(src, len, vlan));
    cycles(2 * beats_of(len) + 80);
    env.shown_on = 0;
    if (src == RING_A || src == RING_B) begin
      expect_shown(LAN_A, src, 1, 0, RING_TO_LAN_CYCLES, what);
      expect_shown(LAN_B, src, 1, 0, RING_TO_LAN_CYCLES, what);
    end
    else begin
      expect_shown(RING_A, src, 1, 0, LAN_TO_RING_CYCLES, what);
      expect_shown(RING_B, src, 1, 0, LAN_TO_RING_CYCLES + int'(upper), what);
    end
  endtask

  // A ring frame that waits: a short LAN frame keeps the other ring's egress busy when the ring
  // frame's head arrives, and has left before the ring frame ends.
  task automatic waiting_latency(input int x, input int len);
    localparam int BLOCKER = 96;
    string what;
    string blocker_what;
    int l;
    bit upper;
    l = LAN_A + x;
    upper = env.stored_beats[l] % 2;
    what = $sformatf("%0d bytes from %s, waiting", len, port_name(x));
    blocker_what = $sformatf("%0d bytes from %s", BLOCKER, port_name(l));
    if (upper) blocker_what = {blocker_what, ", upper half"};
    for (int p = 0; p < 4; p++) env.shown_cyc[p].delete();
    env.shown_on = 1;
    push_now(l, lan_bytes(l, BLOCKER, 0));

    // start the ring frame so that the LAN frame shows at ring Y about 3 cycles after its head
    cycles(beats_of(BLOCKER) + 27);
    push_now(x, ring_bytes(x, len, 0));
    cycles(2 * beats_of(len) + 80);
    env.shown_on = 0;
    expect_shown(x, l, 1, 0, LAN_TO_RING_CYCLES + ((x == RING_B) ? int'(upper) : 0), blocker_what);
    expect_shown(1 - x, l, 2, 0, LAN_TO_RING_CYCLES + ((x == RING_A) ? int'(upper) : 0), blocker_what);
    expect_shown(1 - x, x, 2, 1, WAITING_CYCLES, what);
    expect_shown(LAN_A, x, 1, 0, WAITING_CYCLES + 1, what);
    expect_shown(LAN_B, x, 1, 0, WAITING_CYCLES + 2, what);
  endtask

  // ring to ring with no contention, then single translated frames
  task automatic run_latency();
    int lengths [8];
    int worst [2];
    lengths = '{64, 64, 65, 72, 128, 333, 1528, 64};
    bring_up();
    send_primers();
    cycles(100);
    for (int x = 0; x < 2; x++) begin
      env.latency_max = 0;
      env.latency_samples = 0;
      env.latency_on = 1;
      for (int i = 0; i < 8; i++) begin
        push_now(x, ring_bytes(x, lengths[i], i == 3));
        cycles(beats_of(lengths[i]) + 120);
      end
      env.latency_on = 0;
      cycles(100);
      worst[x] = env.latency_max;
      if (env.latency_samples != 8) env.error($sformatf("%s to %s: %0d of 8 frames seen for the latency",
                                                         port_name(x), port_name(1 - x), env.latency_samples));
      $display("NOTE %s to %s pass-through %0d cycles at most", port_name(x), port_name(1 - x), worst[x]);
    end
    $display("FIGURE passthrough_cycles %0d", (worst[0] > worst[1]) ? worst[0] : worst[1]);
    if (worst[0] > 11 || worst[1] > 11) env.error($sformatf("pass-through %0d cycles is over the 11-cycle goal",
                                                              (worst[0] > worst[1]) ? worst[0] : worst[1]));

    // translation both ways, with and without VLAN, short to longest, one round at a time
    // so that no egress port is asked for more than it can send
    for (int i = 0; i < 8; i++) begin
      push_now(LAN_A, lan_bytes(LAN_A, lengths[i], i % 2), 30);
      push_now(LAN_B, lan_bytes(LAN_B, lengths[7 - i], i % 3 == 0), 30);
      push_now(RING_A, ring_bytes(RING_A, lengths[7 - i], i % 2), 30);
      push_now(RING_B, ring_bytes(RING_B, lengths[i], i % 3 == 1), 30);
      cycles(3 * beats_of(lengths[i] > lengths[7 - i] ? lengths[i] : lengths[7 - i]) + 80);
    end
    drain();

    // Frames of 9, 139, 10 and 139 beats: whatever the first one's position, one of the long frames
    // starts in the upper half of the buffer word where the frame before it ends, and is read from
    // past that word. The second long frame comes 40 cycles late, so that its readers have finished
    // the first and have room for it, but are still behind the frame before it.
    $display("NOTE frames of 9, 139, 10 and 139 beats on every port");
    lengths = '{72, 1112, 80, 1105, 0, 0, 0, 0};
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        push_now(p, (p < 2) ? ring_bytes(p, lengths[i], i == 3) : lan_bytes(p, lengths[i], i == 1), (i == 2) ? 40 : 0);
      end
      drain();
    end

    // Single frames on every buffered path, short to longest. The odd beat counts move the next
    // frame's start between the halves of a buffer word.
    $display("NOTE store-and-forward latency of single frames");
    lengths = '{64, 65, 72, 200, 333, 256, 1521, 1520};
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) stored_latency(p, lengths[i], i == 4);
      stored_latency(p, 1528, 1);
    end
    lengths = '{64, 65, 200, 1528, 0, 0, 0, 0};
    for (int x = 0; x < 2; x++) begin
      for (int i = 0; i < 4; i++) waiting_latency(x, lengths[i]);
    end
    drain();
    check_counters("after single frames");
  endtask

  // write-order trials: offsets of the ring A frame and of the LAN B frame from the LAN A frame
  localparam int NO_LOOKUP = -1000;
  localparam int ORDER_RING_FIRST = -6;
  localparam int ORDER_RING_LAST = 10;
  localparam int ORDER_LOOKUP_FIRST = 0;
  localparam int ORDER_LOOKUP_LAST = 14;

  // Each trial sends a LAN A frame and a ring A frame of new keys in one set, and a LAN B frame
  // of a key in the next set unless its offset is NO_LOOKUP. TABLE_WAYS - 1 new keys then go
  // into each set, which evicts the key written first. A LAN B copy of the LAN A frame is then
  // a duplicate if the cross-insert was written first and new if the commit was, and the
  // outcome is 1 or 0 for these. Only one key is probed, because a new probe is itself inserted
  // and evicts the other key.
  task automatic write_order_trials(input int ring_offsets [$], input int lookup_offsets [$], input int first_set,
                                    output int outcome [$]);
    bytes_t committed [$];
    bytes_t f;
    key_t lan_key [$];
    key_t key;
    Stim s;
    int base;
    int set;
    outcome.delete();

    // trials far enough apart that each finds the table idle
    foreach (ring_offsets[i]) begin
      set = first_set + 2 * i;
      set_lo = set;
      set_hi = set;
      f = lan_bytes(LAN_A, 64, 0);
      committed.push_back(f);
      base = env.cyc + 20;
      push_at(LAN_A, f, base);
      push_at(RING_A, ring_bytes(RING_A, 64, 0), base + ring_offsets[i]);
      if (lookup_offsets[i] != NO_LOOKUP) begin
        set_lo = set + 1;
        set_hi = set + 1;
        push_at(LAN_B, lan_bytes(LAN_B, 64, 0), base + lookup_offsets[i]);
      end
      cycles(140);
    end

    // evict the key written first in each set
    foreach (ring_offsets[i]) begin
      set_lo = first_set + 2 * i;
      set_hi = set_lo;
      for (int k = 0; k < TABLE_WAYS - 1; k++) push_now(RING_A, ring_bytes(RING_A, 64, 0), 16);
    end
    drain();

    // the bench's model forgets the LAN A keys, so each probe may or may not be sent
    foreach (ring_offsets[i]) begin
      void'(prp_key(committed[i], key));
      lan_key.push_back(key);
      env.keys.delete(key);
      f = other_lan_copy(committed[i]);
      s = new(f, 30);
      s.must = 0;
      env.push(LAN_B, s);
    end
    drain();
    foreach (ring_offsets[i]) outcome.push_back(probe_sent(lan_key[i], LAN_B) ? 0 : 1);
    set_lo = 0;
    set_hi = 255;
  endtask

  // whether the probe with this key from port p reached both rings, and its duplicate count if not,
  // which the model did not make
  function automatic bit probe_sent(key_t key, int p);
    KeyState ks;
    bit sent;
    if (!env.keys.exists(key) || env.keys[key].items.size() != 2) begin
      env.error($sformatf("write order: the probe with %s from %s was not taken as a new frame", key_text(key),
                          port_name(p)));
      return 0;
    end
    ks = env.keys[key];
    sent = ks.items[0].choice != 0;
    if ((ks.items[1].choice != 0) != sent) begin
      env.error($sformatf("write order: the probe with %s from %s reached one ring only", key_text(key), port_name(p)));
    end
    if (!sent) begin
      env.lan_dup_total++;
      env.dup_lo[p]++;
      env.dup_hi[p]++;
    end
    return sent;
  endfunction

  // A set holds TABLE_WAYS keys, and the next insert evicts the oldest. New keys from ring A, or
  // LAN A, fill one set, and copies of them from the other port of the side must all be
  // discarded. One more new key then evicts only the first, so that a further copy of the second
  // key is still a duplicate and one of the first is new. The second key goes first, because the
  // first key's copy is itself inserted and evicts the second.
  task automatic set_capacity(input int first, input int set);
    bytes_t sent [$];
    bytes_t copies [$];
    key_t key;
    int second;
    second = (first == RING_A) ? RING_B : LAN_B;
    set_lo = set;
    set_hi = set;
    for (int k = 0; k <= TABLE_WAYS; k++) begin
      sent.push_back((first == RING_A) ? ring_bytes(RING_A, 64, 0) : lan_bytes(LAN_A, 64, 0));
      copies.push_back((first == RING_A) ? sent[k] : other_lan_copy(sent[k]));
    end
    set_lo = 0;
    set_hi = 255;

    // fill the set, then send a copy of every key
    for (int k = 0; k < TABLE_WAYS; k++) push_now(first, sent[k], 16);
    drain();
    for (int k = 0; k < TABLE_WAYS; k++) push_now(second, copies[k], 16);
    drain();

    // evict the first key
    push_now(first, sent[TABLE_WAYS], 16);
    drain();
    if (first == RING_A) void'(hsr_key(sent[0], key));
    else void'(prp_key(sent[0], key));
    env.keys.delete(key);
    push_now(second, copies[1], 16);
    push_now(second, copies[0], 16);
    drain();
  endtask

  // copies of one frame from both sides, in either order and in the same cycle
  task automatic run_duplicates();
    int base;
    int offset;
    int step;
    int len;
    bytes_t f;
    bytes_t g;
    bring_up();
    send_primers();
    cycles(60);

    // ring copies, relative start from -12 to +12 cycles and back
    $display("NOTE ring copies at every relative cycle");
    base = env.cyc + 30;
    offset = -12;
    step = 1;
    for (int i = 0; i < 100; i++) begin
      len = (i % 7 == 3) ? 128 : 64;
      f = ring_bytes(RING_A, len, i % 5 == 2);
      push_at(RING_A, f, base + 13);
      push_at(RING_B, f, base + 13 + offset);
      base = base + beats_of(len) + 6;
      if (offset == 12) step = -1;
      if (offset == -12) step = 1;
      offset = offset + step;
    end
    drain();

    // LAN copies, racing and with a clear winner
    $display("NOTE LAN copies at every relative cycle");
    base = env.cyc + 30;
    offset = -12;
    step = 1;
    for (int i = 0; i < 60; i++) begin
      len = (i % 4 == 1) ? 200 : 64;
      f = lan_bytes(LAN_A, len, i % 6 == 0);
      g = other_lan_copy(f);
      if (i % 10 == 9) begin
        push_at(LAN_A, f, base + 70);
        push_at(LAN_B, g, base + 70 + ((i % 20 == 9) ? 60 : -60));
        base = base + 140;
      end
      else begin
        push_at(LAN_A, f, base + 13);
        push_at(LAN_B, g, base + 13 + offset);
        base = base + 2 * beats_of(len) + 14;
      end
      if (offset == 12) step = -1;
      if (offset == -12) step = 1;
      offset = offset + step;
    end
    drain();

    // copies across sides, far apart
    $display("NOTE copies across the ring and LAN sides");
    for (int i = 0; i < 6; i++) begin
      logic [3:0] path;
      int t;
      f = lan_bytes((i % 2) ? LAN_B : LAN_A, 64 + 8 * i, i == 4);
      push_now((i % 2) ? LAN_B : LAN_A, f);
      cycles(300);
      t = (get16(f, 12) == 16'h8100) ? 16 : 12;
      path = {3'(other_netid()), 1'(i % 2)};
      g = build_hsr(get48(f, 0), get48(f, 6), t == 16, get16(f, 14), path, get16(f, f.size() - 10), 16'h0800,
                    f.size(), 77 + i);
      push_now((i < 3) ? RING_A : RING_B, g);
      cycles(300);
      g = ring_bytes(RING_A, 96, 0);
      push_now((i % 2) ? RING_B : RING_A, g);
      cycles(300);
      t = (get16(g, 12) == 16'h8100) ? 16 : 12;
      f = build_prp(get48(g, 0), get48(g, 6), 0, 16'd0, (i < 3) ? 4'hA : 4'hB, get16(g, t + 4), 16'h0800,
                    g.size(), 99 + i);
      push_now((i < 3) ? LAN_A : LAN_B, f);
      cycles(300);
      push_now((i % 2) ? RING_B : RING_A, g);
      cycles(300);
    end
    drain();

    // same-cycle ring copies on both rings at full rate
    $display("NOTE same-cycle ring copies at line rate");
    env.lan_must = 0;
    expect_no_overflow = 0;
    base = env.cyc + 20;
    for (int i = 0; i < 80; i++) begin
      f = ring_bytes(RING_A, 64, 0);
      push_at(RING_A, f, base);
      push_at(RING_B, f, base);
      base = base + 8;
    end
    drain();
    env.lan_must = 1;

    $display("NOTE %0d keys in one ring-side set and in one LAN-side set, then one more", TABLE_WAYS);
    set_capacity(RING_A, 230);
    set_capacity(LAN_A, 240);

    // The table writes a waiting cross-insert before a waiting commit. A ring frame's cross-insert
    // and a LAN A frame's commit of new keys go into one LAN-side set, and which of the two keys
    // later inserts evict first shows which was written first. Without other lookups, moving the
    // ring frame later makes the commit go first from some offset on. With the ring frame one
    // cycle past that offset, a LAN B lookup that holds the SRAM while the commit waits must let
    // the cross-insert go first, so somewhere in a sweep of the LAN B frame the order turns.
    $display("NOTE the order of a cross-insert and a LAN commit in one LAN-side set");
    begin
      int ring_offsets [$];
      int lookup_offsets [$];
      int outcome [$];
      int turn;
      int turned;
      string pattern;
      for (int o = ORDER_RING_FIRST; o <= ORDER_RING_LAST; o++) begin
        ring_offsets.push_back(o);
        lookup_offsets.push_back(NO_LOOKUP);
      end
      write_order_trials(ring_offsets, lookup_offsets, 40, outcome);

      // cross-insert first up to some offset and the commit first after it
      turn = ORDER_RING_FIRST - 1;
      pattern = "";
      foreach (outcome[i]) begin
        pattern = {pattern, (outcome[i] == 1) ? "x" : (outcome[i] == 0) ? "c" : "?"};
        if (outcome[i] == 1) turn = ring_offsets[i];
      end
      $display("NOTE ring frame %0d to %0d cycles after the LAN A frame, first written: %s", ORDER_RING_FIRST,
               ORDER_RING_LAST, pattern);
      foreach (outcome[i]) begin
        if (outcome[i] != ((ring_offsets[i] <= turn) ? 1 : 0)) begin
          env.error($sformatf("write order: with the ring frame %0d cycles after the LAN A frame the %s was written first, but later ring frames give %s (%s)",
                              ring_offsets[i], (outcome[i] == 0) ? "commit" : "cross-insert",
                              (outcome[i] == 0) ? "the cross-insert" : "the commit", pattern));
        end
      end
      if (turn < ORDER_RING_FIRST || turn >= ORDER_RING_LAST) begin
        env.error($sformatf("write order: no offset from %0d to %0d where the commit starts to go first (%s)",
                            ORDER_RING_FIRST, ORDER_RING_LAST, pattern));
      end
      else begin
        ring_offsets.delete();
        lookup_offsets.delete();
        for (int q = ORDER_LOOKUP_FIRST; q <= ORDER_LOOKUP_LAST; q++) begin
          ring_offsets.push_back(turn + 1);
          lookup_offsets.push_back(q);
        end
        write_order_trials(ring_offsets, lookup_offsets, 100, outcome);
        pattern = "";
        turned = 0;
        foreach (outcome[i]) begin
          pattern = {pattern, (outcome[i] == 1) ? "x" : (outcome[i] == 0) ? "c" : "?"};
          if (outcome[i] == 1) turned++;
        end
        $display("NOTE ring frame %0d cycles after, LAN B frame %0d to %0d cycles after the LAN A frame, first written: %s",
                 turn + 1, ORDER_LOOKUP_FIRST, ORDER_LOOKUP_LAST, pattern);
        if (turned == 0) begin
          env.error($sformatf("write order: no LAN B lookup let the waiting cross-insert go before the waiting commit (%s)",
                              pattern));
        end

        // With the ring frame at the offset or one cycle before it, the cross-insert waits no later
        // than the commit, so a LAN B lookup in any cycle must leave it first.
        ring_offsets.delete();
        lookup_offsets.delete();
        for (int o = turn - 1; o <= turn; o++) begin
          for (int q = ORDER_LOOKUP_FIRST; q <= ORDER_LOOKUP_LAST; q++) begin
            ring_offsets.push_back(o);
            lookup_offsets.push_back(q);
          end
        end
        write_order_trials(ring_offsets, lookup_offsets, 160, outcome);
        pattern = "";
        foreach (outcome[i]) begin
          if (i == ORDER_LOOKUP_LAST - ORDER_LOOKUP_FIRST + 1) pattern = {pattern, " "};
          pattern = {pattern, (outcome[i] == 1) ? "x" : (outcome[i] == 0) ? "c" : "?"};
        end
        $display("NOTE ring frame %0d and %0d cycles after, LAN B frame %0d to %0d cycles after the LAN A frame, first written: %s",
                 turn - 1, turn, ORDER_LOOKUP_FIRST, ORDER_LOOKUP_LAST, pattern);
        foreach (outcome[i]) begin
          if (outcome[i] != 1) begin
            env.error($sformatf("write order: with the ring frame %0d and the LAN B frame %0d cycles after the LAN A frame the commit was written before the cross-insert that waited no later (%s)",
                                ring_offsets[i], lookup_offsets[i], pattern));
          end
        end
      end
    end
    set_lo = 0;
    set_hi = 255;
    drain();
    check_counters("after duplicates");
  endtask

  // own frames back after long laps into a full table, then short laps and expiry
  // An age tick lasts AGE_TICK cycles or one sweep pass, whichever is longer. A pass takes at
  // most 1,290 cycles on an idle table and 4,112 at the peak workload.
  localparam int SWEEP_PASS_IDLE = 1290;

  // The sweep must judge each set by its own read, also when a lookup of another set reads the
  // ways in the next cycle. Each set here takes two to four keys that are never sent again and then
  // one key whose copies come from both LANs every few hundred cycles, so that its entry is
  // rewritten long before it could expire, and no later key evicts it. The count varies from set
  // to set, so the copied keys lie in different ways. With one-pass ticks and FORGET 1 the other
  // keys expire while the copies run, and the sweep clears them between lookups. Every copy must
  // be discarded.
  localparam int SWEEP_FIRST_SET = 64;
  localparam int SWEEP_SETS = 48;
  localparam int SWEEP_COPY_CYCLES = 3000;

  task automatic sweep_beside_lookups();
    bytes_t kept [$];
    bytes_t f;
    int stop;
    int round;
    $display("NOTE sweep beside lookups: %0d sets, each with expiring keys and one key copied from both LANs",
             SWEEP_SETS);
    reg_write(REG_AGE_TICK, 32'd40);
    reg_write(REG_FORGET, 32'd1);
    cycles(100);

    // keys that expire, then the key that is copied, in every set
    for (int i = 0; i < SWEEP_SETS; i++) begin
      set_lo = SWEEP_FIRST_SET + i;
      set_hi = set_lo;
      for (int k = 0; k < 2 + i % 3; k++) push_now(LAN_A, lan_bytes(LAN_A, int'(env.range(64, 80)), 0), 2);
    end
    for (int i = 0; i < SWEEP_SETS; i++) begin
      set_lo = SWEEP_FIRST_SET + i;
      set_hi = set_lo;
      f = lan_bytes(LAN_A, int'(env.range(64, 80)), 0);
      kept.push_back(f);
      push_now(LAN_A, f, 2);
    end
    set_lo = 0;
    set_hi = 255;
    while (!env.sources_idle()) @(posedge clk);
    cycles(60);

    // copies from both LANs at line rate, each key in turn
    stop = env.cyc + SWEEP_COPY_CYCLES;
    round = 0;
    while (env.cyc < stop) begin
      foreach (kept[i]) begin
        if ((i + round) % 2) push_now(LAN_B, other_lan_copy(kept[i]), int'(env.range(0, 2)));
        else push_now(LAN_A, kept[i], int'(env.range(0, 2)));
      end
      round++;
      while (env.stim_q[LAN_A].size() + env.stim_q[LAN_B].size() > 8) @(posedge clk);
    end
    drain();
    $display("NOTE sweep beside lookups: %0d rounds of copies", round);
  endtask

  task automatic run_returning();
    bytes_t f;
    bytes_t aged [$];
    int stop;
    bring_up();
    send_primers();
    cycles(60);

    // LAN frames leave on both rings and return on the other ring port. Both LAN egresses carry
    // two rings' frames, so their readers may fall behind.
    $display("NOTE own frames on 1500-cycle laps while the tables fill");
    for (int p = 0; p < 4; p++) env.slow_port[p] = 1;
    env.loop_on = 1;
    env.loop_own_only = 1;
    env.loop_lap = 1500;
    set_lo = 0;
    set_hi = 255;
    env.lan_must = 0;
    env.ring_must = 0;
    expect_no_overflow = 0;
    traffic(RING_A, 50, 64, 64, 0);
    traffic(RING_B, 50, 64, 64, 0);
    traffic(LAN_A, 20, 64, 96, 10);
    traffic(LAN_B, 20, 64, 96, 10);
    cycles(6000);
    traffic_off();
    stop = env.cyc + env.loop_lap + 400;
    while (env.cyc < stop) @(posedge clk);
    env.loop_on = 0;
    drain();
    for (int p = 0; p < 4; p++) env.slow_port[p] = 0;
    $display("NOTE %0d frames sent round the ring", env.looped);
    if (env.looped < 100) env.error($sformatf("only %0d frames returned round the ring", env.looped));
    env.lan_must = 1;
    env.ring_must = 1;

    // ring frames return after a short lap into sets that nothing else writes
    $display("NOTE ring frames on 200-cycle laps");
    env.loop_on = 1;
    env.loop_own_only = 0;
    env.loop_lap = 200;
    for (int i = 0; i < 60; i++) begin
      set_lo = 128 + i;
      set_hi = 128 + i;
      push_now((i % 2) ? RING_B : RING_A, ring_bytes((i % 2) ? RING_B : RING_A, 64 + 4 * (i % 9), i % 7 == 0), 12);
    end
    set_lo = 0;
    set_hi = 127;
    traffic(LAN_A, 10, 64, 64, 0);
    traffic(LAN_B, 10, 64, 64, 0);
    cycles(1200);
    traffic_off();
    cycles(400);
    env.loop_on = 0;
    drain();
    set_lo = 0;
    set_hi = 255;

    // Entries are forgotten after FORGET age ticks, and held before that. A 64-cycle tick lasts a
    // whole sweep pass, so the copies come FORGET + 1 idle passes after the last write.
    $display("NOTE expiry with a 64-cycle age tick");
    reg_write(REG_AGE_TICK, 32'd64);
    reg_write(REG_FORGET, 32'd3);
    cycles(300);
    for (int i = 0; i < 8; i++) begin
      f = (i < 4) ? ring_bytes(RING_A, 64, 0) : lan_bytes(LAN_B, 64, 0);
      aged.push_back(f);
      push_now((i < 4) ? RING_A : LAN_B, f, 10);
      push_now((i < 4) ? RING_A : LAN_B, f, 10);
      cycles(60);
      push_now((i < 4) ? RING_B : LAN_A, (i < 4) ? f : other_lan_copy(f), 10);
      cycles(20);
    end
    cycles(4 * SWEEP_PASS_IDLE + 200);
    env.keys.delete();
    foreach (aged[i]) push_now((i < 4) ? RING_A : LAN_B, aged[i], 10);
    drain();

    // An entry's age stamp wraps after 16 ticks, so an expired entry that the sweep left in place
    // would look fresh again. Keys in sets 0 to 63 are sent once. Both LAN ports then carry new
    // keys in sets 128 to 255 at line rate for three ticks, so that their lookups contend with the
    // sweep, and copies of the first keys come 19 ticks after them and must be new. The tick is
    // set above an idle pass, so it is exact once the load stops, and a loaded tick lasts at most
    // a peak pass, so the copies meet the stamps between 16.9 and 19 ticks old.
    $display("NOTE copies 19 age ticks after the first, with a %0d-cycle age tick and lookups at line rate",
             SWEEP_PASS_IDLE + 10);
    reg_write(REG_AGE_TICK, 32'(SWEEP_PASS_IDLE + 10));
    reg_write(REG_FORGET, 32'd4);
    cycles(300);
    aged.delete();
    for (int i = 0; i < 72; i++) begin
      set_lo = i;
      set_hi = i;
      if (i < 64) f = lan_bytes(LAN_A + i % 2, 64 + 4 * (i % 5), i % 7 == 3);
      else f = ring_bytes(i % 2, 64 + 8 * (i % 4), i == 69);
      aged.push_back(f);
      push_now((i < 64) ? LAN_A + i % 2 : i % 2, f, 2);
    end
    stop = env.cyc + 19 * (SWEEP_PASS_IDLE + 10);
    env.lan_must = 0;
    env.ring_must = 0;
    env.slow_port[RING_A] = 1;
    env.slow_port[RING_B] = 1;
    set_lo = 128;
    set_hi = 255;
    cycles(400);
    traffic(LAN_A, 100, 64, 80, 0);
    traffic(LAN_B, 100, 64, 80, 0);
    cycles(3 * (SWEEP_PASS_IDLE + 10));
    traffic_off();
    while (env.cyc < stop) @(posedge clk);
    set_lo = 0;
    set_hi = 255;
    env.lan_must = 1;
    env.ring_must = 1;
    env.slow_port[RING_A] = 0;
    env.slow_port[RING_B] = 0;
    env.keys.delete();
    foreach (aged[i]) push_now((i < 64) ? LAN_A + i % 2 : i % 2, aged[i], 2);
    drain();
    sweep_beside_lookups();
    reg_write(REG_AGE_TICK, AGE_TICK_RESET);
    reg_write(REG_FORGET, FORGET_RESET);
    check_counters("after returning frames");
  endtask

  // frames with errors, each followed at once by good frames
  task automatic run_errors();
    bytes_t f;
    bytes_t g;
    int t;
    int n;
    bring_up();
    send_primers();
    cycles(60);
    for (int x = 0; x < 2; x++) begin
      $display("NOTE bad frames on %s", port_name(x));

      // bad FCS and tuser: forwarded marked bad, not committed, so the good twin is delivered
      f = ring_bytes(x, 100, 0);
      g = f;
      g[g.size() - 1] = g[g.size() - 1] ^ 8'h5A;
      push_now(x, g);
      push_now(x, ring_bytes(x, 64, 0), 20);
      push_now(1 - x, f, 40);
      f = ring_bytes(x, 64, 1);
      push_now(x, f, 0, 1);
      push_now(x, ring_bytes(x, 64, 0), 20);
      push_now(x, f, 40);

      // a bad frame that must wait in the buffer behind a LAN frame on the other ring's egress:
      // freed and counted, never passed on
      push_now((x == RING_A) ? LAN_A : LAN_B, lan_bytes((x == RING_A) ? LAN_A : LAN_B, 600, 0));
      cycles(40);
      g = ring_bytes(x, 90, 0);
      g[40] = g[40] ^ 8'h08;
      push_now(x, g, 0, 0, 1);
      push_now(x, ring_bytes(x, 64, 0), 120);

      // length and LSDU errors
      push_now(x, build_hsr(dest(), 48'h021B_0000_0001 + 48'(x), 0, 16'd0, 4'h4, 16'h1000, 16'h0800, 60, 5));
      push_now(x, ring_bytes(x, 64, 0));
      push_now(x, build_hsr(dest(), 48'h021B_0000_0011 + 48'(x), 0, 16'd0, 4'h4, 16'h1001, 16'h0800, 40, 6));
      push_now(x, ring_bytes(x, 64, 0));
      push_now(x, build_hsr(dest(), 48'h021B_0000_0021 + 48'(x), 1, 16'd7, 4'h6, 16'h1002, 16'h0800, 1532, 7));
      push_now(x, ring_bytes(x, 64, 0));
      push_now(x, build_hsr(dest(), 48'h021B_0000_0031 + 48'(x), 0, 16'd0, 4'h6, 16'h1003, 16'h0800, 1600, 8));
      push_now(x, ring_bytes(x, 64, 0), 20);
      f = ring_bytes(x, 64, 0);
      f[15] = f[15] + 8'd1;
      push_now(x, refresh(f));
      push_now(x, ring_bytes(x, 64, 0));
      f = ring_bytes(x, 200, 1);
      f[19] = f[19] - 8'd1;
      push_now(x, refresh(f));
      push_now(x, ring_bytes(x, 64, 0), 20);

      // no HSR tag, plain and behind a VLAN tag
      f = ring_bytes(x, 64, 0);
      f[12] = 8'h08;
      f[13] = 8'h00;
      push_now(x, refresh(f));
      push_now(x, ring_bytes(x, 64, 0));
      f = ring_bytes(x, 80, 1);
      f[16] = 8'h08;
      f[17] = 8'h00;
      push_now(x, refresh(f));
      push_now(x, ring_bytes(x, 64, 0), 20);

      // fragments that end before the tag, back to back with good frames
      for (int k = 0; k < 4; k++) begin
        push_now(x, truncate(ring_bytes(x, 64, 0), 8 + 4 * k));
        push_now(x, ring_bytes(x, 64, 0));
      end
      push_now(x, truncate(ring_bytes(x, 64, 0), 8));
      push_now(x, truncate(ring_bytes(x, 64, 0), 16));
      push_now(x, ring_bytes(x, 64, 0), 20);

      // own NetId
      f = build_hsr(dest(), 48'h021B_0000_0041 + 48'(x), 0, 16'd0, {3'(env.netid), 1'b1}, 16'h2000 + 16'(x), 16'h0800, 64, 9);
      push_now(x, f);
      push_now(x, ring_bytes(x, 64, 0), 40);
      drain();
    end

    for (int l = LAN_A; l <= LAN_B; l++) begin
      $display("NOTE bad frames on %s", port_name(l));

      // bad FCS and tuser: dropped, the later good copy still goes out
      f = lan_bytes(l, 100, 0);
      g = f;
      g[30] = g[30] ^ 8'h01;
      push_now(l, g);
      push_now(l, lan_bytes(l, 64, 0), 20);
      push_now(l, f, 60);
      f = lan_bytes(l, 64, 1);
      push_now(l, f, 0, 1);
      push_now(l, lan_bytes(l, 64, 0), 20);
      push_now((l == LAN_A) ? LAN_B : LAN_A, other_lan_copy(f), 60);

      // length, trailer and LSDU errors
      push_now(l, lan_bytes(l, 60, 0));
      push_now(l, lan_bytes(l, 64, 0));
      push_now(l, lan_bytes(l, 1532, 1));
      push_now(l, lan_bytes(l, 64, 0));
      f = lan_bytes(l, 64, 0);
      n = f.size();
      f[n-5] = 8'hFA;
      push_now(l, refresh(f));
      push_now(l, lan_bytes(l, 64, 0));
      f = lan_bytes(l, 70, 0);
      n = f.size();
      f[n-8] = {4'hC, f[n-8][3:0]};
      push_now(l, refresh(f));
      push_now(l, lan_bytes(l, 64, 0));
      f = lan_bytes(l, 70, 1);
      n = f.size();
      f[n-8] = {4'h0, f[n-8][3:0]};
      push_now(l, refresh(f));
      push_now(l, lan_bytes(l, 64, 0));
      f = lan_bytes(l, 90, 0);
      n = f.size();
      f[n-7] = f[n-7] + 8'd2;
      push_now(l, refresh(f));
      push_now(l, lan_bytes(l, 64, 0));
      f = lan_bytes(l, 90, 0);
      n = f.size();
      f[n-6] = 8'h08;
      f[n-5] = 8'h00;
      push_now(l, refresh(f));
      push_now(l, lan_bytes(l, 64, 0), 20);

      // fragments back to back with good frames
      for (int k = 0; k < 3; k++) begin
        push_now(l, truncate(lan_bytes(l, 64, 0), 8 + 8 * k));
        push_now(l, lan_bytes(l, 64, 0));
      end

      // a valid frame whose trailer names the other LAN
      f = lan_bytes(l, 80, 0);
      push_now(l, other_lan_copy(f), 20);
      drain();
    end
    check_counters("after bad frames");
  endtask

  // a port's buffer overflows while the twin arrives whole on the other side
  function automatic key_t frame_key(int p, bytes_t f);
    key_t key;
    if (p == RING_A || p == RING_B) void'(hsr_key(f, key));
    else void'(prp_key(f, key));
    return key;
  endfunction

  // whether any frame with this key was sent at port p
  function automatic bit sent_at(key_t key, int p);
    Expected items [$];
    if (!env.by_key[p].exists(key)) return 0;
    items = env.by_key[p][key];
    foreach (items[i]) begin
      if (items[i].choice != 0) return 1;
    end
    return 0;
  endfunction

  task automatic run_overflow();
    bytes_t train [$];
    bytes_t refused [$];
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    key_t key;
    bring_up();
    send_primers();
    cycles(60);
    expect_no_overflow = 0;
    reg_write(REG_STALL, 32'hFFFF);

    // Both readers' MACs hold every first beat 60 cycles while minimum frames arrive back to back,
    // so the readers pass a lag limit and skip. A reader that has skipped has no room until it
    // has passed every committed frame, so frames find no room. A frame that reached neither
    // output was refused at both readers and set no delivery mark, or was skipped and kept its
    // mark, so each one's twin, sent later on the other side, reaches both outputs or counts
    // RX_DUP, and at least one twin must reach both.
    for (int side = 0; side < 2; side++) begin
      int from;
      int twin;
      int out0;
      int out1;
      int delivered;
      int missed;
      logic [31:0] dup_before;
      logic [31:0] dup_after;
      from = side ? LAN_A : RING_A;
      twin = side ? LAN_B : RING_B;
      out0 = side ? RING_A : LAN_A;
      out1 = side ? RING_B : LAN_B;
      $display("NOTE %s buffer overflow, %s and %s hold every first beat 60 cycles", port_name(from), port_name(out0),
               port_name(out1));
      for (int p = out0; p <= out1; p++) begin
        env.may_egress[p] = 1;
        env.slow_port[p] = 1;
        env.hold_min[p] = 60;
        env.hold_max[p] = 60;
      end
      reg_read(counter_address(from, EV_RX_OVERFLOW), overflow_before);
      train.delete();
      for (int i = 0; i < 100; i++) begin
        train.push_back(side ? lan_bytes(from, 64, 0) : ring_bytes(from, 64, 0));
        push_now(from, train[i]);
      end
      while (!env.sources_idle()) @(posedge clk);
      cycles(2 * MAX_BEATS + 60);
      for (int p = out0; p <= out1; p++) begin
        env.hold_min[p] = 0;
        env.hold_max[p] = 0;
      end
      drain();
      reg_read(counter_address(from, EV_RX_OVERFLOW), overflow_after);
      for (int p = out0; p <= out1; p++) begin
        env.may_egress[p] = 0;
        env.slow_port[p] = 0;
      end
      refused.delete();
      foreach (train[i]) begin
        key = frame_key(from, train[i]);
        if (!sent_at(key, out0) && !sent_at(key, out1)) refused.push_back(train[i]);
      end
      $display("NOTE %s RX_OVERFLOW went from %0d to %0d, %0d of %0d frames reached neither %s nor %s", port_name(from),
               overflow_before, overflow_after, refused.size(), train.size(), port_name(out0), port_name(out1));
      if (overflow_after == overflow_before) begin
        env.error($sformatf("%s: overflow not reached, RX_OVERFLOW stayed %0d", port_name(from), overflow_after));
      end

      // the twins, each of which may be a duplicate
      reg_read(counter_address(twin, EV_RX_DUP), dup_before);
      foreach (refused[i]) begin
        Stim s;
        bytes_t copy;
        env.frame_dropped(from, frame_key(from, refused[i]));
        if (side) copy = other_lan_copy(refused[i]);
        else copy = refused[i];
        s = new(copy, 4);
        s.must = 0;
        env.push(twin, s);
      end
      drain();
      reg_read(counter_address(twin, EV_RX_DUP), dup_after);
      delivered = 0;
      foreach (refused[i]) begin
        key = frame_key(from, refused[i]);
        if (sent_at(key, out0) != sent_at(key, out1)) begin
          env.error($sformatf("%s: the twin of a refused frame, %s, reached one output only", port_name(twin),
                              key_text(key)));
        end
        if (sent_at(key, out0) && sent_at(key, out1)) delivered++;
      end
      missed = refused.size() - delivered;
      $display("NOTE %s: %0d twins reached both outputs, %0d counted RX_DUP (%0d)", port_name(twin), delivered, missed,
               dup_after - dup_before);
      if (delivered == 0) env.error($sformatf("%s: no twin of a refused frame reached both outputs", port_name(twin)));
      if (delivered > int'(overflow_after - overflow_before)) begin
        env.error($sformatf("%s: %0d twins delivered, but only %0d frames counted RX_OVERFLOW at %s", port_name(twin),
                            delivered, overflow_after - overflow_before, port_name(from)));
      end
      if (int'(dup_after - dup_before) != missed) begin
        env.error($sformatf("%s: RX_DUP rose by %0d, expected %0d for the twins not delivered", port_name(twin),
                            dup_after - dup_before, missed));
      end
      env.dup_lo[twin] += missed;
      env.dup_hi[twin] += missed;
      if (side) env.lan_dup_total += missed;
      else env.ring_dup_total += missed;
    end

    // Ring A's MAC holds the first longest frame from LAN A, so its buffer can free nothing while
    // ring B takes the rest, and the later longest frames find no space. Once ring A takes its
    // frame, the next LAN A frames are stored again and reach both rings.
    $display("NOTE %s buffer out of space with ring_a held and ring_b taking frames", port_name(LAN_A));
    env.slow_port[RING_A] = 1;
    env.tx_hold[RING_A] = 1;
    env.may_egress[RING_A] = 1;
    env.may_egress[RING_B] = 1;
    for (int i = 0; i < 6; i++) push_now(LAN_A, lan_bytes(LAN_A, 1528, 0), 2);
    drain(8000);
    env.tx_hold[RING_A] = 0;
    cycles(beats_of(1528) + 200);
    env.may_egress[RING_A] = 0;
    env.may_egress[RING_B] = 0;
    env.slow_port[RING_A] = 0;
    for (int i = 0; i < 4; i++) push_now(LAN_A, lan_bytes(LAN_A, 64 + 24 * i, i == 2), 4);
    drain();
    reg_write(REG_STALL, STALL_RESET);
    check_counters("after overflow");
  endtask

  // a MAC holds its first beat past the stall limit while the others keep flowing
  task automatic run_stall();
    logic [31:0] skips;
    int unmatched;
    bring_up();
    send_primers();
    cycles(60);
    reg_write(REG_STALL, 32'd40);

    // short holds under the limit on every port: nothing lost
    $display("NOTE random holds under the stall limit");
    for (int p = 0; p < 4; p++) env.tx_backoff_pct[p] = 30;
    traffic(RING_A, 30, 64, 300, 20);
    traffic(RING_B, 30, 64, 300, 20);
    traffic(LAN_A, 10, 64, 200, 20);
    traffic(LAN_B, 10, 64, 200, 20);
    cycles(2000);
    for (int p = 0; p < 4; p++) env.tx_backoff_pct[p] = 0;

    // LAN A, then ring B, held for ten times the limit
    for (int k = 0; k < 2; k++) begin
      int held;
      held = k ? RING_B : LAN_A;
      $display("NOTE %s held past the stall limit", port_name(held));
      env.may_egress[held] = 1;
      foreach (env.expect_q[held][i]) env.expect_q[held][i].must = 0;
      env.stall_ctx[held] = 1;
      env.tx_hold[held] = 1;
      cycles(400);
      env.tx_hold[held] = 0;
      cycles(200);
      env.may_egress[held] = 0;
      env.stall_ctx[held] = 0;
      cycles(600);
      if (env.closing_seen[held] == 0) env.error($sformatf("%s: no closing beat after the stall", port_name(held)));
    end
    traffic_off();
    drain();

    // skipped frames are those that were due and never sent
    for (int k = 0; k < 2; k++) begin
      int held;
      held = k ? RING_B : LAN_A;
      unmatched = 0;
      foreach (env.expect_q[held][i]) begin
        if (env.expect_q[held][i].choice == 0 && !env.expect_q[held][i].dead && !env.expect_q[held][i].bad_ok) unmatched++;
      end
      env.skip_extra[held] = unmatched;
      reg_read(counter_address(held, EV_TX_SKIP), skips);
      $display("NOTE %s TX_SKIP %0d, frames due and not sent %0d, held cut-through heads %0d", port_name(held), skips,
               unmatched, env.held_closings[held]);
      if (skips == 0) env.error($sformatf("%s: TX_SKIP is 0 after a stall", port_name(held)));
    end
    reg_write(REG_STALL, STALL_RESET);
    check_counters("after stalls");
  endtask

  // One port at line rate with the others idle and every MAC ready. No egress gets more than its
  // own line rate, so every frame must reach every egress it is due at, with no TX_SKIP and no
  // RX_OVERFLOW.
  task automatic line_rate_case(input int src, input int min_len, input int max_len, input int frames);
    logic [31:0] skips_before [4];
    logic [31:0] skips_after [4];
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    int taken_before;
    int matched_before [4];
    int taken;
    int sent [4];
    bit due [4];
    string what;
    string figures;
    bit missed;
    what = (min_len == max_len) ? $sformatf("%s at line rate, %0d-byte frames", port_name(src), max_len)
                                : $sformatf("%s at line rate, %0d to %0d bytes", port_name(src), min_len, max_len);
    $display("NOTE %s", what);
    for (int p = 0; p < 4; p++) begin
      due[p] = (src == RING_A || src == RING_B) ? (p != src) : (p == RING_A || p == RING_B);
      reg_read(counter_address(p, EV_TX_SKIP), skips_before[p]);
      matched_before[p] = env.matched[p];
    end
    reg_read(counter_address(src, EV_RX_OVERFLOW), overflow_before);
    taken_before = env.cnt[src][EV_RX_FRAME];

    // back-to-back frames
    for (int i = 0; i < frames; i++) begin
      int len;
      len = int'(env.range(min_len, max_len));
      push_now(src, (src < 2) ? ring_bytes(src, len, i % 5 == 2) : lan_bytes(src, len, i % 5 == 2));
    end
    while (!env.sources_idle()) @(posedge clk);
    cycles(2 * MAX_BEATS + 60);

    // frames taken against frames sent at each egress, and the skip and overflow counters
    taken = env.cnt[src][EV_RX_FRAME] - taken_before;
    if (taken != frames) env.error($sformatf("%s: %0d of %0d frames taken at %s", what, taken, frames, port_name(src)));
    reg_read(counter_address(src, EV_RX_OVERFLOW), overflow_after);
    figures = $sformatf("%0d frames taken, sent at", taken);
    missed = 0;
    for (int p = 0; p < 4; p++) begin
      reg_read(counter_address(p, EV_TX_SKIP), skips_after[p]);
      sent[p] = env.matched[p] - matched_before[p];
      if (due[p]) figures = {figures, $sformatf(" %s %0d", port_name(p), sent[p])};
      if (sent[p] != (due[p] ? taken : 0)) begin
        env.error($sformatf("%s: %s sent %0d frames, expected %0d", what, port_name(p), sent[p], due[p] ? taken : 0));
        missed = 1;
      end
      if (skips_after[p] != skips_before[p]) begin
        env.error($sformatf("%s: %s TX_SKIP went from %0d to %0d", what, port_name(p), skips_before[p], skips_after[p]));
      end
    end
    figures = {figures, $sformatf(", TX_SKIP %0d %0d %0d %0d, %s RX_OVERFLOW %0d", skips_after[0] - skips_before[0],
                                  skips_after[1] - skips_before[1], skips_after[2] - skips_before[2],
                                  skips_after[3] - skips_before[3], port_name(src), overflow_after - overflow_before)};
    $display("NOTE %s: %s", what, figures);
    if (overflow_after != overflow_before) begin
      env.error($sformatf("%s: %s RX_OVERFLOW went from %0d to %0d", what, port_name(src), overflow_before, overflow_after));
    end

    // frames already counted as missing are not due again in the rest of the run
    if (missed) env.kill_pending();
  endtask

  // one port at line rate, then ring buffers with their third reader busy: ring order and loss
  // under load
  task automatic run_third_reader();
    bring_up();
    send_primers();
    cycles(60);
    line_rate_case(RING_A, MAX_FRAME, MAX_FRAME, 12);
    line_rate_case(RING_B, MIN_FRAME, MAX_FRAME, 24);
    line_rate_case(LAN_A, MAX_FRAME, MAX_FRAME, 12);
    line_rate_case(LAN_B, MIN_FRAME, MAX_FRAME, 24);

    // LAN frames wait behind a 75% cut-through load, so their buffers may overflow
    $display("NOTE ring A at 75%% with 10%% LAN traffic toward the rings");
    env.ring_must = 0;
    env.slow_port[RING_B] = 1;
    expect_no_overflow = 0;
    traffic(RING_A, 75, 64, 400, 15);
    traffic(LAN_A, 10, 64, 300, 15);
    traffic(LAN_B, 10, 64, 300, 15);
    cycles(4000);
    traffic_off();
    drain();
    $display("NOTE both rings at 75%% with 10%% LAN traffic");
    env.lan_must = 0;
    for (int p = 0; p < 4; p++) env.slow_port[p] = 1;
    expect_no_overflow = 0;
    traffic(RING_A, 75, 64, 400, 15);
    traffic(RING_B, 75, 64, 400, 15);
    traffic(LAN_A, 10, 64, 300, 15);
    traffic(LAN_B, 10, 64, 300, 15);
    cycles(3000);
    traffic_off();
    drain();
    check_counters("after third reader load");
  endtask

  // each reset alone and together in mid-traffic, at minimum length
  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] counter_before;
    logic [63:0] out;
    logic [3:0] captured;
    bit done;
    int used;
    int closings;

    // random start: no reset yet, inputs moving
    $display("NOTE random start");
    checks_on = 0;
    #1;
    rst_n = 1'b1;
    u_axil.rst_n = 1'b1;
    u_tap.trst_n = 1'b1;
    for (int p = 0; p < 4; p++) begin
      env.tx_backoff_pct[p] = 50;
      for (int i = 0; i < 6; i++) begin
        bytes_t junk;
        junk = new[env.range(8, 200)];
        foreach (junk[j]) junk[j] = 8'(env.rand32());
        push_now(p, junk, int'(env.range(0, 5)));
      end
    end
    repeat (int'(env.range(20, 60))) begin
      logic o;
      logic e;
      u_tap.step(env.rand32() % 2, env.rand32() % 2, o, e);
    end

    // all three resets together from there
    // Check only from the edge at which rst_n falls: before any reset the block's state is
    // random and the interface specification promises nothing at its ports.
    $display("NOTE all resets together from the random start");
    for (int p = 0; p < 4; p++) begin
      env.tx_backoff_pct[p] = 0;
      env.stim_q[p].delete();
    end
    fork
      begin
        wait (rst_n === 1'b0);
        checks_on = 1;
      end
      core_reset(CORE_RESET_CYCLES);
      u_axil.reset_pulse(AXIL_RESET_CYCLES);
      begin
        u_tap.reset_pin(TAP_RESET_NS);
        u_tap.release_edges(TAP_RELEASE_TCKS);
        u_tap.idle(1);
        tap_idcode_check("TAP access from the third TCK edge after the TAP reset");
      end
    join
    wait_reset_release("all resets from the random start");
    expect_reg(REG_ID, ID_VALUE, "ID");
    send_primers();

    // traffic on every port, long frames so that transmit ports are mid-frame
    reg_write(REG_AGE_TICK, 32'h0012_3456);
    reg_write(REG_FORGET, 32'd12);
    reg_write(REG_STALL, 32'h2345);
    avoid_netid = 6;
    traffic(RING_A, 45, 64, 700, 20);
    traffic(RING_B, 45, 64, 700, 20);
    traffic(LAN_A, 12, 64, 400, 20);
    traffic(LAN_B, 12, 64, 400, 20);
    cycles(600);

    // core reset alone at successive offsets, a read issued in reset or in the first cycle after it
    for (int i = 0; i < 10; i++) begin
      int length;
      length = (i == 9) ? 5 * CORE_RESET_CYCLES : CORE_RESET_CYCLES;
      $display("NOTE core reset alone, round %0d, %0d cycles, read %s", i, length, (i % 2) ? "in reset" : "after reset");
      cycles(int'(env.range(150, 400)) + i);
      if (i % 2) begin
        fork
          core_reset(length);
          begin
            repeat (2) @(posedge axil_clk);
            u_axil.read(REG_CTRL, data, 0, done, used);
          end
        join
        if (!done || (data !== CTRL_RESET && data !== 32'd0)) begin
          env.error($sformatf("read of CTRL issued during a core reset gave %08h (done %0b), expected old value or 0", data, done));
        end
      end
      else begin
        core_reset(length);
        u_axil.read(REG_CTRL, data, 0, done, used);
        if (!done || data !== CTRL_RESET) begin
          env.error($sformatf("read of CTRL issued in the first cycle after the core reset gave %08h (done %0b), expected %08h",
                              data, done, CTRL_RESET));
        end
        if (u_axil.address_cycles > AXIL_AFTER_CORE_RESET) begin
          env.error($sformatf("AXI address taken %0d register cycles after the core reset ended, over %0d",
                              u_axil.address_cycles, AXIL_AFTER_CORE_RESET));
        end
      end
      expect_reg(REG_AGE_TICK, AGE_TICK_RESET, "AGE_TICK after core reset");
      expect_reg(REG_FORGET, FORGET_RESET, "FORGET after core reset");
      expect_reg(REG_STALL, STALL_RESET, "STALL after core reset");
      expect_reg(counter_address(RING_A, EV_TX_FRAME), 32'd0, "ring_a TX_FRAME after core reset");
      wait_reset_release($sformatf("core reset alone, round %0d", i));
      reg_write(REG_AGE_TICK, 32'h0012_3456);
      reg_write(REG_FORGET, 32'd12);
      reg_write(REG_STALL, 32'h2345);
    end
    closings = 0;
    for (int p = 0; p < 4; p++) closings += env.closing_seen[p];
    $display("NOTE %0d closing beats seen over the core resets", closings);
    if (closings == 0) env.error("no transmit port was inside a frame at any core reset, so the closing beat went unchecked");

    // AXI reset alone: configuration, counters and traffic carry on
    $display("NOTE AXI reset alone");
    cycles(300);
    reg_read(counter_address(RING_A, EV_RX_FRAME), counter_before);
    u_axil.reset_pulse(AXIL_RESET_CYCLES);
    u_axil.read(REG_ID, data, 0, done, used);
    if (!done || data !== ID_VALUE) env.error($sformatf("read of ID in the first cycle after the AXI reset gave %08h", data));
    if (u_axil.address_cycles > AXIL_AFTER_AXIL_RESET) begin
      env.error($sformatf("AXI address taken %0d cycles after the AXI reset ended, over %0d", u_axil.address_cycles,
                          AXIL_AFTER_AXIL_RESET));
    end
    expect_reg(REG_AGE_TICK, 32'h0012_3456, "AGE_TICK after AXI reset");
    expect_reg(REG_FORGET, 32'd12, "FORGET after AXI reset");
    expect_reg(REG_STALL, 32'h2345, "STALL after AXI reset");
    reg_read(counter_address(RING_A, EV_RX_FRAME), data);
    if (data < counter_before) env.error($sformatf("ring_a RX_FRAME went from %0d to %0d across the AXI reset", counter_before, data));

    // AXI reset in the middle of a read, which gets no response
    u_axil.read(REG_STALL, data, 2, done, used);
    u_axil.read(REG_STALL, data, 0, done, used);
    if (!done || data !== 32'h2345) env.error($sformatf("STALL read after an AXI reset inside a read gave %08h", data));

    // TAP reset alone, in the middle of a scan
    $display("NOTE TAP reset alone");
    u_tap.ir_scan(4'hF, captured);
    fork
      u_tap.dr_scan(40, 64'hA5A5_5A5A_A5A5, out);
      begin
        repeat (12) @(posedge tap_tck);
        u_tap.reset_pin(TAP_RESET_NS);
      end
    join_any
    disable fork;
    u_tap.release_edges(TAP_RELEASE_TCKS);
    u_tap.idle(1);
    tap_idcode_check("TAP access from the third TCK edge after a TAP reset in a scan");
    u_tap.ir_scan(4'hF, captured);
    if (captured !== 4'b0001) env.error($sformatf("IR capture after TAP reset %b, expected 0001", captured));

    // TAP reset alone with TCK stopped low, BYPASS selected so that IDCODE shows the reset acted
    $display("NOTE TAP reset alone with tap_tck stopped");
    tck_stopped = 1;
    wait (tap_tck === 1'b0);
    #TCK_PERIOD_NS;
    begin
      int rises;
      rises = tck_rises;
      u_tap.pulse(TAP_RESET_NS);
      #TCK_PERIOD_NS;
      if (tck_rises != rises) env.error("tap_tck ran during the TAP reset that was meant to have it stopped");
    end
    tck_stopped = 0;
    u_tap.release_edges(TAP_RELEASE_TCKS);
    u_tap.idle(1);
    tap_idcode_check("TAP access after a TAP reset with tap_tck stopped");
    u_tap.logic_reset();
    u_tap.idle(1);

    // all three together in mid-traffic, NetId changed beforehand
    $display("NOTE all resets together in mid-traffic");
    traffic_off();
    drain();
    reg_write(REG_CTRL, 32'd6);
    traffic(RING_A, 45, 64, 700, 20);
    traffic(RING_B, 45, 64, 700, 20);
    traffic(LAN_A, 12, 64, 400, 20);
    traffic(LAN_B, 12, 64, 400, 20);
    cycles(int'(env.range(300, 500)));
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        @(posedge axil_clk);
        u_axil.reset_now(AXIL_RESET_CYCLES);
        u_axil.read(REG_ID, data, 0, done, used);
        if (!done || data !== ID_VALUE) env.error($sformatf("read of ID in the first cycle after both resets gave %08h", data));
      end
      begin
        u_tap.reset_pin(TAP_RESET_NS);
        u_tap.release_edges(TAP_RELEASE_TCKS);
        u_tap.idle(1);
        tap_idcode_check("TAP access from the third TCK edge after all resets");
      end
    join
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after all resets");
    wait_reset_release("all resets in mid-traffic");
    cycles(2000);
    traffic_off();
    drain();
    avoid_netid = 0;
    check_counters("after resets");
  endtask

  // AXI reset asserted in each cycle of a register write
  task automatic run_axil_reset();
    logic [31:0] data;
    logic [31:0] values [4];
    logic [11:0] names [4];
    logic [31:0] target_value;
    bit done;
    int used;
    int length;
    int target;
    bring_up();
    send_primers();
    traffic(RING_A, 30, 64, 256, 20);
    traffic(RING_B, 30, 64, 256, 20);
    traffic(LAN_A, 15, 64, 256, 20);
    traffic(LAN_B, 15, 64, 256, 20);
    names = '{REG_CTRL, REG_AGE_TICK, REG_FORGET, REG_STALL};
    values = '{CTRL_RESET, 32'h0000_4000, 32'd9, 32'h0000_3001};
    for (int r = 1; r < 4; r++) reg_write(names[r], values[r]);

    // length of an undisturbed write
    u_axil.write(REG_STALL, values[3], 0, done, length);
    $display("NOTE an undisturbed write takes %0d register cycles", length);

    for (int k = 1; k <= length + 1; k++) begin
      for (int pick = 0; pick < 2; pick++) begin
        target = pick ? 3 : 2;
        target_value = pick ? (32'h0000_1235 + 32'(2 * k)) : 32'(2 + (k % 12));
        u_axil.write(names[target], target_value, k, done, used);
        u_axil.read(REG_ID, data, 0, done, used);
        if (!done || data !== ID_VALUE) begin
          env.error($sformatf("read of ID in the first cycle after an AXI reset at write cycle %0d gave %08h", k, data));
        end
        if (u_axil.address_cycles > AXIL_AFTER_AXIL_RESET) begin
          env.error($sformatf("AXI address taken %0d cycles after the AXI reset ended, over %0d", u_axil.address_cycles,
                              AXIL_AFTER_AXIL_RESET));
        end
        for (int r = 0; r < 4; r++) begin
          reg_read(names[r], data);
          if (r == target) begin
            if (data !== values[r] && data !== target_value) begin
              env.error($sformatf("AXI reset at write cycle %0d: register %03h reads %08h, expected old %08h or new %08h",
                                  k, names[r], data, values[r], target_value));
            end
            values[r] = data;
            if (r == 3) env.stall_limit = int'(data[15:0]);
          end
          else if (data !== values[r]) begin
            env.error($sformatf("AXI reset at write cycle %0d to %03h: register %03h changed to %08h, expected %08h",
                                k, names[target], names[r], data, values[r]));
          end
        end
        expect_reg(REG_MBIST_CTRL, 32'd0, "MBIST_CTRL");
        reg_read(REG_STATUS, data);
        if (data[2]) env.error($sformatf("AXI reset at write cycle %0d started MBIST (STATUS %08h)", k, data));
      end
    end
    traffic_off();
    drain();
    check_counters("after AXI resets");
  endtask

  // STALL and the shorter first-beat hold for the held-head MBIST case, well apart
  localparam int HELD_STALL = 400;
  localparam int HELD_UNDER_STALL = 150;
  localparam int HELD_START_DELAY = 20;

  // MBIST started while both ring MACs hold the first beat of one buffered LAN frame, ring B
  // under STALL and ring A past it
  task automatic held_heads_mbist();
    logic [31:0] data;
    int sent_before;
    int closings_before;
    int waited;
    bit ended;
    $display("NOTE MBIST from the register with ring_b's head held under the stall limit and ring_a's past it");
    reg_write(REG_STALL, HELD_STALL);
    sent_before = env.matched[RING_B];
    closings_before = env.stall_closings[RING_A];
    env.holds_seen[RING_B].delete();
    env.hold_plan[RING_B].push_back(HELD_UNDER_STALL);
    env.tx_hold[RING_A] = 1;
    push_now(LAN_A, lan_bytes(LAN_A, 400, 0));

    // start MBIST once both first beats are shown and held
    waited = 0;
    while (!(tx_tvalid[RING_A] === 1'b1 && tx_tvalid[RING_B] === 1'b1 && tx_tready[RING_B] === 1'b0) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 500) env.error("held heads: first beats not shown at both ring ports");
    cycles(HELD_START_DELAY);
    env.mbist_begin();
    reg_write(REG_MBIST_CTRL, 32'd1);
    env.rx_block_cyc = env.cyc + 16;

    // The earlier run's MBIST_DONE stays until the March test begins, which must wait for the
    // end of ring B's frame, so no read may show it low while that frame is still being sent.
    do begin
      reg_read(REG_STATUS, data);
      ended = env.matched[RING_B] != sent_before;
      if (!data[3] && !ended) begin
        env.error($sformatf("held heads: MBIST_DONE fell (STATUS %08h) before ring_b's held frame ended", data));
        ended = 1;
      end
    end while (!ended && tx_tvalid[RING_B] === 1'b1);
    wait_mbist_register("held heads", 100, '0);

    // ring B's frame was sent whole, after a hold of exactly the planned length
    if (env.holds_seen[RING_B].size() != 1 || env.holds_seen[RING_B][0] != HELD_UNDER_STALL) begin
      env.error($sformatf("held heads: ring_b held its first beats %p, the bench meant %0d", env.holds_seen[RING_B],
                          HELD_UNDER_STALL));
    end
    if (env.matched[RING_B] - sent_before != 1) begin
      env.error($sformatf("held heads: ring_b sent %0d frames whole, expected its held one", env.matched[RING_B] - sent_before));
    end

    // ring A's beat stays shown through MBIST, and one closing beat follows once it is taken
    if (tx_tvalid[RING_A] !== 1'b1) env.error("held heads: ring_a's first beat no longer shown after MBIST");
    cycles(20);
    env.tx_hold[RING_A] = 0;
    cycles(20);
    if (env.stall_closings[RING_A] != closings_before + 1) begin
      env.error($sformatf("held heads: %0d closing beats at ring_a after MBIST, expected 1",
                          env.stall_closings[RING_A] - closings_before));
    end
    env.skip_extra[RING_A]++;
    reg_write(REG_STALL, STALL_RESET);
  endtask

  // MBIST from the register and from the TAP in mid-traffic
  task automatic run_mbist();
    logic [31:0] data;
    logic [31:0] fails;
    logic [MBIST_STATUS_BITS-1:0] status;
    logic [3:0] captured;
    logic [63:0] out;
    bytes_t earlier [$];
    int polls;
    mbist_watch_t watch;
    bring_up();
    send_primers();
    cycles(60);
    reg_write(REG_CTRL, 32'd5);

    // frames that will be sent again once the tables are cleared
    for (int i = 0; i < 6; i++) begin
      earlier.push_back(ring_bytes(i % 2, 64 + 16 * i, 0));
      push_now(i % 2, earlier[i], 20);
    end
    cycles(300);

    $display("NOTE MBIST from the register in mid-traffic");
    traffic(RING_A, 50, 64, 300, 20);
    traffic(RING_B, 50, 64, 300, 20);
    traffic(LAN_A, 20, 64, 300, 20);
    traffic(LAN_B, 20, 64, 300, 20);
    cycles(800);
    env.mbist_begin();
    reg_write(REG_MBIST_CTRL, 32'd1);
    env.rx_block_cyc = env.cyc + 16;
    reg_read(REG_STATUS, data);
    if (!data[2] || data[3]) env.error($sformatf("STATUS %08h right after the MBIST start, expected busy and not done", data));
    expect_reg(REG_MBIST_CTRL, 32'd0, "MBIST_CTRL after start");
    wait_mbist_register("register start", 100, '0);
    wait_ports_open();
    cycles(600);
    traffic_off();
    drain();
    if (env.mbist_exits != 1) env.error($sformatf("%0d port reopenings seen after one MBIST", env.mbist_exits));
    expect_reg(REG_CTRL, 32'd5, "CTRL after MBIST");

    // tables were cleared, so the same frames are new again
    foreach (earlier[i]) push_now(i % 2, earlier[i], 20);
    drain();

    // Stuck cells in three SRAMs, set while no frame is in flight: the results name exactly those
    // SRAMs, and frames flow again once the faults are taken away.
    $display("NOTE MBIST from the register with a stuck cell in%s", failed_srams(FAULTY_SRAMS));
    set_sram_faults(FAULTY_SRAMS);
    env.mbist_begin();
    reg_write(REG_MBIST_CTRL, 32'd1);
    env.rx_block_cyc = env.cyc + 16;
    wait_mbist_register("start with stuck cells", 100, FAULTY_SRAMS);
    tap_mbist_status(status);
    $display("NOTE TAP MBIST_STATUS with stuck cells %07h", status);
    if (status[STATUS_BUSY] || !status[STATUS_DONE] || !status[STATUS_FAIL] || status[FAIL_BITS-1:0] !== FAULTY_SRAMS) begin
      env.error($sformatf("TAP MBIST_STATUS %07h after the run with stuck cells, expected done, MBIST_FAIL and failing%s",
                          status, failed_srams(FAULTY_SRAMS)));
    end
    set_sram_faults('0);
    wait_ports_open();
    traffic(RING_A, 50, 64, 300, 20);
    traffic(RING_B, 50, 64, 300, 20);
    traffic(LAN_A, 20, 64, 300, 20);
    traffic(LAN_B, 20, 64, 300, 20);
    cycles(600);
    traffic_off();
    drain();
    if (env.mbist_exits != 2) env.error($sformatf("%0d port reopenings seen after two MBIST runs", env.mbist_exits));

    // the next run clears the earlier results when its March test begins
    $display("NOTE MBIST from the TAP in mid-traffic, with a TAP reset while it runs");
    traffic(RING_A, 50, 64, 300, 20);
    traffic(RING_B, 50, 64, 300, 20);
    traffic(LAN_A, 20, 64, 300, 20);
    traffic(LAN_B, 20, 64, 300, 20);
    cycles(800);
    u_tap.ir_scan(4'h8, captured);
    env.mbist_begin();
    u_tap.dr_scan(1, 64'd1, out);
    env.rx_block_cyc = env.cyc + 24;
    tap_mbist_status(status);
    $display("NOTE TAP MBIST_STATUS right after start %07h", status);
    if (!status[STATUS_BUSY]) env.error($sformatf("TAP MBIST_STATUS %07h right after the start, expected busy", status));
    u_tap.reset_pin(TAP_RESET_NS);
    u_tap.release_edges(TAP_RELEASE_TCKS);
    u_tap.idle(1);
    tap_idcode_check("third TCK edge after a TAP reset during MBIST");
    polls = 0;
    watch.cleared = 0;
    watch.done_busy_since = -1;
    do begin
      repeat (20) @(posedge tap_tck);
      tap_mbist_status(status);
      mbist_poll("TAP start", watch, status[STATUS_BUSY], status[STATUS_DONE], status[STATUS_FAIL],
                 status[FAIL_BITS-1:0], '0);
      polls++;
    end while ((status[STATUS_BUSY] || !status[STATUS_DONE]) && polls < 100);
    if (polls >= 100) env.error($sformatf("TAP start: MBIST not done after %0d polls (status %07h)", polls, status));
    if (!watch.cleared) env.error("TAP start: MBIST_DONE never fell while the March test ran");
    if (status[STATUS_FAIL] || status[FAIL_BITS-1:0] != 0) begin
      env.error($sformatf("TAP start: MBIST status %07h shows a failure:%s", status, failed_srams(status[FAIL_BITS-1:0])));
    end
    $display("NOTE TAP MBIST_STATUS at the end %07h", status);
    reg_read(REG_STATUS, data);
    if (!data[3] || data[4]) env.error($sformatf("STATUS %08h after the TAP-started MBIST, expected done without fail", data));
    check_fail_register("TAP start", '0, fails);
    if (fails[FAIL_BITS-1:0] !== status[FAIL_BITS-1:0]) begin
      env.error($sformatf("MBIST_FAIL reads %08h, but the TAP's fail bits are %06h", fails, status[FAIL_BITS-1:0]));
    end
    wait_ports_open();
    cycles(600);
    traffic_off();
    drain();
    if (env.mbist_exits != 3) env.error($sformatf("%0d port reopenings seen after three MBIST runs", env.mbist_exits));
    foreach (earlier[i]) push_now(i % 2, earlier[i], 20);
    drain();

    held_heads_mbist();
    check_counters("after MBIST");
  endtask

  // TAP instructions, registers and counters
  task automatic run_tap_regs();
    logic [3:0] captured;
    logic [63:0] out;
    logic [63:0] pattern;
    logic [31:0] data;
    logic [11:0] unmapped [6];
    bytes_t f;
    bring_up();

    // IDCODE after Test-Logic-Reset, IR capture, BYPASS and codes that act as BYPASS
    $display("NOTE TAP instructions");
    tap_idcode_check("IDCODE after the TAP reset");
    u_tap.logic_reset();
    u_tap.idle(3);
    tap_idcode_check("IDCODE after Test-Logic-Reset by TMS");
    u_tap.ir_scan(4'h1, captured);
    if (captured !== 4'b0001) env.error($sformatf("IR capture %b, expected 0001", captured));
    tap_idcode_check("IDCODE instruction");
    for (int c = 0; c < 4; c++) begin
      logic [3:0] code;
      code = (c == 0) ? 4'hF : (c == 1) ? 4'h0 : (c == 2) ? 4'h3 : 4'hC;
      u_tap.ir_scan(code, captured);
      if (captured !== 4'b0001) env.error($sformatf("IR capture %b before code %h, expected 0001", captured, code));
      pattern = {env.rand32(), env.rand32()};
      u_tap.dr_scan(33, pattern, out);
      if (out[0] !== 1'b0 || out[32:1] !== pattern[31:0]) begin
        env.error($sformatf("IR %h: 33 bits through BYPASS gave %09h for %09h, expected one bit of delay after a 0",
                            code, out[32:0], pattern[32:0]));
      end
    end

    // IDCODE is 32 bits long, and MBIST_START one bit that captures 0; its last TDI bit is 0, so
    // that its Update-DR starts nothing
    u_tap.ir_scan(4'h1, captured);
    pattern = {env.rand32(), env.rand32()};
    u_tap.dr_scan(40, pattern, out);
    if (out[31:0] !== IDCODE_VALUE || out[39:32] !== pattern[7:0]) begin
      env.error($sformatf("IDCODE: 40 bits gave %010h for TDI %010h, expected the IDCODE and then TDI after 32 bits",
                          out[39:0], pattern[39:0]));
    end
    u_tap.ir_scan(4'h8, captured);
    pattern = {env.rand32(), env.rand32()} & ~(64'd1 << 32);
    u_tap.dr_scan(33, pattern, out);
    if (out[0] !== 1'b0 || out[32:1] !== pattern[31:0]) begin
      env.error($sformatf("MBIST_START: 33 bits gave %09h for %09h, expected one bit of delay after a 0",
                          out[32:0], pattern[32:0]));
    end

    // check that MBIST_STATUS is all zeros before any run and exactly MBIST_STATUS_BITS long
    u_tap.ir_scan(4'h9, captured);
    pattern = {env.rand32(), env.rand32()};
    u_tap.dr_scan(MBIST_STATUS_BITS + 8, pattern, out);
    if (out[MBIST_STATUS_BITS-1:0] !== '0) env.error($sformatf("MBIST_STATUS %07h before any MBIST", out[MBIST_STATUS_BITS-1:0]));
    if (out[MBIST_STATUS_BITS +: 8] !== pattern[7:0]) begin
      env.error($sformatf("MBIST_STATUS is not %0d bits long: TDI bits %02h came back as %02h after %0d shifts",
                          MBIST_STATUS_BITS, pattern[7:0], out[MBIST_STATUS_BITS +: 8], MBIST_STATUS_BITS));
    end
    u_tap.logic_reset();
    u_tap.idle(1);

    // reset values, field widths, read-only and unmapped addresses
    $display("NOTE registers");
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL");
    expect_reg(REG_AGE_TICK, AGE_TICK_RESET, "AGE_TICK");
    expect_reg(REG_FORGET, FORGET_RESET, "FORGET");
    expect_reg(REG_STALL, STALL_RESET, "STALL");
    expect_reg(REG_MBIST_CTRL, 32'd0, "MBIST_CTRL");
    expect_reg(REG_MBIST_FAIL, 32'd0, "MBIST_FAIL");
    reg_read(REG_STATUS, data);
    if (data[4:0] !== 5'b00001) env.error($sformatf("STATUS %08h after reset, expected PORTS_OPEN alone", data));
    reg_write(REG_ID, 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_CTRL, 32'hFFFF_FFFA);
    expect_reg(REG_CTRL, 32'h0000_0002, "CTRL with bits outside NETID written");
    reg_write(REG_AGE_TICK, 32'hFFAB_CDEF);
    expect_reg(REG_AGE_TICK, 32'h00AB_CDEF, "AGE_TICK with bits outside its field written");
    reg_write(REG_FORGET, 32'hFFFF_FFF5);
    expect_reg(REG_FORGET, 32'h0000_0005, "FORGET with bits outside its field written");
    reg_write(REG_STALL, 32'hFFFF_1234);
    expect_reg(REG_STALL, 32'h0000_1234, "STALL with bits outside its field written");
    reg_write(REG_MBIST_FAIL, 32'hFFFF_FFFF);
    expect_reg(REG_MBIST_FAIL, 32'd0, "MBIST_FAIL after a write");
    unmapped = '{12'h020, 12'h0FC, 12'h180, 12'h200, 12'h804, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hDEAD_BEEF);
      expect_reg(unmapped[i], 32'd0, "unmapped address");
    end
    reg_write(counter_address(LAN_B, EV_RX_FCS), 32'h1234_5678);
    expect_reg(counter_address(LAN_B, EV_RX_FCS), 32'd0, "counter after a write");
    expect_reg(REG_CTRL, 32'h0000_0002, "CTRL after the unmapped writes");
    expect_reg(REG_AGE_TICK, 32'h00AB_CDEF, "AGE_TICK after the unmapped writes");
    expect_reg(REG_FORGET, 32'h0000_0005, "FORGET after the unmapped writes");
    expect_reg(REG_STALL, 32'h0000_1234, "STALL after the unmapped writes");
    reg_write(REG_AGE_TICK, AGE_TICK_RESET);
    reg_write(REG_FORGET, FORGET_RESET);
    reg_write(REG_STALL, STALL_RESET);

    // byte strobes are honoured and address bits 1 and 0 are ignored
    u_axil.strobe = 4'b0010;
    reg_write(REG_AGE_TICK, 32'hFFFF_FFFF);
    u_axil.strobe = 4'b0000;
    reg_write(REG_STALL, 32'hFFFF_FFFF);
    reg_write(REG_MBIST_CTRL, 32'h0000_0001);
    u_axil.strobe = 4'b1110;
    reg_write(REG_MBIST_CTRL, 32'h0000_0001);
    u_axil.strobe = 4'b0001;
    reg_write(REG_STALL | 12'h2, 32'hFFFF_FF77);
    u_axil.strobe = 4'b1111;
    expect_reg(REG_AGE_TICK | 12'h3, 32'h0077_FF94, "AGE_TICK after a write of byte 1 alone");
    expect_reg(REG_STALL | 12'h1, 32'h0000_1077, "STALL after a write of byte 0 alone at address 0x016");
    reg_read(REG_STATUS, data);
    if (data[2] || data[3]) env.error($sformatf("STATUS %08h after MBIST_CTRL writes without strobe 0, expected no run", data));
    reg_write(REG_AGE_TICK, AGE_TICK_RESET);
    reg_write(REG_STALL, STALL_RESET);
    env.stall_limit = int'(STALL_RESET);

    // every counter event with known counts
    $display("NOTE counters");
    send_primers();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 3 + p; i++) push_now(p, (p < 2) ? ring_bytes(p, 64 + 8 * i, i == 1) : lan_bytes(p, 64 + 8 * i, i == 2), 4);
    end
    // The bad ring frames follow back-to-back frames while LAN frames keep the ring egress busy,
    // so they wait in the buffer and are only counted.
    for (int x = 0; x < 2; x++) begin
      f = ring_bytes(x, 80, 0);
      f[f.size() - 2] = f[f.size() - 2] ^ 8'h10;
      push_now(x, f, 4, 0, 1);
      push_now(x, truncate(ring_bytes(x, 64, 0), 40), 4, 0, 1);
      push_now(x, build_hsr(dest(), 48'h021B_0000_0051 + 48'(x), 0, 16'd0, {3'(env.netid), 1'b0}, 16'h3000 + 16'(x), 16'h0800, 64, 3), 4);
      f = ring_bytes(x, 64, 0);
      push_now(x, f, 30);
      push_now(1 - x, f, 30);
    end
    for (int l = LAN_A; l <= LAN_B; l++) begin
      push_now(l, lan_bytes(l, 64, 0), 4, 1);
      push_now(l, lan_bytes(l, 1600, 0), 4);
      f = lan_bytes(l, 64, 0);
      push_now(l, f, 60);
      push_now((l == LAN_A) ? LAN_B : LAN_A, other_lan_copy(f), 60);
    end
    drain();
    check_counters("after counted events");
  endtask

  // frames whose LSDU size is n - 18, or n - 22 behind a VLAN tag, on every port, and frames that
  // carry n - 16, which are malformed
  task automatic run_lsdu();
    int lengths [6];
    int sent_before [4];
    int malformed [4];
    bytes_t f;
    int t;
    int n;
    int field;
    lengths = '{64, 65, 66, 73, 1527, 1528};
    bring_up();
    send_primers();
    cycles(60);
    $display("NOTE LSDU size n - 18, n - 22 with VLAN, on every port");
    for (int p = 0; p < 4; p++) sent_before[p] = env.matched[p];
    for (int p = 0; p < 4; p++) begin
      foreach (lengths[i]) begin
        for (int vlan = 0; vlan < 2; vlan++) begin
          f = (p < 2) ? ring_bytes(p, lengths[i], vlan) : lan_bytes(p, lengths[i], vlan);
          t = (p < 2) ? ((vlan ? 16 : 12) + 2) : f.size() - 8;
          field = int'({f[t][3:0], f[t+1]});
          if (field != lengths[i] - 18 - 4 * vlan) begin
            env.error($sformatf("LSDU: the bench built a %0d-byte frame%s with LSDU size %0d", lengths[i],
                                vlan ? " with VLAN" : "", field));
          end
          push_now(p, f, 2 * beats_of(lengths[i]) + 40);
        end
      end
    end
    drain();
    // every ring egress gets 12 frames from each other port, every LAN egress 12 from each ring
    for (int p = 0; p < 4; p++) begin
      int due;
      due = (p < 2) ? 36 : 24;
      $display("NOTE LSDU n - 18: %s sent %0d of %0d frames", port_name(p), env.matched[p] - sent_before[p], due);
      if (env.matched[p] - sent_before[p] != due) begin
        env.error($sformatf("LSDU n - 18: %s sent %0d of %0d frames", port_name(p), env.matched[p] - sent_before[p], due));
      end
    end

    // the tag or trailer that counts the EtherType too, n - 16
    $display("NOTE LSDU size n - 16 on every port, which is malformed");
    for (int p = 0; p < 4; p++) malformed[p] = env.cnt[p][EV_RX_MALFORMED];
    for (int p = 0; p < 4; p++) begin
      for (int vlan = 0; vlan < 2; vlan++) begin
        f = (p < 2) ? ring_bytes(p, 64, vlan) : lan_bytes(p, 64, vlan);
        n = f.size();
        t = (p < 2) ? ((vlan ? 16 : 12) + 2) : n - 8;
        field = n - 16 - 4 * vlan;
        f[t] = {f[t][7:4], 4'(field >> 8)};
        f[t+1] = 8'(field);
        push_now(p, refresh(f), 40);
        push_now(p, (p < 2) ? ring_bytes(p, 72, 0) : lan_bytes(p, 72, 0), 40);
      end
    end
    drain();
    for (int p = 0; p < 4; p++) begin
      if (env.cnt[p][EV_RX_MALFORMED] - malformed[p] != 2) begin
        env.error($sformatf("LSDU: the bench counts %0d malformed frames of n - 16 on %s, expected 2",
                            env.cnt[p][EV_RX_MALFORMED] - malformed[p], port_name(p)));
      end
    end
    check_counters("after LSDU sizes");
  endtask

  // a frame of one beat, 1 to 8 random bytes
  function automatic bytes_t runt();
    bytes_t f;
    f = new[env.range(1, 8)];
    foreach (f[i]) f[i] = 8'(env.rand32());
    return f;
  endfunction

  // Rounds of one-beat frames back to back, each round followed by good frames. Every good frame
  // that the block sends must carry its own sequence number. A good frame may find no slot and
  // be dropped, and a runt may count RX_OVERFLOW for the same reason, so the two counters
  // together must cover the runts and exactly the good frames that were not sent.
  int     runt_count [4];
  bytes_t runt_good [4][$];

  task automatic runt_rounds(input int p, input int rounds, input int runts_min, input int runts_max,
                             input bit from_reset);
    runt_count[p] = 0;
    runt_good[p].delete();
    for (int r = 0; r < rounds; r++) begin
      int count;
      int followers;
      count = from_reset && r == 0 ? 9 : int'(env.range(runts_min, runts_max));
      followers = int'(env.range(1, 3));
      for (int i = 0; i < count; i++) begin
        push_now(p, runt());
        runt_count[p]++;
      end
      for (int i = 0; i < followers; i++) begin
        bytes_t f;
        f = (p < 2) ? ring_bytes(p, int'(env.range(64, 200)), 0) : lan_bytes(p, int'(env.range(64, 200)), 0);
        runt_good[p].push_back(f);
        push_now(p, f);
      end
    end
  endtask

  // whether each egress due for a good frame from port p sent it: 2 all, 1 some, 0 none
  function automatic int sent_everywhere(int p, bytes_t f);
    key_t key;
    Expected items [$];
    int seen;
    int due;
    seen = 0;
    due = 0;
    if (p < 2) void'(hsr_key(f, key));
    else void'(prp_key(f, key));
    for (int q = 0; q < 4; q++) begin
      if (q == p || (p >= 2 && q >= 2)) continue;
      due++;
      if (env.by_key[q].exists(key)) begin
        items = env.by_key[q][key];
        foreach (items[i]) begin
          if (items[i].choice != 0) seen++;
        end
      end
    end
    return (seen == due) ? 2 : (seen > 0) ? 1 : 0;
  endfunction

  task automatic run_runts();
    logic [31:0] v [4][8];
    bring_up();

    // LAN A right after the reset: nine runts in cycles 0 to 8, then good frames
    $display("NOTE nine runts on lan_a right after the reset, then rounds of 9 to 20 runts on each LAN port and 1 to 20 on each ring port");
    env.pass_must = 0;
    env.lan_must = 0;
    env.ring_must = 0;
    expect_no_overflow = 0;

    // every egress gets good frames from two or three ports at once, so every reader may fall behind
    for (int p = 0; p < 4; p++) env.slow_port[p] = 1;
    for (int p = 0; p < 4; p++) begin
      if (p == LAN_A) runt_rounds(p, 40, 9, 20, 1);
      else begin
        push_now(p, (p < 2) ? ring_bytes(p, 64, 0) : lan_bytes(p, 64, 0));
        if (p == LAN_B) runt_rounds(p, 40, 9, 20, 0);
        else runt_rounds(p, 40, 1, 20, 0);
      end
    end
    drain();

    // counters: runts are malformed or find no slot, good frames are sent or find no slot
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) reg_read(counter_address(p, k), v[p][k]);
    end
    for (int p = 0; p < 4; p++) begin
      int whole;
      int none;
      int part;
      int taken_runts;
      int skips;
      whole = 0;
      none = 0;
      part = 0;
      foreach (runt_good[p][i]) begin
        case (sent_everywhere(p, runt_good[p][i]))
          2: whole++;
          1: part++;
          default: none++;
        endcase
      end

      // the first frame after the reset is discarded and not counted
      taken_runts = runt_count[p] - ((p == LAN_A) ? 1 : 0);
      $display("NOTE runts on %s: %0d runts counted, %0d good frames, %0d sent to every egress, %0d to none, %0d to some; RX_FRAME %0d, RX_MALFORMED %0d, RX_OVERFLOW %0d",
               port_name(p), taken_runts, runt_good[p].size(), whole, none, part, v[p][EV_RX_FRAME], v[p][EV_RX_MALFORMED],
               v[p][EV_RX_OVERFLOW]);
      if (v[p][EV_RX_FRAME] != env.cnt[p][EV_RX_FRAME]) begin
        env.error($sformatf("runts on %s: RX_FRAME %0d, expected %0d", port_name(p), v[p][EV_RX_FRAME], env.cnt[p][EV_RX_FRAME]));
      end
      // A good frame missing at an egress was refused (RX_OVERFLOW, once) or skipped by a reader
      // that fell behind (TX_SKIP there), so the receive counts are bounded rather than exact.
      if (v[p][EV_RX_MALFORMED] > taken_runts || v[p][EV_RX_MALFORMED] + v[p][EV_RX_OVERFLOW] < taken_runts
          || v[p][EV_RX_MALFORMED] + v[p][EV_RX_OVERFLOW] > taken_runts + none + part) begin
        env.error($sformatf("runts on %s: RX_MALFORMED %0d and RX_OVERFLOW %0d, expected %0d runts and at most %0d good frames not sent everywhere between them",
                            port_name(p), v[p][EV_RX_MALFORMED], v[p][EV_RX_OVERFLOW], taken_runts, none + part));
      end
      if (v[p][EV_RX_FCS] != 0 || v[p][EV_RX_DUP] != 0 || v[p][EV_RX_OWN] != 0) begin
        env.error($sformatf("runts on %s: RX_FCS %0d, RX_DUP %0d, RX_OWN %0d, expected none", port_name(p), v[p][EV_RX_FCS],
                            v[p][EV_RX_DUP], v[p][EV_RX_OWN]));
      end
      skips = env.held_closings[p] + env.slow_closings[p];
      if (v[p][EV_TX_FRAME] != env.tx_counted[p] || v[p][EV_TX_SKIP] < skips || v[p][EV_TX_SKIP] > skips + env.unsent(p)) begin
        env.error($sformatf("runts on %s: TX_FRAME %0d and TX_SKIP %0d, expected %0d and %0d to %0d", port_name(p),
                            v[p][EV_TX_FRAME], v[p][EV_TX_SKIP], env.tx_counted[p], skips, skips + env.unsent(p)));
      end
    end
  endtask

  // Frames from one port while the MAC of one egress port holds first beats, every other MAC
  // ready. Every egress that keeps up must send every frame due at it. The slow egress may lose
  // frames: refused at the commit (RX_OVERFLOW at the source), skipped, or ended by a closing
  // beat after its head (both TX_SKIP), and the counters must account for each frame it lost.
  task automatic slow_reader_case(input string what, input int src, input int slow, input int hold_min,
                                  input int hold_max, input int lengths [$], input int gaps [$]);
    logic [31:0] skips_before [4];
    logic [31:0] skips_after [4];
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    int matched_before [4];
    int closings_before;
    int taken_before;
    int taken;
    int sent [4];
    int whole;
    int closings;
    int lost;
    int skipped;
    bit due [4];
    string figures;
    $display("NOTE slow reader: %s", what);
    for (int p = 0; p < 4; p++) begin
      due[p] = (src == RING_A || src == RING_B) ? (p != src) : (p == RING_A || p == RING_B);
      reg_read(counter_address(p, EV_TX_SKIP), skips_before[p]);
      matched_before[p] = env.matched[p];
    end
    reg_read(counter_address(src, EV_RX_OVERFLOW), overflow_before);
    taken_before = env.cnt[src][EV_RX_FRAME];
    closings_before = env.slow_closings[slow] + env.held_closings[slow];
    env.hold_min[slow] = hold_min;
    env.hold_max[slow] = hold_max;
    env.may_egress[slow] = 1;
    env.slow_port[slow] = 1;
    env.holds_seen[slow].delete();

    foreach (lengths[i]) begin
      push_now(src, (src < 2) ? ring_bytes(src, lengths[i], 0) : lan_bytes(src, lengths[i], 0), gaps[i]);
    end
    while (!env.sources_idle()) @(posedge clk);
    cycles(2 * MAX_BEATS + 60);

    // let the slow port drain at line rate once the source has stopped
    env.hold_min[slow] = 0;
    env.hold_max[slow] = 0;
    drain();

    taken = env.cnt[src][EV_RX_FRAME] - taken_before;
    reg_read(counter_address(src, EV_RX_OVERFLOW), overflow_after);
    figures = $sformatf("%0d frames taken at %s, sent at", taken, port_name(src));
    for (int p = 0; p < 4; p++) begin
      reg_read(counter_address(p, EV_TX_SKIP), skips_after[p]);
      sent[p] = env.matched[p] - matched_before[p];
      if (due[p]) figures = {figures, $sformatf(" %s %0d", port_name(p), sent[p])};
      if (!due[p] || p == slow) continue;
      if (sent[p] != taken) begin
        env.error($sformatf("slow reader, %s: %s keeps up but sent %0d of %0d frames", what, port_name(p), sent[p], taken));
      end
      if (skips_after[p] != skips_before[p]) begin
        env.error($sformatf("slow reader, %s: %s keeps up but TX_SKIP went from %0d to %0d", what, port_name(p),
                            skips_before[p], skips_after[p]));
      end
    end

    // every frame the slow port lost is counted once, as a refusal or a skip
    closings = env.slow_closings[slow] + env.held_closings[slow] - closings_before;
    whole = sent[slow] - closings;
    lost = taken - whole;
    skipped = int'(skips_after[slow] - skips_before[slow]);
    $display("NOTE slow reader, %s: %s; at %s %0d sent whole, %0d heads closed, TX_SKIP %0d, %s RX_OVERFLOW %0d, first-beat holds %0d",
             what, figures, port_name(slow), whole, closings, skipped, port_name(src), overflow_after - overflow_before,
             env.holds_seen[slow].size());
    if (lost != int'(overflow_after - overflow_before) + skipped) begin
      env.error($sformatf("slow reader, %s: %s lost %0d frames, but %s RX_OVERFLOW rose by %0d and %s TX_SKIP by %0d",
                          what, port_name(slow), lost, port_name(src), overflow_after - overflow_before, port_name(slow),
                          skipped));
    end
    if (skipped >= closings) env.skip_extra[slow] += skipped - closings;
    env.may_egress[slow] = 0;
    env.slow_port[slow] = 0;
  endtask

  task automatic run_slow_reader();
    int lengths [$];
    int gaps [$];
    bring_up();
    send_primers();
    cycles(60);
    expect_no_overflow = 0;

    // ring A cut through to ring B, one LAN MAC slow
    for (int slow = LAN_A; slow <= LAN_B; slow++) begin
      lengths.delete();
      gaps.delete();
      for (int i = 0; i < 200; i++) begin
        lengths.push_back(int'(env.range(64, 263)));
        gaps.push_back(0);
      end
      slow_reader_case($sformatf("200 frames of 64 to 263 bytes from ring_a, %s holds first beats 60 cycles",
                                 port_name(slow)), RING_A, slow, 60, 60, lengths, gaps);
    end
    lengths.delete();
    gaps.delete();
    for (int i = 0; i < 300; i++) begin
      lengths.push_back(64);
      gaps.push_back(0);
    end
    slow_reader_case("300 frames of 64 bytes from ring_a, lan_a holds first beats 60 cycles", RING_A, LAN_A, 60, 60,
                     lengths, gaps);

    // a slow ring egress, reading a ring buffer and a LAN buffer
    lengths.delete();
    gaps.delete();
    for (int i = 0; i < 200; i++) begin
      lengths.push_back(int'(env.range(64, 263)));
      gaps.push_back(0);
    end
    slow_reader_case("200 frames of 64 to 263 bytes from ring_a, ring_b holds first beats 100 cycles", RING_A, RING_B,
                     100, 100, lengths, gaps);
    slow_reader_case("200 frames of 64 to 263 bytes from lan_a, ring_a holds first beats 100 cycles", LAN_A, RING_A,
                     100, 100, lengths, gaps);
    check_counters("after slow readers");
  endtask

  // LAN B almost at line rate with short frames and odd lengths, ring B's MAC slow: a port B read
  // that meets the write of the half it does not need is legal, and no design assertion may fire
  task automatic run_collision();
    int lengths [$];
    int gaps [$];
    bring_up();
    send_primers();
    cycles(60);
    expect_no_overflow = 0;
    for (int i = 0; i < 1200; i++) begin
      int beats;
      int length;
      beats = (i % 2) ? 2 * int'(env.range(4, 33)) + 1 : int'(env.range(8, 11));
      length = 8 * beats - int'(env.range(0, 7));
      lengths.push_back((length < MIN_FRAME) ? MIN_FRAME : length);
      gaps.push_back(int'(env.range(0, 2)));
    end
    slow_reader_case("1200 frames of 8 to 11 and odd 9 to 67 beats from lan_b, ring_b holds first beats 100 to 400 cycles",
                     LAN_B, RING_B, 100, 400, lengths, gaps);
    check_counters("after the collision load");
  endtask

  int errors_before_pair;

  // Two 200-byte frames back to back from ring X, cut through to an idle ring Y whose MAC holds
  // the first frame's first beat h1 cycles and the second's h2. Each hold is within the 8 cycles
  // that a cut-through frame survives, so both must be sent whole, with no closing beat.
  task automatic held_pair(input int x, input int h1, input int h2, output bit whole);
    int y;
    int sent_before;
    int holds [$];
    y = 1 - x;
    sent_before = env.matched[y];
    env.holds_seen[y].delete();
    env.hold_plan[y].delete();
    env.hold_plan[y].push_back(h1);
    env.hold_plan[y].push_back(h2);
    push_now(x, ring_bytes(x, 200, 0));
    push_now(x, ring_bytes(x, 200, 0), 100);
    while (!env.sources_idle()) @(posedge clk);
    cycles(120);
    env.hold_plan[y].delete();
    holds = env.holds_seen[y];
    whole = (env.matched[y] - sent_before == 2) && env.errors == errors_before_pair;
    if (holds.size() != 2 || holds[0] != h1 || holds[1] != h2) begin
      env.error($sformatf("held heads: %s held its first beats %p, the bench meant %0d and %0d", port_name(y), holds, h1, h2));
    end
    if (!whole) begin
      env.error($sformatf("held heads: %s to %s with first-beat holds of %0d and %0d cycles sent %0d of 2 frames whole",
                          port_name(x), port_name(y), h1, h2, env.matched[y] - sent_before));
    end
  endtask

  task automatic run_held_head();
    bit whole;
    string pattern;
    bring_up();
    send_primers();
    cycles(60);
    env.held_head_ok = 0;
    for (int x = 0; x < 2; x++) begin
      $display("NOTE held heads: two 200-byte frames from %s, %s holds the first beats h1 and h2 cycles",
               port_name(x), port_name(1 - x));
      for (int h1 = 0; h1 <= 8; h1++) begin
        pattern = "";
        for (int h2 = 0; h2 <= 8; h2++) begin
          errors_before_pair = env.errors;
          held_pair(x, h1, h2, whole);
          pattern = {pattern, whole ? "." : "x"};
        end
        $display("NOTE held heads from %s, h1 %0d, h2 0 to 8: %s", port_name(x), h1, pattern);
      end
    end
    drain();
    check_counters("after held heads");
  endtask

  // After a core reset the ports must stay open, with no MBIST run that nothing started, and
  // STATUS must show PORTS_OPEN alone.
  task automatic watch_no_run(input string what, input int watch_cycles);
    logic [31:0] status;
    int opened;
    int fell;
    opened = env.cyc;
    fell = -1;
    reg_read(REG_STATUS, status);
    if (status[4:0] !== 5'b00001) begin
      env.error($sformatf("%s: STATUS %08h once the ports opened, expected 00000001", what, status));
    end
    traffic(RING_A, 20, 64, 200, 0);
    traffic(LAN_B, 10, 64, 200, 0);
    while (env.cyc < opened + watch_cycles) begin
      @(posedge clk);
      if (fell < 0 && !(rx_tready[0] === 1'b1 && rx_tready[1] === 1'b1 && rx_tready[2] === 1'b1 && rx_tready[3] === 1'b1)) begin
        fell = env.cyc - opened;
      end
    end
    traffic_off();
    reg_read(REG_STATUS, status);
    $display("NOTE %s: STATUS %08h after %0d cycles open, rx_tready %s", what, status, watch_cycles,
             (fell < 0) ? "high throughout" : $sformatf("fell after %0d cycles", fell));
    if (fell >= 0) begin
      env.error($sformatf("%s: rx_tready fell %0d cycles after the ports opened, so MBIST ran again", what, fell));
    end
    if (status[4:0] !== 5'b00001) begin
      env.error($sformatf("%s: STATUS %08h %0d cycles after the ports opened, expected 00000001", what, status, watch_cycles));
    end
    if (fell >= 0) begin
      env.mbist_begin();
      wait_ports_open(8000);
      cycles(2);
    end
    drain();
  endtask

  // An MBIST start from the TAP with tap_tck stopped for good after it, then core resets; and a
  // start made while the core is in reset, with tap_tck running.
  task automatic run_tap_start_reset();
    logic [31:0] status;
    logic [3:0] captured;
    logic [63:0] out;
    int lengths [3];
    int gaps [2];
    bring_up();
    send_primers();
    cycles(60);

    $display("NOTE MBIST_START from the TAP, then tap_tck stopped low");
    u_tap.ir_scan(4'h8, captured);
    env.mbist_begin();
    u_tap.dr_scan(1, 64'd1, out);
    env.rx_block_cyc = env.cyc + 32;
    tck_stopped = 1;
    wait_mbist_register("TAP start with tap_tck stopped", 100, '0);
    wait_ports_open();
    cycles(4);
    reg_read(REG_STATUS, status);
    $display("NOTE STATUS %08h after the run", status);
    if (status[4:0] !== 5'b01001) env.error($sformatf("TAP start with tap_tck stopped: STATUS %08h after the run, expected 00000009", status));

    lengths = '{8, 17, 28};
    foreach (lengths[i]) begin
      $display("NOTE core reset of %0d cycles with tap_tck stopped since the start", lengths[i]);
      core_reset(lengths[i]);
      wait_reset_release($sformatf("core reset of %0d cycles after a TAP start", lengths[i]));
      watch_no_run($sformatf("core reset of %0d cycles with tap_tck stopped after a TAP start", lengths[i]), 1200);
    end

    // starts made while rst_n is low, 33 and 60 core cycles before it rises
    tck_stopped = 0;
    gaps = '{33, 60};
    foreach (gaps[i]) begin
      int update_cyc;
      $display("NOTE MBIST_START Update-DR %0d cycles before rst_n rises", gaps[i]);
      u_tap.ir_scan(4'h8, captured);
      @(posedge axil_clk);
      rst_n <= 1'b0;
      env.core_reset_begin();
      cycles(CORE_RESET_CYCLES);
      u_tap.dr_scan(1, 64'd1, out);
      update_cyc = env.cyc;
      cycles(gaps[i]);
      @(posedge axil_clk);
      rst_n <= 1'b1;
      env.core_reset_release();
      $display("NOTE the Update-DR edge came %0d cycles before rst_n rose", env.cyc - update_cyc);
      core_reset_done();
      wait_reset_release($sformatf("core reset with a TAP start %0d cycles before its end", gaps[i]));
      watch_no_run($sformatf("TAP start %0d cycles before rst_n rose", gaps[i]), 1200);
    end
    check_counters("after TAP starts and core resets");
  endtask

  // A ring frame of key K is delivered, so K is cross-inserted into the LAN-side table, and a LAN
  // copy of K follows after a delay past the forget time. Once forgotten, K must stay unknown
  // however long the delay, so every LAN copy must reach both rings. The trials overlap in time,
  // each in a table set of its own, with delays from (FORGET + 1) ticks on to 40 ticks. A tick
  // shorter than a sweep pass lasts the pass, so the delays count ticks of an idle pass.
  task automatic forget_trials(input int tick, input int forget, input int first_set);
    key_t keys [$];
    int delays [$];
    int base;
    int step;
    int delay;
    int discarded;
    string pattern;
    bytes_t f;
    bytes_t g;
    Stim s;
    int length;
    length = (tick > SWEEP_PASS_IDLE) ? tick : SWEEP_PASS_IDLE;
    $display("NOTE AGE_TICK %0d, FORGET %0d: LAN copies %0d to %0d cycles after their ring frames, ticks of %0d cycles",
             tick, forget, (forget + 1) * length + length / 2, 40 * length, length);
    reg_write(REG_AGE_TICK, 32'(tick));
    reg_write(REG_FORGET, 32'(forget));
    cycles(3 * tick);
    step = length / 2 + 3;
    base = env.cyc + 20;
    delay = (forget + 1) * length + length / 2;
    for (int i = 0; delay <= 40 * length; i++) begin
      key_t key;
      set_lo = (first_set + i) % 256;
      set_hi = set_lo;
      f = ring_bytes(RING_A, 64, 0);
      void'(hsr_key(f, key));
      g = build_prp(get48(f, 0), get48(f, 6), 0, 16'd0, 4'hA, get16(f, 16), 16'h0800, 64, env.rand32());
      push_at(RING_A, f, base + 24 * i);
      s = new(g);
      s.not_before = base + 24 * i + delay;
      s.forgotten = 1;
      env.push(LAN_A, s);
      keys.push_back(key);
      delays.push_back(delay);
      delay += step;
    end
    set_lo = 0;
    set_hi = 255;
    drain(40 * length + 24 * keys.size() + 2000);

    // the LAN copy of each key reaches ring A, or the table took K for known
    pattern = "";
    discarded = 0;
    foreach (keys[i]) begin
      bit sent;
      Expected items [$];
      sent = 0;
      if (env.by_key[RING_A].exists(keys[i])) begin
        items = env.by_key[RING_A][keys[i]];
        foreach (items[j]) begin
          if (items[j].choice != 0) sent = 1;
        end
      end
      pattern = {pattern, sent ? "." : "x"};

      // a copy reported here is not due again in the rest of the run
      if (!sent) begin
        for (int q = RING_A; q <= RING_B; q++) begin
          if (!env.by_key[q].exists(keys[i])) continue;
          items = env.by_key[q][keys[i]];
          foreach (items[j]) begin
            if (items[j].choice == 0) items[j].dead = 1;
          end
        end
        discarded++;
        env.error($sformatf("AGE_TICK %0d, FORGET %0d: the LAN copy %0d cycles (%0.1f ticks) after its ring frame was not sent",
                            tick, forget, delays[i], real'(delays[i]) / length));
      end
    end
    $display("NOTE AGE_TICK %0d, FORGET %0d: %0d of %0d LAN copies not sent (%s)", tick, forget, discarded, keys.size(), pattern);
  endtask

  task automatic run_short_tick();
    bring_up();
    send_primers();
    cycles(60);
    forget_trials(40, 1, 0);
    forget_trials(25, 3, 80);
    forget_trials(25, 14, 160);
    reg_write(REG_AGE_TICK, AGE_TICK_RESET);
    reg_write(REG_FORGET, FORGET_RESET);
    check_counters("after short age ticks");
  endtask

  // Both LAN MACs hold while three 320-byte ring A frames wait for them, so a 1,465-byte copy of
  // a key finds no LAN room, right behind the 64-byte copy that is delivered. The copy ahead
  // commits first with the delivery, so the long copy is a duplicate and not an overflow.
  task automatic run_late_duplicate();
    logic [31:0] dup_before;
    logic [31:0] dup_after;
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    bytes_t f;
    bytes_t g;
    string pattern;
    bring_up();
    send_primers();
    cycles(60);
    pattern = "";
    for (int r = 0; r < 8; r++) begin
      reg_read(counter_address(RING_A, EV_RX_DUP), dup_before);
      reg_read(counter_address(RING_A, EV_RX_OVERFLOW), overflow_before);

      // the held LAN readers may pass a lag limit and close their heads
      for (int p = LAN_A; p <= LAN_B; p++) begin
        env.slow_port[p] = 1;
        env.may_egress[p] = 1;
        foreach (env.expect_q[p][i]) env.expect_q[p][i].must = 0;
      end
      env.tx_hold[LAN_A] = 1;
      env.tx_hold[LAN_B] = 1;
      for (int i = 0; i < 3; i++) push_now(RING_A, ring_bytes(RING_A, 320, 0));
      while (!env.sources_idle()) @(posedge clk);
      cycles(beats_of(320) + 60);
      f = ring_bytes(RING_A, 64, 0);
      g = build_hsr(dest(), get48(f, 6), 0, 16'd0, f[14][7:4], get16(f, 16), 16'h0800, 1465, env.rand32());
      push_now(RING_A, f);
      push_now(RING_A, g);
      while (!env.sources_idle()) @(posedge clk);
      cycles(beats_of(1465) + 80);
      reg_read(counter_address(RING_A, EV_RX_DUP), dup_after);
      reg_read(counter_address(RING_A, EV_RX_OVERFLOW), overflow_after);
      env.tx_hold[LAN_A] = 0;
      env.tx_hold[LAN_B] = 0;
      drain();
      for (int p = LAN_A; p <= LAN_B; p++) begin
        env.slow_port[p] = 0;
        env.may_egress[p] = 0;
      end
      $display("NOTE late duplicate, round %0d: ring_a RX_DUP +%0d, RX_OVERFLOW +%0d", r, dup_after - dup_before,
               overflow_after - overflow_before);
      pattern = {pattern, (dup_after - dup_before == 1 && overflow_after == overflow_before) ? "d" : "o"};
      if (dup_after - dup_before != 1 || overflow_after != overflow_before) begin
        env.error($sformatf("late duplicate, round %0d: the 1465-byte copy counted RX_DUP +%0d and RX_OVERFLOW +%0d, expected RX_DUP alone",
                            r, dup_after - dup_before, overflow_after - overflow_before));
      end
    end
    $display("NOTE late duplicate: the long copy counted as %s (d RX_DUP, o otherwise)", pattern);
    check_counters("after late duplicates");
  endtask

  // Both LAN readers of ring B's buffer wait behind a longest ring A frame at their ports while
  // ring B sends a 170-beat frame and five 16-beat frames behind it. No MAC holds, and the LANs
  // are offered more than their line rate only for a while, so neither is slow. Each key must
  // reach each LAN exactly once: the frame itself, or its twin from the other ring if the frame
  // found no room at its commit.
  localparam int SHARED_CHECK_CYCLE = 1000;
  localparam int SHARED_TWIN_CYCLE = 1090;

  task automatic run_shared_port();
    bytes_t first [$];
    int source [$];
    string label [$];
    logic [31:0] overflow_before [2];
    logic [31:0] overflow_after [2];
    int base;
    int start;
    int refused;
    int overflow;
    key_t key;
    bring_up();
    send_primers();
    cycles(60);
    expect_no_overflow = 0;

    // A1 from ring A in cycles 0 to 190, B1 from ring B from cycle 29, then B2 to B6 back to back
    first.push_back(ring_bytes(RING_A, MAX_FRAME, 0));
    source.push_back(RING_A);
    label.push_back("A1");
    first.push_back(ring_bytes(RING_B, 1353, 0));
    source.push_back(RING_B);
    label.push_back("B1");
    for (int i = 2; i <= 6; i++) begin
      first.push_back(ring_bytes(RING_B, 128, 0));
      source.push_back(RING_B);
      label.push_back($sformatf("B%0d", i));
    end
    foreach (first[i]) begin
      $display("NOTE shared port: %s from %s, %0d beats, %s", label[i], port_name(source[i]), beats_of(first[i].size()),
               key_text(frame_key(source[i], first[i])));
    end
    for (int x = 0; x < 2; x++) reg_read(counter_address(x, EV_RX_OVERFLOW), overflow_before[x]);
    base = env.cyc + 20;
    push_at(RING_A, first[0], base);
    push_at(RING_B, first[1], base + 29);
    for (int i = 2; i < first.size(); i++) push_now(RING_B, first[i]);

    // check the stimulus against its plan, from the first beat of A1, once B6 has ended
    while (!env.sources_idle()) @(posedge clk);
    cycles(beats_of(128) + 2);
    start = env.rx_first_cyc[RING_A];
    $display("NOTE shared port: A1 taken in cycles 0 to %0d, B6 ends in cycle %0d", env.rx_last_cyc[RING_A] - start,
             env.rx_last_cyc[RING_B] - start);
    if (env.rx_last_cyc[RING_A] - start != MAX_BEATS - 1 || env.rx_last_cyc[RING_B] - start != 278) begin
      env.error("shared port: the frames were not taken in the planned cycles");
    end

    // Every LAN copy has left well before the twins come. A frame that reached neither LAN was
    // refused at its commit if RX_OVERFLOW counts it, and then its twin is delivered instead.
    while (env.cyc < start + SHARED_CHECK_CYCLE) @(posedge clk);
    overflow = 0;
    for (int x = 0; x < 2; x++) begin
      reg_read(counter_address(x, EV_RX_OVERFLOW), overflow_after[x]);
      overflow += int'(overflow_after[x] - overflow_before[x]);
    end
    refused = 0;
    foreach (first[i]) begin
      key = frame_key(source[i], first[i]);
      if (!sent_at(key, LAN_A) && !sent_at(key, LAN_B)) refused++;
    end
    $display("NOTE shared port: %0d frames reached neither LAN, RX_OVERFLOW rose by %0d", refused, overflow);
    if (overflow != 0 && overflow != refused) begin
      env.error($sformatf("shared port: RX_OVERFLOW rose by %0d, but %0d frames reached neither LAN", overflow, refused));
    end
    foreach (first[i]) begin
      key = frame_key(source[i], first[i]);
      if (overflow == refused && !sent_at(key, LAN_A) && !sent_at(key, LAN_B)) env.frame_dropped(source[i], key);
    end

    // Frames still unsent are judged by key at the end, so the drain does not wait for them.
    for (int p = LAN_A; p <= LAN_B; p++) begin
      foreach (env.expect_q[p][i]) begin
        if (env.expect_q[p][i].choice == 0) env.expect_q[p][i].must = 0;
      end
    end

    // the twins from the other ring, a few cycles apart
    push_at(RING_B, other_path_copy(first[0]), start + SHARED_TWIN_CYCLE);
    base = start + SHARED_TWIN_CYCLE + 3;
    for (int i = 1; i < first.size(); i++) begin
      push_at(RING_A, other_path_copy(first[i]), base);
      base += beats_of(first[i].size()) + 4;
    end
    drain();

    // every key at each LAN once, whichever copy carried it
    for (int p = LAN_A; p <= LAN_B; p++) begin
      string got;
      string lost;
      got = "";
      lost = "";
      foreach (first[i]) begin
        key = frame_key(source[i], first[i]);
        if (sent_at(key, p)) begin
          got = {got, " ", label[i]};
        end
        else begin
          lost = {lost, " ", label[i]};
          env.error($sformatf("shared port: %s never got the key of %s from %s (%s), from it or from its twin",
                              port_name(p), label[i], port_name(source[i]), key_text(key)));
        end
      end
      $display("NOTE shared port: %s got the keys of%s%s", port_name(p), (got == "") ? " none" : got,
               (lost == "") ? "" : {", lost", lost});
    end
    check_counters("after the shared port");
  endtask

  // Random traffic on every port at about RANDOM_LOAD percent, half new frames and half the twins
  // of the partner port's frames, which come RANDOM_TWIN_MIN to RANDOM_TWIN_MAX cycles after the
  // frame's planned end. A twin is sent only once its frame has had RANDOM_SETTLE_CYCLES to reach
  // its outputs, since the bench decides then whether the frame was refused everywhere.
  localparam int RANDOM_LOAD = 30;
  localparam int RANDOM_TRAFFIC_CYCLES = 5000;
  localparam int RANDOM_TWIN_MIN = 800;
  localparam int RANDOM_TWIN_MAX = 1000;
  localparam int RANDOM_SETTLE_CYCLES = 750;
  localparam int RANDOM_HOLD_PCT = 25;
  localparam int RANDOM_HOLD_MAX = 12;
  localparam int RANDOM_RING_HOLD_MAX = 8;

  function automatic int partner_port(int p);
    return (p == RING_A || p == RING_B) ? 1 - p : LAN_A + LAN_B - p;
  endfunction

  task automatic run_shared_random();
    bytes_t frame [$];
    int source [$];
    int at [$];
    int original [$];
    string label [$];
    int order [$];
    int taken [$];
    int count [4];
    logic [31:0] overflow_before [4];
    logic [31:0] overflow_after [4];
    int start;
    int refused;
    int overflow;
    key_t key;
    bring_up();
    send_primers();
    cycles(60);
    expect_no_overflow = 0;

    // Hold first beats now and then, far below STALL. Ring MACs hold at most 8 cycles, since a
    // longer hold closes a cut-through frame by rule D10 before the bench has seen the whole frame.
    for (int p = 0; p < 4; p++) begin
      int most;
      most = (p == RING_A || p == RING_B) ? RANDOM_RING_HOLD_MAX : RANDOM_HOLD_MAX;
      for (int i = 0; i < 400; i++) begin
        env.hold_plan[p].push_back((int'(env.range(1, 100)) <= RANDOM_HOLD_PCT) ? int'(env.range(1, most)) : 0);
      end
    end

    // plan new frames per port and their twins at the partner port
    start = env.cyc + 20;
    for (int p = 0; p < 4; p++) begin
      int t;
      count[p] = 0;
      t = start + int'(env.range(0, 200));
      while (t < start + RANDOM_TRAFFIC_CYCLES) begin
        int len;
        int n;
        bytes_t f;
        len = int'(env.range(MIN_FRAME, MAX_FRAME));
        f = (p < 2) ? ring_bytes(p, len, env.range(1, 100) <= 20) : lan_bytes(p, len, env.range(1, 100) <= 20);
        n = frame.size();
        count[p]++;
        frame.push_back(f);
        source.push_back(p);
        at.push_back(t);
        original.push_back(-1);
        taken.push_back(-1);
        label.push_back($sformatf("%s#%0d", port_name(p), count[p]));
        frame.push_back((p < 2) ? other_path_copy(f) : other_lan_copy(f));
        source.push_back(partner_port(p));
        at.push_back(t + beats_of(len) + int'(env.range(RANDOM_TWIN_MIN, RANDOM_TWIN_MAX)));
        original.push_back(n);
        taken.push_back(-1);
        label.push_back($sformatf("twin of %s#%0d", port_name(p), count[p]));
        t += beats_of(len) + gap_for(len, RANDOM_LOAD / 2);
      end
    end
    $display("NOTE shared random: %0d, %0d, %0d and %0d new frames from %s, %s, %s and %s, each with a twin",
             count[0], count[1], count[2], count[3], port_name(0), port_name(1), port_name(2), port_name(3));

    // order the plan by time
    for (int i = 0; i < frame.size(); i++) begin
      int k;
      k = order.size();
      while (k > 0 && at[order[k-1]] > at[i]) k--;
      order.insert(k, i);
    end
    for (int p = 0; p < 4; p++) reg_read(counter_address(p, EV_RX_OVERFLOW), overflow_before[p]);

    // Send the plan. A frame that reached neither of its outputs before its twin comes was refused
    // by both readers at its commit, so its twin is then due instead.
    refused = 0;
    foreach (order[k]) begin
      int i;
      int o;
      i = order[k];
      while (env.cyc < at[i]) @(posedge clk);
      o = original[i];
      if (o >= 0) begin
        int first;
        int second;
        key = frame_key(source[o], frame[o]);
        while (!env.keys.exists(key) || env.cyc - env.keys[key].delivered_cyc < RANDOM_SETTLE_CYCLES) @(posedge clk);
        taken[o] = env.keys[key].delivered_cyc - start;
        first = (source[o] < 2) ? LAN_A : RING_A;
        second = (source[o] < 2) ? LAN_B : RING_B;
        if (!sent_at(key, first) && !sent_at(key, second)) begin
          $display("NOTE shared random: %s reached neither %s nor %s, its twin is due", label[o], port_name(first),
                   port_name(second));
          env.frame_dropped(source[o], key);
          refused++;
        end
      end
      push_at(source[i], frame[i], at[i]);
    end
    traffic_off();
    drain();

    // every frame refused everywhere counted RX_OVERFLOW once
    overflow = 0;
    for (int p = 0; p < 4; p++) begin
      reg_read(counter_address(p, EV_RX_OVERFLOW), overflow_after[p]);
      overflow += int'(overflow_after[p] - overflow_before[p]);
    end
    $display("NOTE shared random: %0d frames reached none of their outputs, RX_OVERFLOW rose by %0d", refused, overflow);
    if (overflow != refused) begin
      env.error($sformatf("shared random: RX_OVERFLOW rose by %0d, but %0d frames reached none of their outputs",
                          overflow, refused));
    end

    // every ring key at each LAN once, whichever copy carried it
    for (int p = LAN_A; p <= LAN_B; p++) begin
      int got;
      string lost;
      got = 0;
      lost = "";
      foreach (frame[i]) begin
        if (original[i] >= 0 || source[i] > RING_B) continue;
        key = frame_key(source[i], frame[i]);
        if (sent_at(key, p)) begin
          got++;
        end
        else begin
          lost = {lost, " ", label[i]};
          env.error($sformatf("shared random: %s never got the key of %s (%0d beats, taken in cycle %0d, %s), from it or from its twin",
                              port_name(p), label[i], beats_of(frame[i].size()), taken[i],
                              key_text(key)));
        end
      end
      $display("NOTE shared random: %s got %0d ring keys%s", port_name(p), got, (lost == "") ? "" : {", lost", lost});
    end
    check_counters("after the shared random traffic");
  endtask

  // First beats taken at each receive port while first_beat_watch is set. A port takes its frames
  // in order, so its n-th entry belongs to its n-th planned frame.
  bit first_beat_watch;
  int first_beat_seen [4];
  int first_beats [4][$];

  always @(negedge clk) begin
    if (env != null && first_beat_watch) begin
      for (int p = 0; p < 4; p++) begin
        if (env.rx_first_cyc[p] != first_beat_seen[p]) begin
          first_beats[p].push_back(env.rx_first_cyc[p]);
          first_beat_seen[p] = env.rx_first_cyc[p];
        end
      end
    end
  end

  localparam int STORED_TWIN_CYCLE = 1091;
  localparam int STORED_TWIN_GAP = 4;
  localparam int STORED_SETTLE_CYCLES = 1500;

  // Frames planned to the cycle, where cycle 0 is the first beat of the first frame. Every frame
  // must reach every port it is due at, once and by itself. Where twin_from of a port is above 0,
  // the twins of the frames whose partner it is come from it from that cycle on, and must be
  // discarded as duplicates. A slow port's MAC holds the first beat of its first frame slow_hold
  // cycles and then takes every beat. That port may lose frames, but RX_OVERFLOW at the sources and
  // its own TX_SKIP must account for each one, and every other port stays strict.
  task automatic stored_case(input string what, input int port_of [$], input int length [$], input int at [$],
                             input string label [$], input int twin_from [4], input int slow = -1,
                             input int slow_hold = 0);
    bytes_t frame [$];
    int taken [4];
    int base;
    int start;
    int waited;
    key_t key;
    bytes_t copy;
    Stim twin;
    logic [31:0] skips_before;
    logic [31:0] skips_after;
    logic [31:0] overflow_before [4];
    logic [31:0] overflow_after [4];
    int matched_before;
    int closings_before;
    int due;
    int whole;
    int closings;
    int overflow;
    int skipped;

    // build the frames and offer them at their planned cycles
    foreach (label[i]) begin
      frame.push_back((port_of[i] < 2) ? ring_bytes(port_of[i], length[i], 0) : lan_bytes(port_of[i], length[i], 0));
    end
    for (int p = 0; p < 4; p++) begin
      first_beat_seen[p] = env.rx_first_cyc[p];
      first_beats[p].delete();
      taken[p] = 0;
    end

    // hold the slow port's first beat, and let it lose frames
    if (slow >= 0) begin
      reg_read(counter_address(slow, EV_TX_SKIP), skips_before);
      for (int p = 0; p < 4; p++) reg_read(counter_address(p, EV_RX_OVERFLOW), overflow_before[p]);
      matched_before = env.matched[slow];
      closings_before = env.slow_closings[slow] + env.held_closings[slow];
      env.holds_seen[slow].delete();
      env.hold_plan[slow].delete();
      env.hold_plan[slow].push_back(slow_hold);
      env.slow_port[slow] = 1;
      env.may_egress[slow] = 1;
    end
    first_beat_watch = 1;
    base = env.cyc + 20;
    foreach (frame[i]) push_at(port_of[i], frame[i], base + at[i]);

    // compare each first beat with the plan
    while (!env.sources_idle()) @(posedge clk);
    cycles(MAX_BEATS + 2);
    start = (first_beats[port_of[0]].size() != 0) ? first_beats[port_of[0]][0] : 0;
    foreach (frame[i]) begin
      int p;
      int first;
      p = port_of[i];
      first = (taken[p] < first_beats[p].size()) ? first_beats[p][taken[p]] - start : -1;
      taken[p]++;
      $display("NOTE %s: %s from %s, %0d beats, first beat planned in cycle %0d, taken in cycle %0d, %s", what,
               label[i], port_name(p), beats_of(frame[i].size()), at[i], first, key_text(frame_key(p, frame[i])));
      if (first != at[i]) begin
        env.error($sformatf("%s: the first beat of %s was taken in cycle %0d, planned in cycle %0d", what, label[i],
                            first, at[i]));
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (first_beats[p].size() != taken[p]) begin
        env.error($sformatf("%s: %s took %0d frames, %0d planned", what, port_name(p), first_beats[p].size(), taken[p]));
      end
    end

    // the twins, a few cycles apart at each partner port
    foreach (frame[i]) begin
      int q;
      q = partner_port(port_of[i]);
      if (twin_from[q] <= 0) continue;
      copy = (port_of[i] < 2) ? other_path_copy(frame[i]) : other_lan_copy(frame[i]);
      twin = new(copy, STORED_TWIN_GAP);
      twin.not_before = base + twin_from[q];
      env.push(q, twin);
    end

    // wait for every frame due, but no longer than the settle time
    while (!env.sources_idle()) @(posedge clk);
    cycles(250);
    waited = 0;
    while (env.pending_must() != 0 && waited < STORED_SETTLE_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    cycles(400);
    first_beat_watch = 0;
    for (int p = 0; p < 4; p++) begin
      if (first_beats[p].size() > taken[p]) begin
        $display("NOTE %s: %s took %0d twins from cycle %0d", what, port_name(p), first_beats[p].size() - taken[p],
                 first_beats[p][taken[p]] - start);
        if (first_beats[p][taken[p]] - start != twin_from[p]) begin
          env.error($sformatf("%s: %s took its first twin in cycle %0d, planned in cycle %0d", what, port_name(p),
                              first_beats[p][taken[p]] - start, twin_from[p]));
        end
      end
    end

    // every key at every port it is due at
    for (int p = 0; p < 4; p++) begin
      string got;
      string lost;
      got = "";
      lost = "";
      foreach (frame[i]) begin
        if ((port_of[i] < 2) ? (p == port_of[i]) : (p > RING_B)) continue;
        key = frame_key(port_of[i], frame[i]);
        if (sent_at(key, p)) begin
          got = {got, " ", label[i]};
        end
        else begin
          lost = {lost, " ", label[i]};
          if (p != slow) begin
            env.error($sformatf("%s: %s never got the key of %s from %s (%s)", what, port_name(p), label[i],
                                port_name(port_of[i]), key_text(key)));
          end
        end
      end
      if (got != "" || lost != "") begin
        $display("NOTE %s: %s%s got the keys of%s%s", what, port_name(p), (p == slow) ? ", slow," : "",
                 (got == "") ? " none" : got, (lost == "") ? "" : {", lost", lost});
      end
    end

    // the hold as planned, and every frame the slow port lost counted once, as a refusal or a skip
    if (slow >= 0) begin
      if (env.holds_seen[slow].size() == 0 || env.holds_seen[slow][0] != slow_hold) begin
        env.error($sformatf("%s: %s held its first beats %p, the bench meant %0d for the first", what,
                            port_name(slow), env.holds_seen[slow], slow_hold));
      end
      due = 0;
      foreach (frame[i]) begin
        if ((port_of[i] < 2) ? (slow != port_of[i]) : (slow <= RING_B)) due++;
      end
      closings = env.slow_closings[slow] + env.held_closings[slow] - closings_before;
      whole = env.matched[slow] - matched_before - closings;
      reg_read(counter_address(slow, EV_TX_SKIP), skips_after);
      skipped = int'(skips_after - skips_before);
      overflow = 0;
      for (int p = 0; p < 4; p++) begin
        reg_read(counter_address(p, EV_RX_OVERFLOW), overflow_after[p]);
        overflow += int'(overflow_after[p] - overflow_before[p]);
      end
      $display("NOTE %s: %s held its first beat %0d cycles; of %0d frames due it sent %0d whole and closed %0d heads, TX_SKIP %0d, RX_OVERFLOW %0d at the sources",
               what, port_name(slow), (env.holds_seen[slow].size() != 0) ? env.holds_seen[slow][0] : -1, due, whole,
               closings, skipped, overflow);
      if (due - whole != overflow + skipped) begin
        env.error($sformatf("%s: %s lost %0d frames, but RX_OVERFLOW rose by %0d at the sources and %s TX_SKIP by %0d",
                            what, port_name(slow), due - whole, overflow, port_name(slow), skipped));
      end
      if (skipped >= closings) env.skip_extra[slow] += skipped - closings;
      env.hold_plan[slow].delete();
      env.slow_port[slow] = 0;
      env.may_egress[slow] = 0;
    end

    // report frames still due now, so that the next case starts clean
    env.final_check();
    env.kill_pending();
    check_counters({"after ", what});
  endtask

  // Ring B's LAN readers wait while both LAN ports send a longest ring A frame, and ring B stores
  // a long frame with minimum frames behind it. Neither LAN is offered more than it can send.
  task automatic stored_lan_case(input string what, input int long_length, input int small_at [$]);
    int port_of [$];
    int length [$];
    int at [$];
    string label [$];
    $display("NOTE %s: A1 at 0, B1 of %0d bytes at 32 and %0d minimum frames behind it, the twins from cycle %0d",
             what, long_length, small_at.size(), STORED_TWIN_CYCLE);
    port_of.push_back(RING_A);
    length.push_back(MAX_FRAME);
    at.push_back(0);
    label.push_back("A1");
    port_of.push_back(RING_B);
    length.push_back(long_length);
    at.push_back(32);
    label.push_back("B1");
    foreach (small_at[i]) begin
      port_of.push_back(RING_B);
      length.push_back(MIN_FRAME);
      at.push_back(small_at[i]);
      label.push_back($sformatf("B%0d", i + 2));
    end
    stored_case(what, port_of, length, at, label, '{STORED_TWIN_CYCLE, STORED_TWIN_CYCLE, 0, 0});
  endtask

  // Ring A's reader of LAN A's buffer waits while ring A sends two longest ring B frames cut
  // through, and LAN A stores a long frame with minimum frames behind it.
  task automatic stored_ring_case(input string what, input int long_length, input int small_at [$]);
    int port_of [$];
    int length [$];
    int at [$];
    string label [$];
    $display("NOTE %s: R1 and R2 at 0, L1 of %0d bytes at 5 and %0d minimum frames behind it", what, long_length,
             small_at.size());
    for (int i = 0; i < 2; i++) begin
      port_of.push_back(RING_B);
      length.push_back(MAX_FRAME);
      at.push_back(i * MAX_BEATS);
      label.push_back($sformatf("R%0d", i + 1));
    end
    port_of.push_back(LAN_A);
    length.push_back(long_length);
    at.push_back(5);
    label.push_back("L1");
    foreach (small_at[i]) begin
      port_of.push_back(LAN_A);
      length.push_back(MIN_FRAME);
      at.push_back(small_at[i]);
      label.push_back($sformatf("L%0d", i + 2));
    end
    stored_case(what, port_of, length, at, label, '{0, 0, 0, 0});
  endtask

  // Each case's minimum frames find room by their readers' backlog alone. Those that end after
  // the waiting reader's port has begun the long frame leave room for the rest.
  task automatic run_stored_frames();
    int small_at [$];
    bring_up();
    send_primers();
    cycles(60);
    small_at = '{219, 245, 273, 303, 331, 357, 384, 408, 436};
    stored_lan_case("stored frames, case 1", 1353, small_at);

    // start case 2 from a core reset, so that its buffer words line up as in case 1
    core_reset(CORE_RESET_CYCLES);
    wait_reset_release("stored frames, case 2");
    send_primers();
    cycles(60);
    small_at = '{240, 266, 294, 324, 352, 424, 450};
    stored_lan_case("stored frames, case 2", MAX_FRAME, small_at);
  endtask

  task automatic run_stored_frames_ring();
    int small_at [$];
    bring_up();
    send_primers();
    cycles(60);
    small_at = '{214, 243, 273, 299, 326, 350};
    stored_ring_case("stored frames ring, case 1", MAX_FRAME, small_at);

    // start case 2 from a core reset, so that its buffer words line up as in case 1
    core_reset(CORE_RESET_CYCLES);
    wait_reset_release("stored frames ring, case 2");
    send_primers();
    cycles(60);
    small_at = '{192, 218, 246, 276, 304, 330, 357, 381, 409};
    stored_ring_case("stored frames ring, case 2", 1353, small_at);
  endtask

  // LAN A's MAC holds the first beat of S1 while ring B stores twenty minimum frames behind it, so
  // those frames hold ring B's descriptors while the other readers of its buffer carry on. LAN B
  // keeps up, so it must send B1, which waits there behind ring A's longest frame A1, with seven
  // minimum frames stored behind B1. The twins come from the other ring once LAN B is done.
  localparam int HELD_FIRST_BEAT_CYCLES = 1400;

  task automatic run_held_descriptors();
    int port_of [$];
    int length [$];
    int at [$];
    string label [$];
    int small_at [$];
    bring_up();
    send_primers();
    cycles(60);
    expect_no_overflow = 0;
    $display("NOTE held descriptors: lan_a holds the first beat of S1 %0d cycles, B1 waits at lan_b behind A1",
             HELD_FIRST_BEAT_CYCLES);

    // S1 to S20 from ring B, then A1 from ring A, B1 and seven minimum frames from ring B
    small_at = '{0, 26, 50, 75, 102, 132, 157, 185, 215, 244, 270, 294, 322, 348, 376, 407, 432, 458, 489, 519};
    foreach (small_at[i]) begin
      port_of.push_back(RING_B);
      length.push_back(MIN_FRAME);
      at.push_back(small_at[i]);
      label.push_back($sformatf("S%0d", i + 1));
    end
    port_of.push_back(RING_A);
    length.push_back(MAX_FRAME);
    at.push_back(588);
    label.push_back("A1");
    port_of.push_back(RING_B);
    length.push_back(1353);
    at.push_back(613);
    label.push_back("B1");
    small_at = '{801, 829, 855, 879, 905, 933, 957};
    foreach (small_at[i]) begin
      port_of.push_back(RING_B);
      length.push_back(MIN_FRAME);
      at.push_back(small_at[i]);
      label.push_back($sformatf("B%0d", i + 2));
    end
    stored_case("held descriptors", port_of, length, at, label, '{1679, 1865, 0, 0}, LAN_A, HELD_FIRST_BEAT_CYCLES);
  endtask

  // Ring B's MAC holds the first beat of P1 while LAN A stores twenty minimum frames behind it.
  // Ring A keeps up, so it must send L1, which waits there behind two longest ring B frames cut
  // through, with six minimum frames stored behind L1.
  task automatic run_held_descriptors_ring();
    int port_of [$];
    int length [$];
    int at [$];
    string label [$];
    int small_at [$];
    bring_up();
    send_primers();
    cycles(60);
    expect_no_overflow = 0;
    $display("NOTE held descriptors ring: ring_b holds the first beat of P1 %0d cycles, L1 waits at ring_a behind R1 and R2",
             HELD_FIRST_BEAT_CYCLES);

    // P1 to P20 from LAN A, R1 and R2 from ring B, then L1 and six minimum frames from LAN A
    small_at = '{0, 27, 55, 85, 113, 138, 167, 195, 225, 256, 281, 311, 341, 367, 397, 422, 450, 476, 506, 530};
    foreach (small_at[i]) begin
      port_of.push_back(LAN_A);
      length.push_back(MIN_FRAME);
      at.push_back(small_at[i]);
      label.push_back($sformatf("P%0d", i + 1));
    end
    for (int i = 0; i < 2; i++) begin
      port_of.push_back(RING_B);
      length.push_back(MAX_FRAME);
      at.push_back(599 + i * MAX_BEATS);
      label.push_back($sformatf("R%0d", i + 1));
    end
    port_of.push_back(LAN_A);
    length.push_back(MAX_FRAME);
    at.push_back(605);
    label.push_back("L1");
    small_at = '{816, 845, 869, 897, 923, 953};
    foreach (small_at[i]) begin
      port_of.push_back(LAN_A);
      length.push_back(MIN_FRAME);
      at.push_back(small_at[i]);
      label.push_back($sformatf("L%0d", i + 2));
    end
    stored_case("held descriptors ring", port_of, length, at, label, '{0, 0, 0, 0}, RING_B, HELD_FIRST_BEAT_CYCLES);
  endtask

  // run selection and watchdog
  initial begin
    rst_n = 1'b0;
    checks_on = 0;
    expect_no_overflow = 1;
    seq_counter = 1;
    avoid_netid = 0;
    set_lo = 0;
    set_hi = 255;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    for (int p = 0; p < 4; p++) traffic_on[p] = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    env = new(seed);
    env.verbose = $test$plusargs("verbose");
    u_axil.reset_cycles = AXIL_RESET_CYCLES;
    $display("NOTE run %s, seed %0d", test, seed);
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "duplicates": run_duplicates();
      "returning": run_returning();
      "errors": run_errors();
      "overflow": run_overflow();
      "stall": run_stall();
      "third_reader": run_third_reader();
      "resets": run_resets();
      "axil_reset": run_axil_reset();
      "mbist": run_mbist();
      "tap_regs": run_tap_regs();
      "lsdu": run_lsdu();
      "runts": run_runts();
      "slow_reader": run_slow_reader();
      "held_head": run_held_head();
      "tap_start_reset": run_tap_start_reset();
      "short_tick": run_short_tick();
      "late_duplicate": run_late_duplicate();
      "collision": run_collision();
      "shared_port": run_shared_port();
      "shared_random": run_shared_random();
      "stored_frames": run_stored_frames();
      "stored_frames_ring": run_stored_frames_ring();
      "held_descriptors": run_held_descriptors();
      "held_descriptors_ring": run_held_descriptors_ring();
      default: env.error($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

  initial begin
    real limit;
    #1;
    limit = WATCHDOG_CYCLES * period_ns;
    #limit;
    env.error($sformatf("watchdog: run %s still going after %0d cycles", test, WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
