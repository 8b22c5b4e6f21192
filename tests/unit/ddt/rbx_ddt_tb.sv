// Table unit testbench

`timescale 1ns/1ps

module rbx_ddt_tb;
  import rbx_pkg::*;

  parameter int WAYS = 3;

  logic  clk;
  int    errors[2];
  bit    done[2];
  string test;

  initial begin
    clk = 1'b0;
    forever #3.2 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
  end

  // the ring-side and the LAN-side table, side by side
  ddt_harness #(.SIDE(0), .WAYS(WAYS)) u_ring (.clk(clk), .test(test), .errors(errors[0]), .done(done[0]));
  ddt_harness #(.SIDE(1), .WAYS(WAYS)) u_lan  (.clk(clk), .test(test), .errors(errors[1]), .done(done[1]));

  initial begin
    int total;
    #1;
    $display("table unit test %s, %0d ways", test, WAYS);
    fork
      wait (done[0] && done[1]);
      begin
        #5ms;
        $display("ERROR watchdog: test %s did not finish", test);
        errors[0]++;
      end
    join_any
    total = errors[0] + errors[1];
    if (total == 0) begin
      $display("PASS %s", test);
    end else begin
      $display("FAIL %s (%0d errors)", test, total);
    end
    $finish;
  end

endmodule
