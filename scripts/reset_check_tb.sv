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

    // Each reset alone, the others running, watched throughout
    for (int index = 0; index < 3; index++) begin
      automatic string name = index == 0 ? "rst_n" : index == 1 ? "axil_rst_n" : "tap_trst_n";
      $display("reset: %s alone", name);
      phase = {"during and after ", name, " alone"};
      pulse_reset(name);
      repeat (WATCH_CYCLES) @(negedge clk);
    end

    if (misses) begin
      $display("RESET CHECK FAIL: %0d unknown samples on %0d outputs", misses, $countones(reported));
      $error("control outputs unknown after reset");
      $finish;
    end
    $display("reset: %0d outputs known in every watched cycle", CONTROLS);
    $display("RESET CHECK PASS");
    $finish;
  end

  initial begin
    #(1ms);
    $display("RESET CHECK FAIL: time-out");
    $fatal(1);
  end

endmodule
