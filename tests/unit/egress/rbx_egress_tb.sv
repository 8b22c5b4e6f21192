// Egress unit testbench

`timescale 1ns/1ps

module rbx_egress_tb;
  import rbx_pkg::*;

  logic clk;
  int   errors[3];
  bit   done[3];
  string test;

  initial begin
    clk = 1'b0;
    forever #3.2 clk = ~clk;
  end

  // one ring egress and both LAN egress ports
  egress_harness #(.PORT(RING_A)) u_ring_a (.clk(clk), .errors(errors[0]), .done(done[0]));
  egress_harness #(.PORT(LAN_A))  u_lan_a  (.clk(clk), .errors(errors[1]), .done(done[1]));
  egress_harness #(.PORT(LAN_B))  u_lan_b  (.clk(clk), .errors(errors[2]), .done(done[2]));

  initial begin
    int total;
    if (!$value$plusargs("test=%s", test)) begin
      test = "translate";
    end
    $display("egress unit test %s", test);
    fork
      wait (done[0] && done[1] && done[2]);
      begin
        #2ms;
        $display("ERROR watchdog: test %s did not finish", test);
        errors[0]++;
      end
    join_any
    total = errors[0] + errors[1] + errors[2];
    if (total == 0) begin
      $display("PASS %s", test);
    end else begin
      $display("FAIL %s (%0d errors)", test, total);
    end
    $finish;
  end

endmodule
