// Control units testbench

`timescale 1ns / 1ps

module control_tb;
  import rbx_pkg::*;

  localparam int WAYS = 3;
  localparam int FAIL_BITS = 16 + 2 * WAYS;

  // minimum reset lengths under test
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam real TAP_RESET_NS = 50.0;

  // clocks: axil_clk rises on every second clk rising edge, tck is unrelated
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic tck = 1'b0;

  always #3.2 clk = ~clk;

  initial begin
    #3.2;
    forever begin
      axil_clk = 1'b1;
      #6.4;
      axil_clk = 1'b0;
      #6.4;
    end
  end

  initial begin
    #1.7;
    forever begin
      tck = 1'b1;
      #25.0;
      tck = 1'b0;
      #25.0;
    end
  end

  // resets and test inputs
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic scan_mode = 1'b0;

  string test_name;
  int    errors = 0;
  int    cycle = 0;
  bit    hidden_fault = 1'b0;

  bit    checks_on = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail_check(input string what);
    errors++;
    $display("ERROR @%0t: %s", $time, what);
  endtask

  task automatic progress(input string what);
    $display("[%8.3f us] %s", $realtime / 1000.0, what);
  endtask

  // ------------------------------------------------------------ units

  logic                 core_rst_n;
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
  logic                 mbist_active;
  logic                 table_clearing;
  logic                 mbist_done;
  logic [FAIL_BITS-1:0] mbist_fail;
  bist_step_t           step;
  logic [15:0]          buffer_fail;
  logic [WAYS-1:0]      ring_table_fail;
  logic [WAYS-1:0]      lan_table_fail;

  logic [11:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;

  logic [2:0]  cfg_netid;
  logic [23:0] cfg_age_tick;
  logic [3:0]  cfg_forget;
  logic [15:0] cfg_stall;
  logic [3:0][EVENTS-1:0] rx_ev = '0;
  logic [3:0][EVENTS-1:0] tx_ev = '0;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;

  rbx_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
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

  rbx_regs #(.WAYS(WAYS)) u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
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

  rbx_tap #(.WAYS(WAYS)) u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_mode     (scan_mode),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mbist_request (mbist_request_tap),
    .mbist_busy    (mbist_active),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  rbx_mbist #(.WAYS(WAYS)) u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (mbist_start),
    .step            (step),
    .buffer_fail     (buffer_fail),
    .ring_table_fail (ring_table_fail),
    .lan_table_fail  (lan_table_fail),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .fail            (mbist_fail)
  );

  // ------------------------------------------------------------ SRAM groups

  // two-port group: two buffer SRAMs, results on buffer_fail[1:0]
  logic        bb_en;
  logic        bb_a_men;
  logic        bb_a_wen;
  logic        bb_a_ren;
  logic [7:0]  bb_a_addr;
  logic [31:0] bb_a_din;
  logic [31:0] bb_a_bm;
  logic        bb_b_men;
  logic        bb_b_wen;
  logic        bb_b_ren;
  logic [7:0]  bb_b_addr;
  logic [31:0] bb_b_din;
  logic [31:0] bb_b_bm;
  logic [63:0] bb_a_q;
  logic [63:0] bb_b_q;
  logic [1:0]  bb_fail;

  // bench-side faults
  logic [31:0] port_b_din_stuck0 = '0;
  logic [63:0] table_q_stuck1 = '0;

  rbx_bist_collar #(.SRAMS(2), .WIDTH(32), .TWO_PORT(1'b1)) u_buffer_collar (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .step    (step),
    .fail    (bb_fail),
    .bist_en (bb_en),
    .a_men   (bb_a_men),
    .a_wen   (bb_a_wen),
    .a_ren   (bb_a_ren),
    .a_addr  (bb_a_addr),
    .a_din   (bb_a_din),
    .a_bm    (bb_a_bm),
    .b_men   (bb_b_men),
    .b_wen   (bb_b_wen),
    .b_ren   (bb_b_ren),
    .b_addr  (bb_b_addr),
    .b_din   (bb_b_din),
    .b_bm    (bb_b_bm),
    .a_q     (bb_a_q),
    .b_q     (bb_b_q)
  );

  // Delay func_en to the SRAMs by the deepest receive pipeline that the guard
  // cycles allow for.
  localparam int FUNC_EN_DELAY = 6;
  logic [FUNC_EN_DELAY-1:0] func_en_pipe;
  logic                     sram_func_en;

  always @(posedge clk) func_en_pipe <= {func_en_pipe[FUNC_EN_DELAY-2:0], func_en};
  assign sram_func_en = func_en_pipe[FUNC_EN_DELAY-1];

  // functional pins read all the time, so func_en alone keeps them off the macro
  for (genvar s = 0; s < 2; s++) begin : g_buffer
    rbx_sram_2p u_sram (
      .clk         (clk),
      .func_en     (sram_func_en),
      .scan_mode   (scan_mode),
      .a_men       (1'b1),
      .a_wen       (1'b0),
      .a_ren       (1'b1),
      .a_addr      (8'(cycle)),
      .a_din       ('0),
      .a_bm        ('0),
      .a_q         (bb_a_q[s*32 +: 32]),
      .b_men       (1'b1),
      .b_wen       (1'b0),
      .b_ren       (1'b1),
      .b_addr      (8'(cycle)),
      .b_din       ('0),
      .b_bm        ('0),
      .b_q         (bb_b_q[s*32 +: 32]),
      .bist_en     (bb_en),
      .a_bist_men  (bb_a_men),
      .a_bist_wen  (bb_a_wen),
      .a_bist_ren  (bb_a_ren),
      .a_bist_addr (bb_a_addr),
      .a_bist_din  (bb_a_din),
      .a_bist_bm   (bb_a_bm),
      .b_bist_men  (bb_b_men),
      .b_bist_wen  (bb_b_wen),
      .b_bist_ren  (bb_b_ren),
      .b_bist_addr (bb_b_addr),
      .b_bist_din  (s == 1 ? (bb_b_din & ~port_b_din_stuck0) : bb_b_din),
      .b_bist_bm   (bb_b_bm)
    );
  end

  // single-port group: two ring table ways, results on ring_table_fail[1:0]
  logic         tt_en;
  logic         tt_men;
  logic         tt_wen;
  logic         tt_ren;
  logic [7:0]   tt_addr;
  logic [63:0]  tt_din;
  logic [63:0]  tt_bm;
  logic [127:0] tt_q;
  logic [127:0] tt_q_seen;
  logic [1:0]   tt_fail;

  assign tt_q_seen = {tt_q[127:64], tt_q[63:0] | table_q_stuck1};

  rbx_bist_collar #(.SRAMS(2), .WIDTH(64), .TWO_PORT(1'b0)) u_table_collar (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .step    (step),
    .fail    (tt_fail),
    .bist_en (tt_en),
    .a_men   (tt_men),
    .a_wen   (tt_wen),
    .a_ren   (tt_ren),
    .a_addr  (tt_addr),
    .a_din   (tt_din),
    .a_bm    (tt_bm),
    .b_men   (),
    .b_wen   (),
    .b_ren   (),
    .b_addr  (),
    .b_din   (),
    .b_bm    (),
    .a_q     (tt_q_seen),
    .b_q     ('0)
  );

  for (genvar s = 0; s < 2; s++) begin : g_table
    rbx_sram_1p u_sram (
      .clk       (clk),
      .func_en   (sram_func_en),
      .scan_mode (scan_mode),
      .men       (1'b1),
      .wen       (1'b0),
      .ren       (1'b1),
      .addr      (8'(cycle)),
      .din       ('0),
      .bm        ('0),
      .q         (tt_q[s*64 +: 64]),
      .bist_en   (tt_en),
      .bist_men  (tt_men),
      .bist_wen  (tt_wen),
      .bist_ren  (tt_ren),
      .bist_addr (tt_addr),
      .bist_din  (tt_din),
      .bist_bm   (tt_bm)
    );
  end

  // bench-side LAN table way with an optional coupling fault: a rising write of
  // bit 0 at AGGRESSOR sets bit 0 at VICTIM, which only a descending element finds
  localparam logic [7:0] VICTIM = 8'h21;
  localparam logic [7:0] AGGRESSOR = 8'h5A;
  bit          coupling_fault = 1'b0;
  logic        ll_en;
  logic        ll_men;
  logic        ll_wen;
  logic        ll_ren;
  logic [7:0]  ll_addr;
  logic [63:0] ll_din;
  logic [63:0] ll_bm;
  logic [63:0] ll_dout;
  logic [63:0] ll_q;
  logic [0:0]  ll_fail;
  logic [63:0] ll_mem [256];

  rbx_bist_collar #(.SRAMS(1), .WIDTH(64), .TWO_PORT(1'b0)) u_lan_collar (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .step    (step),
    .fail    (ll_fail),
    .bist_en (ll_en),
    .a_men   (ll_men),
    .a_wen   (ll_wen),
    .a_ren   (ll_ren),
    .a_addr  (ll_addr),
    .a_din   (ll_din),
    .a_bm    (ll_bm),
    .b_men   (),
    .b_wen   (),
    .b_ren   (),
    .b_addr  (),
    .b_din   (),
    .b_bm    (),
    .a_q     (ll_q),
    .b_q     ('0)
  );

  always @(posedge clk) begin
    if (ll_en && ll_men && ll_wen) begin
      if (coupling_fault && ll_addr == AGGRESSOR && !ll_mem[AGGRESSOR][0] && ll_din[0] && ll_bm[0]) begin
        ll_mem[VICTIM][0] <= 1'b1;
      end
      ll_mem[ll_addr] <= (ll_mem[ll_addr] & ~ll_bm) | (ll_din & ll_bm);
    end else if (ll_en && ll_men && ll_ren) begin
      ll_dout <= ll_mem[ll_addr];
    end
    ll_q <= ll_dout;
  end

  assign buffer_fail = {14'd0, bb_fail};
  assign ring_table_fail = {1'b0, tt_fail};
  assign lan_table_fail = {2'b00, ll_fail};

  // ------------------------------------------------------------ SRAM enable rule

  // every functional enable is off in the cycle before, of and after each BIST_EN change
  logic [2:0] func_hist;
  logic [2:0] bist_men_hist;
  logic [2:0] bist_en_hist;
  int         bist_en_changes = 0;

  always @(posedge clk) begin
    func_hist <= {func_hist[1:0], sram_func_en & ~scan_mode};
    bist_men_hist <= {bist_men_hist[1:0], bb_a_men | bb_b_men | tt_men};
    bist_en_hist <= {bist_en_hist[1:0], bb_en};
    if (checks_on && core_rst_n && bist_en_hist[2] != bist_en_hist[1]) begin
      bist_en_changes++;
      if (func_hist != 3'b000) begin
        fail_check("functional SRAM enable within one cycle of a BIST_EN change");
      end
      if (bist_men_hist != 3'b000) begin
        fail_check("BIST SRAM enable within one cycle of a BIST_EN change");
      end
    end
    if (checks_on && bb_en != tt_en) begin
      fail_check("collars disagree on BIST_EN");
    end
  end

  // count March operations at the BIST pins
  int ops_a_read = 0;
  int ops_a_write = 0;
  int ops_b_read = 0;
  int ops_b_write = 0;
  int ops_table = 0;

  always @(posedge clk) begin
    if (bb_en && bb_a_men) begin
      if (bb_a_wen) ops_a_write++;
      else if (bb_a_ren) ops_a_read++;
    end
    if (bb_en && bb_b_men) begin
      if (bb_b_wen) ops_b_write++;
      else if (bb_b_ren) ops_b_read++;
    end
    if (tt_en && tt_men) ops_table++;
  end

  task automatic check_march_length();
    // March C- is 5N reads and 5N writes per port, and the single-port ways repeat it
    if (ops_a_read != 1280 || ops_a_write != 1280 || ops_b_read != 1280 || ops_b_write != 1280 || ops_table != 5120) begin
      fail_check($sformatf("March operations A %0d/%0d, B %0d/%0d, table %0d; expected 1280 each and 5120",
        ops_a_read, ops_a_write, ops_b_read, ops_b_write, ops_table));
    end
  endtask

  // ------------------------------------------------------------ datapath model

  // Ports start and finish frames while open; tables clear for 256 cycles.
  bit          traffic = 1'b0;
  logic [1:0]  close_seen;
  int          rx_work [4];
  int          tx_work [4];
  int          buf_work [4];
  int          clear_left [2];
  logic [2:0]  clear_start_pipe;
  int          events [4][EVENTS];
  bit          event_pulses = 1'b0;
  bit          hot_counter = 1'b0;

  always @(posedge clk) begin
    close_seen <= {close_seen[0], close_req};
    clear_start_pipe <= {clear_start_pipe[1:0], clear_start};
    for (int p = 0; p < 4; p++) begin
      if (!core_rst_n || clear) begin
        rx_work[p] = 0;
        tx_work[p] = 0;
        buf_work[p] = 0;
      end else begin
        if (traffic && port_open && !close_seen[1] && rx_work[p] == 0 && $urandom_range(0, 7) == 0) begin
          rx_work[p] = $urandom_range(8, 60);
        end
        if (rx_work[p] > 0) begin
          rx_work[p]--;
          buf_work[p] = $urandom_range(4, 40);
          tx_work[p] = $urandom_range(4, 40);
        end else begin
          if (buf_work[p] > 0) buf_work[p]--;
          if (tx_work[p] > 0) tx_work[p]--;
        end
      end
      rx_idle[p] <= (rx_work[p] == 0);
      tx_idle[p] <= (tx_work[p] == 0);
      buffer_idle[p] <= (buf_work[p] == 0);
    end
    for (int t = 0; t < 2; t++) begin
      if (!core_rst_n) begin
        clear_left[t] = 0;
      end else if (clear_start_pipe[1 + t]) begin
        clear_left[t] = 256;
      end else if (clear_left[t] > 0) begin
        clear_left[t]--;
        if (checks_on && !func_en) begin
          fail_check("table clear runs with func_en low");
        end
      end
      clear_busy[t] <= (clear_left[t] > 0);
      table_idle[t] <= (clear_left[t] == 0) && (rx_work[2 * t] == 0) && (rx_work[2 * t + 1] == 0);
    end
  end

  // port state checks
  always @(posedge clk) begin
    if (checks_on && port_open) begin
      if (clear_busy != 2'b00) fail_check("port open while a table clears");
      if (!func_en) fail_check("port open with func_en low");
      if (bb_en) fail_check("port open during BIST");
      if (!core_rst_n) fail_check("port open in core reset");
    end
  end

  // event sources and the reference counts
  always @(posedge clk) begin
    logic [3:0][EVENTS-1:0] rx_next;
    logic [3:0][EVENTS-1:0] tx_next;
    rx_next = '0;
    tx_next = '0;
    if (event_pulses) begin
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < EVENTS; k++) begin
          if ($urandom_range(0, 3) == 0) begin
            if (k >= EV_TX_FRAME) tx_next[p][k] = 1'b1;
            else rx_next[p][k] = 1'b1;
          end
        end
      end
    end
    if (hot_counter) begin
      rx_next[1][EV_RX_DUP] = 1'b1;
    end
    rx_ev <= rx_next;
    tx_ev <= tx_next;
    if (!core_rst_n) begin
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < EVENTS; k++) events[p][k] = 0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < EVENTS; k++) begin
          if (rx_ev[p][k] || tx_ev[p][k]) events[p][k]++;
        end
      end
    end
  end

  // ------------------------------------------------------------ AXI4-Lite master

  realtime last_aw_time = 0;
  realtime last_core_release = 0;

  always @(posedge axil_clk) begin
    if (axil_awvalid && axil_awready) last_aw_time = $realtime;
  end

  always @(posedge core_rst_n) last_core_release = $realtime;

  task automatic axil_step();
    @(posedge axil_clk);
    #0.5;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    int guard = 0;
    @(negedge clk);
    axil_awaddr = addr;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strb;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    forever begin
      @(posedge axil_clk);
      if (axil_awvalid && axil_awready) aw_done = 1'b1;
      if (axil_wvalid && axil_wready) w_done = 1'b1;
      if (axil_bvalid && axil_bready) begin
        if (axil_bresp != 2'b00) fail_check($sformatf("write 0x%03x answered %0d", addr, axil_bresp));
        break;
      end
      #0.5;
      if (aw_done) axil_awvalid = 1'b0;
      if (w_done) axil_wvalid = 1'b0;
      if (++guard > 2000) begin
        fail_check($sformatf("write 0x%03x never answered", addr));
        break;
      end
    end
    #0.5;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    bit ar_done = 1'b0;
    int guard = 0;
    @(negedge clk);
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    data = 'x;
    forever begin
      @(posedge axil_clk);
      if (axil_arvalid && axil_arready) ar_done = 1'b1;
      if (axil_rvalid && axil_rready) begin
        data = axil_rdata;
        if (axil_rresp != 2'b00) fail_check($sformatf("read 0x%03x answered %0d", addr, axil_rresp));
        break;
      end
      #0.5;
      if (ar_done) axil_arvalid = 1'b0;
      if (++guard > 2000) begin
        fail_check($sformatf("read 0x%03x never answered", addr));
        break;
      end
    end
    #0.5;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    axi_read(addr, got);
    if (got !== want) begin
      fail_check($sformatf("%s: read 0x%03x = 0x%08x, expected 0x%08x", what, addr, got, want));
    end
  endtask

  // register model: reset values and writable bits
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_AGE_TICK = 12'h00C;
  localparam logic [11:0] A_FORGET = 12'h010;
  localparam logic [11:0] A_STALL = 12'h014;
  localparam logic [11:0] A_MBIST_CTRL = 12'h018;
  localparam logic [11:0] A_MBIST_FAIL = 12'h01C;

  logic [31:0] cfg_model [4];
  localparam logic [11:0] CFG_ADDR [4] = '{A_CTRL, A_AGE_TICK, A_FORGET, A_STALL};
  localparam logic [31:0] CFG_RESET [4] = '{32'h1, 32'h773594, 32'h8, 32'h1000};
  localparam logic [31:0] CFG_MASK [4] = '{32'h7, 32'hFFFFFF, 32'hF, 32'hFFFF};

  function automatic logic [31:0] strobe_bits(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  task automatic model_reset_cfg();
    for (int i = 0; i < 4; i++) cfg_model[i] = CFG_RESET[i];
  endtask

  task automatic model_write(input int i, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] m;
    m = strobe_bits(strb) & CFG_MASK[i];
    cfg_model[i] = (cfg_model[i] & ~m) | (data & m);
  endtask

  task automatic check_cfg(input string what);
    for (int i = 0; i < 4; i++) expect_read(CFG_ADDR[i], cfg_model[i], what);
    if ({29'd0, cfg_netid} !== cfg_model[0] || {8'd0, cfg_age_tick} !== cfg_model[1] ||
        {28'd0, cfg_forget} !== cfg_model[2] || {16'd0, cfg_stall} !== cfg_model[3]) begin
      fail_check({what, ": configuration outputs differ from the registers"});
    end
  endtask

  task automatic check_counters(input string what);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < EVENTS; k++) begin
        expect_read(12'h100 + 12'(32 * p + 4 * k), 32'(events[p][k]), $sformatf("%s, counter %0d.%0d", what, p, k));
      end
    end
  endtask

  // ------------------------------------------------------------ TAP driver

  logic [31:0] tdo_bits;

  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset_tms();
    logic unused;
    for (int i = 0; i < 5; i++) tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] ir, output logic [3:0] captured);
    logic unused;
    logic bit_out;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, ir[i], bit_out);
      captured[i] = bit_out;
      if (!tdo_en) fail_check("tdo_en low in Shift-IR");
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    logic bit_out;
    data_out = '0;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (!tdo_en) fail_check("tdo_en low in Shift-DR");
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    if (tdo_en) fail_check("tdo_en high outside a shift state");
  endtask

  // DR scan that pauses after the first part, then resumes
  task automatic tap_dr_paused(input int length, input int first, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    logic bit_out;
    data_out = '0;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == first - 1 || i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == first - 1) begin
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        if (tdo_en) fail_check("tdo_en high in Pause-DR");
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
      end
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // IR scan with a pause after two bits
  task automatic tap_ir_paused(input logic [3:0] ir, output logic [3:0] captured);
    logic unused;
    logic bit_out;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 1 || i == 3, ir[i], bit_out);
      captured[i] = bit_out;
      if (i == 1) begin
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
      end
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // ------------------------------------------------------------ sequences

  task automatic wait_clk(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ports_open(input int limit, input string what);
    int n = 0;
    while (!port_open && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (!port_open) fail_check({what, ": ports never opened"});
  endtask

  // core reset at its minimum length, at a random phase
  task automatic pulse_core_reset();
    #($urandom_range(0, 63) * 0.1);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * 6.4);
    rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    trst_n = 1'b0;
    wait_clk(20);
    checks_on = 1'b1;
    #0.3;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    trst_n = 1'b1;
    model_reset_cfg();
    tap_reset_tms();
    wait_ports_open(400, "power-up");
    axil_step();
    // a four-state simulator leaves X here where a reset is missing
    if ($isunknown({core_rst_n, rst_req, port_open, close_req, clear, clear_start, func_en, mbist_start,
                    mbist_active, table_clearing, mbist_busy, mbist_done, mbist_fail, step,
                    axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, axil_bresp, axil_rresp,
                    cfg_netid, cfg_age_tick, cfg_forget, cfg_stall, mbist_request_reg, mbist_request_tap,
                    tdo_en, bb_fail, tt_fail, bb_en, tt_en})) begin
      fail_check("control output unknown after reset");
    end
  endtask

  // order of events in one MBIST pass, in clk cycles
  int t_close;
  int t_port_off;
  int t_func_off;
  int t_bist_on;
  int t_bist_off;
  int t_clear_on;
  int t_clear_off;
  int t_func_on;
  int t_clear_start;
  int t_port_on;
  int idle_since;
  bit idle_run;
  logic port_open_q;
  logic func_en_q;
  logic bb_en_q;
  logic clear_q;
  logic close_req_q;

  always @(posedge clk) begin
    port_open_q <= port_open;
    func_en_q <= func_en;
    bb_en_q <= bb_en;
    clear_q <= clear;
    close_req_q <= close_req;
    if (&{rx_idle, tx_idle, buffer_idle, table_idle}) begin
      if (!idle_run) idle_since <= cycle;
      idle_run <= 1'b1;
    end else begin
      idle_run <= 1'b0;
    end
    if (close_req && !close_req_q) t_close <= cycle;
    if (!port_open && port_open_q) t_port_off <= cycle;
    if (port_open && !port_open_q) t_port_on <= cycle;
    if (!func_en && func_en_q) t_func_off <= cycle;
    if (func_en && !func_en_q) t_func_on <= cycle;
    if (bb_en && !bb_en_q) t_bist_on <= cycle;
    if (!bb_en && bb_en_q) t_bist_off <= cycle;
    if (clear && !clear_q) t_clear_on <= cycle;
    if (!clear && clear_q) t_clear_off <= cycle;
    if (clear_start) t_clear_start <= cycle;
    if (checks_on && core_rst_n && !port_open && port_open_q && !(idle_run && cycle - idle_since >= 3)) begin
      fail_check("ports closed before every unit was idle");
    end
  end

  task automatic check_mbist_order();
    if (!(t_close < t_port_off)) fail_check("close_req did not lead the port closing");
    if (t_func_off != t_port_off) fail_check("func_en and port_open did not fall together");
    if (!(t_bist_on >= t_func_off + 2)) fail_check("BIST_EN rose within a cycle of func_en falling");
    if (!(t_clear_on > t_bist_off)) fail_check("datapath clear before BIST_EN fell");
    if (!(t_clear_off - t_clear_on >= 2)) fail_check("datapath clear shorter than two cycles");
    if (!(t_func_on >= t_bist_off + 2)) fail_check("func_en rose within a cycle of BIST_EN falling");
    if (!(t_clear_start > t_clear_off && t_clear_start > t_func_on)) fail_check("table clear started too early");
    if (!(t_port_on > t_clear_start + 256)) fail_check("ports opened before the table clear ended");
    progress($sformatf("  close %0d, ports off %0d, BIST_EN %0d..%0d, clear %0d..%0d, func_en on %0d, table clear %0d, ports on %0d",
      t_close, t_port_off, t_bist_on, t_bist_off, t_clear_on, t_clear_off, t_func_on, t_clear_start, t_port_on));
  endtask

  task automatic run_mbist_from_register(input logic [FAIL_BITS-1:0] expected_fail);
    logic [31:0] status;
    int polls = 0;
    logic [31:0] ctrl_value;
    axi_write(A_MBIST_CTRL, 32'h1);
    axi_read(A_MBIST_CTRL, ctrl_value);
    if (ctrl_value !== 32'h0) fail_check("MBIST_CTRL.START did not read back 0");
    do begin
      repeat (50) axil_step();
      axi_read(A_STATUS, status);
      polls++;
    end while ((status[2] || !status[3]) && polls < 400);
    if (status[2] || !status[3]) fail_check("MBIST did not finish");
    if (status[0] !== 1'b1) fail_check("ports not open after MBIST");
    if (status[4] !== |expected_fail) fail_check("STATUS.MBIST_FAIL wrong");
    expect_read(A_MBIST_FAIL, 32'(expected_fail), "MBIST_FAIL");
  endtask

  task automatic tap_mbist_status(output logic [31:0] status);
    logic [3:0] captured;
    tap_ir(4'h9, captured);
    tap_dr(FAIL_BITS + 3, '0, status);
  endtask

  // ------------------------------------------------------------ tests

  task automatic test_regs();
    logic [31:0] value;
    progress("register map: reset values");
    expect_read(A_ID, 32'h52425801, "ID");
    check_cfg("reset values");
    expect_read(A_STATUS, 32'h1, "STATUS after reset");
    expect_read(A_MBIST_CTRL, 32'h0, "MBIST_CTRL");
    expect_read(A_MBIST_FAIL, 32'h0, "MBIST_FAIL");

    progress("register map: full and partial writes");
    for (int n = 0; n < 24; n++) begin
      int i = $urandom_range(0, 3);
      logic [31:0] data = $urandom;
      logic [3:0] strb = (n < 8) ? 4'hF : 4'($urandom);
      axi_write(CFG_ADDR[i], data, strb);
      model_write(i, data, strb);
    end
    check_cfg("after writes");

    progress("register map: read-only and unmapped addresses");
    axi_write(A_ID, 32'hFFFF_FFFF);
    axi_write(A_STATUS, 32'hFFFF_FFFF);
    axi_write(A_MBIST_FAIL, 32'hFFFF_FFFF);
    axi_write(12'h020, 32'hFFFF_FFFF);
    axi_write(12'h104, 32'hFFFF_FFFF);
    axi_write(12'hFFC, 32'hFFFF_FFFF);
    expect_read(A_ID, 32'h52425801, "ID after write");
    expect_read(A_MBIST_FAIL, 32'h0, "MBIST_FAIL after write");
    expect_read(12'h104, 32'h0, "counter after write");
    expect_read(12'h020, 32'h0, "unmapped");
    expect_read(12'h0FC, 32'h0, "unmapped");
    expect_read(12'h180, 32'h0, "unmapped");
    expect_read(12'h800, 32'h0, "unmapped");
    expect_read(12'hFFC, 32'h0, "unmapped");
    expect_read(12'h006, cfg_model[0], "unaligned address");
    check_cfg("after ignored writes");

    progress("register map: write and read of one register together");
    // after a read, the write goes first and the read sees the new value
    axi_read(A_ID, value);
    begin
      logic [31:0] got;
      fork
        axi_write(A_STALL, 32'h0000_1234);
        axi_read(A_STALL, got);
      join
      model_write(3, 32'h1234, 4'hF);
      if (got !== 32'h1234) fail_check($sformatf("read with write after a read: 0x%08x, expected the new value", got));
      // after a write, the read goes first and sees the old value
      axi_write(A_FORGET, 32'h3);
      model_write(2, 32'h3, 4'hF);
      fork
        axi_write(A_STALL, 32'h0000_4321);
        axi_read(A_STALL, got);
      join
      if (got !== 32'h1234) fail_check($sformatf("read with write after a write: 0x%08x, expected the old value", got));
      model_write(3, 32'h4321, 4'hF);
    end
    check_cfg("after simultaneous accesses");
  endtask

  task automatic test_counters();
    logic [31:0] value;
    int count_low;
    int count_high;
    progress("counters: random events on every port");
    event_pulses = 1'b1;
    wait_clk(3000);
    event_pulses = 1'b0;
    wait_clk(4);
    check_counters("after events");

    progress("counters: read while counting");
    hot_counter = 1'b1;
    wait_clk(10);
    for (int n = 0; n < 6; n++) begin
      count_low = events[1][EV_RX_DUP];
      axi_read(12'h100 + 12'(32 * 1 + 4 * EV_RX_DUP), value);
      count_high = events[1][EV_RX_DUP];
      if (int'(value) < count_low - 2 || int'(value) > count_high) begin
        fail_check($sformatf("counter read while counting gave %0d outside %0d..%0d", value, count_low - 2, count_high));
      end
      repeat (n) axil_step();
    end
    hot_counter = 1'b0;
    wait_clk(4);
    check_counters("after counting stopped");
  endtask

  // AXI reset in every cycle of a write, then a read, at the minimum length
  task automatic test_axi_reset();
    logic [31:0] got;
    int took_new = 0;
    int kept_old = 0;
    event_pulses = 1'b1;
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit aw_done = 1'b0;
      bit w_done = 1'b0;
      new_value = 32'h0000_A000 | 32'(offset);
      old_value = cfg_model[3];
      axil_awaddr = A_STALL;
      axil_awvalid = 1'b1;
      axil_wdata = new_value;
      axil_wstrb = 4'hF;
      axil_wvalid = (offset % 3 != 2);
      axil_bready = 1'b1;
      for (int c = 0; c < offset; c++) begin
        @(posedge axil_clk);
        if (axil_awvalid && axil_awready) aw_done = 1'b1;
        if (axil_wvalid && axil_wready) w_done = 1'b1;
        #0.5;
        if (aw_done) axil_awvalid = 1'b0;
        if (w_done) axil_wvalid = 1'b0;
        if (!w_done) axil_wvalid = 1'b1;
      end
      // reset the port and the master, then access in the first cycle after
      axil_rst_n = 1'b0;
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_bready = 1'b0;
      repeat (AXIL_RESET_CYCLES) axil_step();
      axil_rst_n = 1'b1;
      axi_read(A_ID, got);
      if (got !== 32'h52425801) fail_check($sformatf("first read after AXI reset (offset %0d) gave 0x%08x", offset, got));
      axi_read(A_STALL, got);
      if (got === new_value) begin
        took_new++;
        cfg_model[3] = new_value;
      end else if (got === old_value) begin
        kept_old++;
      end else begin
        fail_check($sformatf("AXI reset at offset %0d left STALL = 0x%08x", offset, got));
        cfg_model[3] = got;
      end
      for (int i = 0; i < 3; i++) expect_read(CFG_ADDR[i], cfg_model[i], $sformatf("AXI reset offset %0d", offset));
    end
    progress($sformatf("AXI reset inside a write: %0d completed, %0d dropped", took_new, kept_old));
    if (took_new == 0 || kept_old == 0) fail_check("the reset sweep did not reach both outcomes");

    progress("AXI reset inside a read");
    for (int offset = 0; offset < 8; offset++) begin
      axil_araddr = A_AGE_TICK;
      axil_arvalid = 1'b1;
      axil_rready = 1'b0;
      repeat (offset) axil_step();
      axil_rst_n = 1'b0;
      axil_arvalid = 1'b0;
      repeat (AXIL_RESET_CYCLES) axil_step();
      axil_rst_n = 1'b1;
      axi_write(A_FORGET, 32'(offset + 1));
      model_write(2, 32'(offset + 1), 4'hF);
      check_cfg($sformatf("AXI reset in read offset %0d", offset));
    end
    event_pulses = 1'b0;
    wait_clk(4);
    check_counters("counters kept across AXI resets");
  endtask

  // core reset alone, in mid-traffic and inside AXI transfers
  task automatic test_core_reset();
    logic [31:0] got;
    int req_cycle;
    int reset_cycle;
    progress("core reset: configuration and counters return to reset values");
    traffic = 1'b1;
    event_pulses = 1'b1;
    axi_write(A_CTRL, 32'h5);
    model_write(0, 32'h5, 4'hF);
    axi_write(A_STALL, 32'h77);
    model_write(3, 32'h77, 4'hF);
    wait_clk(100);

    // rst_req leads the core reset by the closing window
    // Every ready is low from the 4th axil_clk cycle after rst_n falls until the core reset ends.
    fork
      pulse_core_reset();
      begin
        @(posedge rst_req);
        req_cycle = cycle;
        @(negedge core_rst_n);
        reset_cycle = cycle;
      end
      begin
        @(negedge rst_n);
        repeat (4) @(posedge axil_clk);
        #0.5;
        while (!rst_n || !core_rst_n || rst_req) begin
          if (axil_awready || axil_wready || axil_arready) begin
            fail_check($sformatf("ready high in the core reset (awready %b wready %b arready %b)",
                                 axil_awready, axil_wready, axil_arready));
          end
          @(posedge axil_clk);
          #0.5;
        end
      end
    join
    if (reset_cycle - req_cycle < 7) fail_check($sformatf("core reset only %0d cycles after rst_req", reset_cycle - req_cycle));
    progress($sformatf("  rst_req to core reset: %0d cycles", reset_cycle - req_cycle));

    // no address is taken while the core is in reset
    fork
      begin
        axil_awaddr = A_CTRL;
        axil_awvalid = 1'b1;
        axil_wdata = 32'h7;
        axil_wstrb = 4'hF;
        axil_wvalid = 1'b1;
        while (!core_rst_n || rst_req) begin
          @(posedge axil_clk);
          if (axil_awready) fail_check("awready high while the core is in reset");
          if (axil_wready) fail_check("wready high while the core is in reset");
          if (axil_arready) fail_check("arready high while the core is in reset");
          #0.5;
        end
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
      end
    join
    model_reset_cfg();
    // first cycle after the core reset ends
    axi_read(A_CTRL, got);
    if (got !== 32'h1) fail_check($sformatf("CTRL after core reset = 0x%08x", got));
    event_pulses = 1'b0;
    wait_ports_open(400, "core reset");
    wait_clk(4);
    check_cfg("after core reset");
    check_counters("after core reset");

    progress("core reset inside AXI transfers");
    begin
      int performed = 0;
      int discarded = 0;
      // the reset starts up to 16 cycles after the write, or the write up to 24 cycles after the reset
      for (int offset = -24; offset < 16; offset++) begin
        logic [31:0] ctrl_got;
        int write_delay = offset < 0 ? -offset : 0;
        int reset_delay = offset > 0 ? offset : 0;
        fork
          begin
            repeat (write_delay) @(posedge clk);
            axi_write(A_STALL, 32'h0000_0100 + 32'(offset & 'hFF));
          end
          begin
            repeat (write_delay + reset_delay / 2) @(posedge clk);
            axi_read(A_CTRL, ctrl_got);
          end
          begin
            repeat (reset_delay) @(posedge clk);
            pulse_core_reset();
          end
        join
        wait_clk(2 * CORE_RESET_CYCLES + 4);
        wait_ports_open(400, "core reset in a write");
        model_reset_cfg();
        // a write whose address was taken before the core reset ended leaves no trace
        if (last_aw_time > last_core_release) begin
          cfg_model[3] = 32'h0000_0100 + 32'(offset & 'hFF);
          performed++;
        end else begin
          discarded++;
        end
        if (ctrl_got !== 32'h0 && ctrl_got !== 32'h1) begin
          fail_check($sformatf("read across a core reset returned 0x%08x", ctrl_got));
        end
        check_cfg($sformatf("core reset offset %0d", offset));
      end
      progress($sformatf("  writes across a core reset: %0d discarded, %0d taken after it", discarded, performed));
      if (performed == 0 || discarded == 0) fail_check("the core reset sweep did not reach both outcomes");
    end

    progress("write address before a core reset, data after it");
    begin
      bit aw_done = 1'b0;
      bit b_seen = 1'b0;
      @(negedge clk);
      axil_awaddr = A_FORGET;
      axil_awvalid = 1'b1;
      while (!aw_done) begin
        @(posedge axil_clk);
        if (axil_awready) aw_done = 1'b1;
      end
      #0.5;
      axil_awvalid = 1'b0;
      pulse_core_reset();
      wait_clk(2 * CORE_RESET_CYCLES + 4);
      @(negedge clk);
      axil_wdata = 32'h5;
      axil_wstrb = 4'hF;
      axil_wvalid = 1'b1;
      axil_bready = 1'b1;
      repeat (20) begin
        bit w_taken;
        @(posedge axil_clk);
        w_taken = axil_wvalid && axil_wready;
        if (axil_bvalid) b_seen = 1'b1;
        #0.5;
        if (w_taken) axil_wvalid = 1'b0;
      end
      axil_wvalid = 1'b0;
      axil_bready = 1'b0;
      if (!b_seen) fail_check("no response for a write cut by a core reset");
      wait_ports_open(400, "write cut by a core reset");
      model_reset_cfg();
      check_cfg("write cut by a core reset");
    end

    progress("scan mode takes the core reset from its port");
    checks_on = 1'b0;
    scan_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    #1;
    if (core_rst_n !== 1'b0) fail_check("core reset not bypassed in scan mode");
    rst_n = 1'b1;
    #1;
    if (core_rst_n !== 1'b1) fail_check("core reset release not bypassed in scan mode");
    scan_mode = 1'b0;
    rst_n = 1'b0;
    wait_clk(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    wait_clk(2);
    checks_on = 1'b1;
    model_reset_cfg();
    wait_ports_open(400, "after scan");

    progress("all three resets together, mid-traffic and inside a write");
    event_pulses = 1'b1;
    axil_step();
    axil_awaddr = A_AGE_TICK;
    axil_awvalid = 1'b1;
    axil_wdata = 32'h1234;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    wait_clk(3);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    trst_n = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    wait_clk(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    trst_n = 1'b1;
    event_pulses = 1'b0;
    model_reset_cfg();
    wait_ports_open(400, "all resets");
    begin
      logic [31:0] id;
      tap_reset_tms();
      tap_dr(32, '0, id);
      if (id !== 32'h10A5D0C3) fail_check($sformatf("IDCODE after all resets = 0x%08x", id));
    end
    wait_clk(4);
    check_cfg("after all resets");
    check_counters("after all resets");
    traffic = 1'b0;
  endtask

  task automatic test_tap();
    logic [3:0]  captured;
    logic [31:0] value;
    logic [31:0] status;
    progress("TAP: IDCODE after reset");
    tap_reset_tms();
    tap_dr(32, 32'hFFFF_FFFF, value);
    if (value !== 32'h10A5D0C3) fail_check($sformatf("IDCODE after TRST = 0x%08x", value));

    progress("TAP: IR capture and BYPASS");
    tap_ir(4'hF, captured);
    if (captured !== 4'b0001) fail_check($sformatf("IR captured %b", captured));
    tap_dr(16, 32'h0000_B5A3, value);
    if (value[15:0] !== 16'h6B46) fail_check($sformatf("BYPASS shifted 0x%04x, expected 0x6B46", value[15:0]));
    tap_ir(4'h3, captured);
    tap_dr(8, 32'h0000_00C5, value);
    if (value[7:0] !== 8'h8A) fail_check($sformatf("unknown IR shifted 0x%02x, expected 0x8A", value[7:0]));
    tap_ir(4'h1, captured);
    tap_dr(32, '0, value);
    if (value !== 32'h10A5D0C3) fail_check($sformatf("IDCODE by IR = 0x%08x", value));

    progress("TAP: scans through Pause-IR and Pause-DR");
    tap_ir_paused(4'hF, captured);
    if (captured !== 4'b0001) fail_check($sformatf("IR captured %b across a pause", captured));
    tap_ir_paused(4'h1, captured);
    tap_dr_paused(32, 13, 32'h0, value);
    if (value !== 32'h10A5D0C3) fail_check($sformatf("IDCODE across a pause = 0x%08x", value));
    tap_ir(4'hF, captured);
    tap_dr_paused(12, 5, 32'h0000_0A5C, value);
    if (value[11:0] !== 12'h4B8) fail_check($sformatf("BYPASS across a pause shifted 0x%03x", value[11:0]));

    progress("TAP: Test-Logic-Reset by TMS restores IDCODE");
    tap_ir(4'hF, captured);
    tap_reset_tms();
    tap_dr(32, '0, value);
    if (value !== 32'h10A5D0C3) fail_check($sformatf("IDCODE after TMS reset = 0x%08x", value));

    progress("TAP: MBIST start with a fault in table way 0");
    table_q_stuck1 = 64'h0000_0000_0010_0000;
    tap_mbist_status(status);
    if (status[FAIL_BITS+2] !== 1'b0) fail_check("MBIST busy before start");
    tap_ir(4'h8, captured);
    tap_dr(1, 32'h1, value);
    wait_clk(40);
    tap_mbist_status(status);
    if (status[FAIL_BITS+2] !== 1'b1) fail_check("MBIST not busy after the TAP start");
    if (port_open) fail_check("ports open during MBIST");

    progress("TAP: TRST during MBIST leaves it running");
    @(negedge tck);
    #7.0;
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    tap_reset_tms();
    tap_dr(32, '0, value);
    if (value !== 32'h10A5D0C3) fail_check($sformatf("IDCODE after TRST = 0x%08x", value));
    if (!mbist_active) fail_check("TRST stopped MBIST");
    do begin
      wait_clk(200);
      tap_mbist_status(status);
    end while (status[FAIL_BITS+2] && cycle < 200000);
    progress($sformatf("  MBIST_STATUS 0x%07x", status));
    if (status[FAIL_BITS+1:0] !== {1'b1, 1'b1, FAIL_BITS'(1 << 16)}) begin
      fail_check($sformatf("TAP status 0x%07x, expected done, fail and bit 16", status));
    end
    table_q_stuck1 = '0;
    expect_read(A_MBIST_FAIL, 32'(1 << 16), "MBIST_FAIL after TAP run");
    wait_ports_open(400, "TAP MBIST");
    if (bist_en_changes < 2) fail_check("BIST_EN never changed");

    progress("TAP: TRST in mid-shift returns to Test-Logic-Reset");
    tap_ir(4'hF, captured);
    begin
      logic unused;
      tap_clock(1'b1, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      tap_clock(1'b0, 1'b1, unused);
    end
    @(negedge tck);
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    tap_reset_tms();
    tap_dr(32, '0, value);
    if (value !== 32'h10A5D0C3) fail_check($sformatf("IDCODE after TRST in shift = 0x%08x", value));
    tap_mbist_status(status);
    if (status[FAIL_BITS+1:0] !== {1'b1, 1'b1, FAIL_BITS'(1 << 16)}) fail_check("TRST changed the MBIST result");
  endtask

  task automatic test_mbist(input bit with_fault);
    logic [FAIL_BITS-1:0] expected;
    logic [31:0] status;
    expected = '0;
    traffic = 1'b1;
    event_pulses = 1'b1;
    axi_write(A_CTRL, 32'h3);
    model_write(0, 32'h3, 4'hF);
    axi_write(A_AGE_TICK, 32'hABCDE);
    model_write(1, 32'hABCDE, 4'hF);
    wait_clk(200);
    if (with_fault || hidden_fault) begin
      port_b_din_stuck0 = 32'h0000_0008;
    end
    if (with_fault) begin
      coupling_fault = 1'b1;
      expected[1] = 1'b1;
      expected[16 + WAYS] = 1'b1;
    end
    progress(with_fault ? "MBIST from the register, port B fault in buffer SRAM 1, coupling fault in LAN way 0" : "MBIST from the register in mid-traffic");
    event_pulses = 1'b0;
    run_mbist_from_register(expected);
    check_mbist_order();
    check_march_length();
    port_b_din_stuck0 = '0;
    coupling_fault = 1'b0;
    tap_mbist_status(status);
    if (status[FAIL_BITS+2:0] !== {1'b0, 1'b1, |expected, expected}) fail_check($sformatf("TAP status 0x%07x", status));
    progress("MBIST kept configuration and counters");
    wait_clk(4);
    check_cfg("after MBIST");
    check_counters("after MBIST");
    if (bist_en_changes != 2) fail_check($sformatf("%0d BIST_EN changes, expected 2", bist_en_changes));

    progress("MBIST request during the table clear waits for the ports");
    event_pulses = 1'b1;
    fork
      pulse_core_reset();
    join
    model_reset_cfg();
    wait_clk(40);
    if (!table_clearing) fail_check("no table clear after core reset");
    axi_write(A_MBIST_CTRL, 32'h1);
    begin
      logic [31:0] status;
      axi_read(A_STATUS, status);
      if (status[3:0] !== 4'b0110) fail_check($sformatf("STATUS 0x%02x for a start held behind the table clear", status));
    end
    run_mbist_from_register('0);
    event_pulses = 1'b0;
    traffic = 1'b0;
    wait_clk(4);
    check_counters("after second MBIST");
  endtask

  // ------------------------------------------------------------ main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "regs";
    hidden_fault = $test$plusargs("hidden_fault");
    progress($sformatf("test %s", test_name));
    power_up();
    progress("out of reset, ports open");
    case (test_name)
      "regs": test_regs();
      "counters": test_counters();
      "axi_reset": test_axi_reset();
      "core_reset": test_core_reset();
      "tap": test_tap();
      "mbist": test_mbist(1'b0);
      "mbist_fault": test_mbist(1'b1);
      default: fail_check({"unknown test ", test_name});
    endcase
    wait_clk(10);
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s, %0d errors", test_name, errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("ERROR: watchdog expired");
    $display("FAIL %s, watchdog", test_name);
    $finish;
  end

endmodule
