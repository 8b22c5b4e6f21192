// Four-state reset check

`timescale 1ns/1ps

module reset_check_tb;

  localparam real CLK_HALF = 3.2;
  localparam real TCK_HALF = 25.0;
  // Cycles watched after each reset: the core reset sequence and the 256-cycle table clear, with margin
  localparam int WATCH_CYCLES = 600;
  localparam int SETTLE_CYCLES = 32;
  localparam int CONTROLS = 26;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        tap_tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        tap_trst_n = 1'b0;

  // Idle MACs that take every beat, an idle AXI master, the TAP held in Test-Logic-Reset, scan off
  logic [63:0] ring_a_rx_tdata = '0, ring_b_rx_tdata = '0, lan_a_rx_tdata = '0, lan_b_rx_tdata = '0;
  logic [7:0]  ring_a_rx_tkeep = '0, ring_b_rx_tkeep = '0, lan_a_rx_tkeep = '0, lan_b_rx_tkeep = '0;
  logic        ring_a_rx_tlast = 1'b0, ring_b_rx_tlast = 1'b0, lan_a_rx_tlast = 1'b0, lan_b_rx_tlast = 1'b0;
  logic        ring_a_rx_tuser = 1'b0, ring_b_rx_tuser = 1'b0, lan_a_rx_tuser = 1'b0, lan_b_rx_tuser = 1'b0;
  logic        ring_a_rx_tvalid = 1'b0, ring_b_rx_tvalid = 1'b0, lan_a_rx_tvalid = 1'b0, lan_b_rx_tvalid = 1'b0;
  logic        ring_a_tx_tready = 1'b1, ring_b_tx_tready = 1'b1, lan_a_tx_tready = 1'b1, lan_b_tx_tready = 1'b1;
  logic [11:0] axil_awaddr = '0, axil_araddr = '0;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_awvalid = 1'b0, axil_wvalid = 1'b0, axil_arvalid = 1'b0;
  logic        axil_bready = 1'b1, axil_rready = 1'b1;
  logic        tap_tms = 1'b1, tap_tdi = 1'b0;
  logic        scan_en = 1'b0, scan_mode = 1'b0;
  logic [15:0] scan_in = '0;

  wire         ring_a_rx_tready, ring_b_rx_tready, lan_a_rx_tready, lan_b_rx_tready;
  wire  [63:0] ring_a_tx_tdata, ring_b_tx_tdata, lan_a_tx_tdata, lan_b_tx_tdata;
  wire  [7:0]  ring_a_tx_tkeep, ring_b_tx_tkeep, lan_a_tx_tkeep, lan_b_tx_tkeep;
  wire         ring_a_tx_tlast, ring_b_tx_tlast, lan_a_tx_tlast, lan_b_tx_tlast;
  wire         ring_a_tx_tuser, ring_b_tx_tuser, lan_a_tx_tuser, lan_b_tx_tuser;
  wire         ring_a_tx_tvalid, ring_b_tx_tvalid, lan_a_tx_tvalid, lan_b_tx_tvalid;
  wire         axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid;
  wire  [1:0]  axil_bresp, axil_rresp;
  wire  [31:0] axil_rdata;
  wire         tap_tdo, tap_tdo_en;
  wire  [15:0] scan_out;

  thomsonite_rbx dut (.*);

  // Outputs that must never be unknown once each reset has acted
  wire [CONTROLS-1:0] controls = {
    ring_a_rx_tready, ring_a_tx_tvalid, ring_a_tx_tlast, ring_a_tx_tuser,
    ring_b_rx_tready, ring_b_tx_tvalid, ring_b_tx_tlast, ring_b_tx_tuser,
    lan_a_rx_tready, lan_a_tx_tvalid, lan_a_tx_tlast, lan_a_tx_tuser,
    lan_b_rx_tready, lan_b_tx_tvalid, lan_b_tx_tlast, lan_b_tx_tuser,
    axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp,
    tap_tdo_en
  };
  string control_names [CONTROLS] = '{
    "ring_a_rx_tready", "ring_a_tx_tvalid", "ring_a_tx_tlast", "ring_a_tx_tuser",
    "ring_b_rx_tready", "ring_b_tx_tvalid", "ring_b_tx_tlast", "ring_b_tx_tuser",
    "lan_a_rx_tready", "lan_a_tx_tvalid", "lan_a_tx_tlast", "lan_a_tx_tuser",
    "lan_b_rx_tready", "lan_b_tx_tvalid", "lan_b_tx_tlast", "lan_b_tx_tuser",
    "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp[1]", "axil_bresp[0]",
    "axil_arready", "axil_rvalid", "axil_rresp[1]", "axil_rresp[0]",
    "tap_tdo_en"
  };

  // Core reset tree: the synchronizer's output and each region's stage, read at the scan
  // bypass cell that drives each net, whose name the netlist keeps
  localparam int STAGES = 5;
  string stage_names [STAGES] = '{"synchronizer", "west", "table", "east", "control"};
  wire [STAGES-1:0] stages;
`ifdef RESET_NETLIST
  assign stages = {dut.\u_ctrl.u_reset_control.u_scan_bypass .X, dut.\u_reset_east.u_scan_bypass .X,
                   dut.\u_reset_table.u_scan_bypass .X, dut.\u_reset_west.u_scan_bypass .X,
                   dut.\u_ctrl.u_core_sync.u_scan_bypass .X};
`else
  assign stages = {dut.u_ctrl.u_reset_control.u_scan_bypass.X, dut.u_reset_east.u_scan_bypass.X,
                   dut.u_reset_table.u_scan_bypass.X, dut.u_reset_west.u_scan_bypass.X,
                   dut.u_ctrl.u_core_sync.u_scan_bypass.X};
`endif

  // Release of each stage in clk cycles after rst_n rises: the synchronizer's 2 + 8, then
  // the regions in order along the strip, 2 cycles apart, and the control column last
  int release_cycles [STAGES] = '{10, 12, 14, 16, 18};

  // Run clk and axil_clk from one process, so that axil_clk rises with every other clk edge
  initial begin
    forever begin
      clk = 1'b1;
      axil_clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
      #(CLK_HALF);
      clk = 1'b1;
      axil_clk = 1'b0;
      #(CLK_HALF);
      clk = 1'b0;
      #(CLK_HALF);
    end
  end

  initial begin
    forever begin
      #(TCK_HALF);
      tap_tck = ~tap_tck;
    end
  end

  // Watch the outputs at every falling clk edge once watching starts
  bit watching = 1'b0;
  string phase = "";
  int misses = 0;
  bit [CONTROLS-1:0] reported = '0;

  always @(negedge clk) begin
    if (watching) begin
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(controls[CONTROLS - 1 - bit_index])) begin
          misses++;
          if (!reported[bit_index]) begin
            reported[bit_index] = 1'b1;
            $display("reset: %s is unknown at %t, %s", control_names[bit_index], $realtime, phase);
          end
        end
      end
    end
  end

  // Count clk cycles from the last rise of rst_n, and note when each stage releases
  int cycle = 0;
  int rst_rise_cycle = -1;
  int released_at [STAGES];
  bit [STAGES-1:0] stages_q = '0;
  bit order_on = 1'b0;
  int order_errors = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge rst_n) rst_rise_cycle = cycle;

  // No stage is out of reset before the one that feeds it, none moves in another domain's
  // reset, and each releases once. The tree is unknown at power-up until the synchronizer
  // has shifted the reset in, so unknown values count only once the outputs are watched.
  bit hold_released = 1'b0;
  int ports_open_at = -1;
  int address_open_at = -1;

  always @(negedge clk) begin
    if (order_on) begin
      if ($isunknown(stages)) begin
        if (watching) begin
          order_errors++;
          $display("reset: reset tree unknown at %t (%b), %s", $realtime, stages, phase);
        end
      end else begin
        if (hold_released && stages != {STAGES{1'b1}}) begin
          order_errors++;
          $display("reset: reset tree at %b at %t, %s", stages, $realtime, phase);
        end
        if ((stages[1] && !stages[0]) || (stages[2] && !stages[1]) || (stages[3] && !stages[2])
            || (stages[4] && !stages[3])) begin
          order_errors++;
          $display("reset: a stage is out of reset before the one that feeds it at %t (%b), %s",
                   $realtime, stages, phase);
        end
        for (int index = 0; index < STAGES; index++) begin
          if (stages[index] && !stages_q[index]) begin
            if (released_at[index] >= 0) begin
              order_errors++;
              $display("reset: %s released again at %t, %s", stage_names[index], $realtime, phase);
            end
            released_at[index] = cycle - rst_rise_cycle;
          end
        end
        stages_q = stages;
      end
      if (released_at[0] >= 0 && ports_open_at < 0 && ring_a_rx_tready === 1'b1 && ring_b_rx_tready === 1'b1
          && lan_a_rx_tready === 1'b1 && lan_b_rx_tready === 1'b1) begin
        ports_open_at = cycle - rst_rise_cycle;
      end
      if (released_at[0] >= 0 && address_open_at < 0 && axil_awready === 1'b1 && axil_arready === 1'b1) begin
        address_open_at = cycle - rst_rise_cycle;
      end
    end
  end

  // Compare the release cycles of one reset with the specified order
  task automatic check_release(string what);
    for (int index = 0; index < STAGES; index++) begin
      if (released_at[index] != release_cycles[index]) begin
        order_errors++;
        $display("reset: %s released %0d cycles after rst_n rose, expected %0d, %s", stage_names[index],
                 released_at[index], release_cycles[index], what);
      end else begin
        $display("reset: %s released %0d cycles after rst_n rose, %s", stage_names[index], released_at[index], what);
      end
    end
    $display("reset: every rx_tready high %0d cycles and the AXI address channels %0d cycles after rst_n rose, %s",
             ports_open_at, address_open_at, what);
  endtask

  // Clear the release record before a reset
  task automatic start_release();
    for (int index = 0; index < STAGES; index++) released_at[index] = -1;
    ports_open_at = -1;
    address_open_at = -1;
  endtask

  // In scan mode every stage follows rst_n at once, without a clock edge
  task automatic check_scan_bypass();
    $display("reset: scan mode, rst_n straight through the reset tree");
    order_on = 1'b0;
    watching = 1'b0;
    @(negedge clk);
    scan_mode = 1'b1;
    #0.5;
    for (int level = 0; level < 3; level++) begin
      rst_n = level == 1;
      #0.5;
      if (stages !== {STAGES{rst_n}}) begin
        order_errors++;
        $display("reset: in scan mode rst_n = %b gives the reset tree %b", rst_n, stages);
      end
      @(negedge clk);
    end
    scan_mode = 1'b0;
  endtask

  // Hold one reset for its minimum length (8 clk, 4 axil_clk or 2 tap_tck cycles) on its own clock
  task automatic pulse_reset(string name);
    case (name)
      "rst_n": begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
      "axil_rst_n": begin
        @(posedge axil_clk);
        axil_rst_n <= 1'b0;
        repeat (4) @(posedge axil_clk);
        axil_rst_n <= 1'b1;
      end
      default: begin
        @(negedge tap_tck);
        tap_trst_n = 1'b0;
        repeat (2) @(negedge tap_tck);
        tap_trst_n = 1'b1;
      end
    endcase
  endtask

  initial begin
    automatic string skip = "";
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("skip=%s", skip));
    if (skip != "") begin
      $display("reset: leaving %s out of the first reset, to show that the check fails", skip);
    end
    if ($test$plusargs("wrong_order")) begin
      release_cycles = '{10, 12, 16, 14, 18};
      $display("reset: expecting the east buffers before the table column, to show that the check fails");
    end
    start_release();
    order_on = 1'b1;

    // Start from unknown state with every reset asserted, and release each after its minimum length
    $display("reset: all resets together from power-up");
    if (skip == "rst_n") rst_n = 1'b1;
    if (skip == "axil_rst_n") axil_rst_n = 1'b1;
    if (skip == "tap_trst_n") tap_trst_n = 1'b1;
    fork
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge axil_clk);
        axil_rst_n <= 1'b1;
      end
      begin
        repeat (2) @(negedge tap_tck);
        tap_trst_n = 1'b1;
      end
    join
    repeat (SETTLE_CYCLES) @(negedge clk);
    phase = "after all resets together";
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(negedge clk);
    if (skip != "rst_n") check_release("after all resets together");

    // Each reset alone, the others running, watched throughout
    for (int index = 0; index < 3; index++) begin
      automatic string name = index == 0 ? "rst_n" : index == 1 ? "axil_rst_n" : "tap_trst_n";
      $display("reset: %s alone", name);
      phase = {"during and after ", name, " alone"};
      start_release();
      hold_released = name != "rst_n";
      pulse_reset(name);
      repeat (WATCH_CYCLES) @(negedge clk);
      hold_released = 1'b0;
      if (name == "rst_n") check_release("after rst_n alone");
    end

    // Scan bypass, then a functional core reset to leave scan mode, held until the
    // synchronizer holds no value from scan mode
    check_scan_bypass();
    $display("reset: rst_n after scan mode");
    phase = "after rst_n following scan mode";
    start_release();
    repeat (SETTLE_CYCLES) @(negedge clk);
    order_on = 1'b1;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(negedge clk);
    check_release("after scan mode");

    if (misses || order_errors) begin
      $display("RESET CHECK FAIL: %0d unknown samples on %0d outputs, %0d reset tree errors", misses,
               $countones(reported), order_errors);
      $error("control outputs unknown or reset tree out of order");
      $finish;
    end
    $display("reset: %0d outputs known in every watched cycle", CONTROLS);
    $display("reset: the reset tree released in the specified order after every core reset");
    $display("RESET CHECK PASS");
    $finish;
  end

  initial begin
    #(1ms);
    $display("RESET CHECK FAIL: time-out");
    $fatal(1);
  end

endmodule
