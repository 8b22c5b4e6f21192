// Table unit testbench

`timescale 1ns/1ps

module rbx_ddt_tb;
  import rbx_pkg::*;

  logic  clk;
  int    errors[6];
  bit    done[6];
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

  // ring-side and LAN-side tables at 3 ways, the planned size, and at 2 and 4
  ddt_harness #(.SIDE(0), .WAYS(3)) u_ring3 (.clk(clk), .test(test), .errors(errors[0]), .done(done[0]));
  ddt_harness #(.SIDE(1), .WAYS(3)) u_lan3  (.clk(clk), .test(test), .errors(errors[1]), .done(done[1]));
  ddt_harness #(.SIDE(0), .WAYS(2)) u_ring2 (.clk(clk), .test(test), .errors(errors[2]), .done(done[2]));
  ddt_harness #(.SIDE(1), .WAYS(2)) u_lan2  (.clk(clk), .test(test), .errors(errors[3]), .done(done[3]));
  ddt_harness #(.SIDE(0), .WAYS(4)) u_ring4 (.clk(clk), .test(test), .errors(errors[4]), .done(done[4]));
  ddt_harness #(.SIDE(1), .WAYS(4)) u_lan4  (.clk(clk), .test(test), .errors(errors[5]), .done(done[5]));

  initial begin
    int total;
    #1;
    $display("table unit test %s, 2, 3 and 4 ways", test);
    fork
      wait (done[0] && done[1] && done[2] && done[3] && done[4] && done[5]);
      begin
        #5ms;
        $display("ERROR watchdog: test %s did not finish", test);
        errors[0]++;
      end
    join_any
    total = 0;
    foreach (errors[i]) begin
      total += errors[i];
    end
    if (total == 0) begin
      $display("PASS %s", test);
    end else begin
      $display("FAIL %s (%0d errors)", test, total);
    end
    $finish;
  end

endmodule
