// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 20.0;
  localparam int EXTRA_CYCLES = 128;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        tap_tck = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Hold the resets released and the block in shift. The functional inputs are left open:
  // in shift every scan flop takes its scan input, so their values don't matter.
  thomsonite_rbx dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .axil_clk   (axil_clk),
    .axil_rst_n (1'b1),
    .tap_tck    (tap_tck),
    .tap_trst_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int domain [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int failures = 0;

  // Finish the low phase and pulse the clock of one domain: 0 clk, 1 axil_clk, 2 tap_tck
  task automatic pulse(int clock);
    #(HALF_PERIOD / 2);
    case (clock)
      0: clk = 1'b1;
      1: axil_clk = 1'b1;
      default: tap_tck = 1'b1;
    endcase
    #(HALF_PERIOD);
    clk = 1'b0;
    axil_clk = 1'b0;
    tap_tck = 1'b0;
  endtask

  // Shift random bits through the chains of one domain, only its own clock running,
  // and compare each scan output with the bit shifted in as many cycles earlier as the chain takes
  task automatic shift_domain(int clock, string name);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] == clock && length[chain] + EXTRA_CYCLES > cycles) begin
        cycles = length[chain] + EXTRA_CYCLES;
      end
    end
    $display("scan: shifting %0d cycles on %s", cycles, name);

    // Sample and drive a quarter period after the falling edge, so that neither races a falling-edge flop
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] != clock) begin
          continue;
        end
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = cycle;
            end
            wrong[chain]++;
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      pulse(clock);
    end
  endtask

  initial begin
    // Read the chain table. A chain that did not trace has no entry and is left out.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      domain[chain] = chain < 14 ? 0 : chain - 13;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), flag)) begin
        domain[chain] = -1;
      end
      inverted[chain] = flag[0];
    end

    shift_domain(0, "clk");
    shift_domain(1, "axil_clk");
    shift_domain(2, "tap_tck");

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] < 0) begin
        failures++;
        $display("scan: chain %2d  FAIL: not traced, so not shifted", chain);
      end else if (wrong[chain] == 0 && compared[chain] >= EXTRA_CYCLES) begin
        $display("scan: chain %2d  %5d cycles  %4d bits out as shifted in", chain, length[chain], compared[chain]);
      end else begin
        failures++;
        $display("scan: chain %2d  %5d cycles  FAIL: %0d of %0d bits wrong, first at cycle %0d",
                 chain, length[chain], wrong[chain], compared[chain], first_wrong[chain]);
      end
    end
    if (failures) begin
      $display("SCAN SHIFT FAIL: %0d chains", failures);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

  // End a run that hangs
  initial begin
    #(100ms);
    $display("SCAN SHIFT FAIL: time-out");
    $fatal(1);
  end

endmodule
