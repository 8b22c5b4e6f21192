// IEEE 1149.1 test access port driver
`timescale 1ns/1ps

module rbx_tb_tap
  import rbx_tb_pkg::*;
(
  input  logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo,
  input  logic tdo_en
);

  // TDO is read a quarter TCK period after the falling edge, clear of both edges
  localparam real SAMPLE_DELAY_NS = 12.5;

  // Reset pulses start this long after a falling edge, so that a 50 ns pulse also ends clear of the
  // rising edges.
  localparam real RESET_OFFSET_NS = 5.0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
  end

  // one TCK cycle: drive on the falling edge, sample midway to the rising edge
  task automatic step(input bit mode, input bit data, output logic out, output logic enable);
    @(negedge tck);
    tms = mode;
    tdi = data;
    #SAMPLE_DELAY_NS;
    out = tdo;
    enable = tdo_en;
    @(posedge tck);
  endtask

  // pulse the TAP reset for the given time, whether TCK runs or not
  task automatic pulse(input real length_ns);
    trst_n = 1'b0;
    tms = 1'b1;
    #length_ns;
    trst_n = 1'b1;
  endtask

  // pulse the TAP reset a little after a falling TCK edge
  task automatic reset_pin(input real length_ns);
    @(negedge tck);
    #RESET_OFFSET_NS;
    pulse(length_ns);
  endtask

  // hold TMS high at the first rising edges after a release, which the reset synchronizer may take
  task automatic release_edges(input int tcks);
    tms = 1'b1;
    repeat (tcks) @(posedge tck);
  endtask

  // Test-Logic-Reset by five TMS ones
  task automatic logic_reset();
    logic out;
    logic enable;
    repeat (5) step(1'b1, 1'b0, out, enable);
  endtask

  // stay in or enter Run-Test/Idle
  task automatic idle(input int tcks);
    logic out;
    logic enable;
    repeat (tcks) begin
      step(1'b0, 1'b0, out, enable);
      if (enable !== 1'b0 && trst_n) env.error($sformatf("tap_tdo_en is %b outside a shift state", enable));
    end
  endtask

  // shift n bits through the selected register, from and back to Run-Test/Idle
  task automatic shift(input bit instruction, input int n, input logic [63:0] data_in, output logic [63:0] data_out);
    logic out;
    logic enable;
    data_out = '0;
    step(1'b1, 1'b0, out, enable);
    if (instruction) step(1'b1, 1'b0, out, enable);
    step(1'b0, 1'b0, out, enable);
    step(1'b0, 1'b0, out, enable);
    for (int i = 0; i < n; i++) begin
      step(i == n - 1, data_in[i], out, enable);
      data_out[i] = out;
      if (enable !== 1'b1 && trst_n) env.error($sformatf("tap_tdo_en is %b while shifting bit %0d", enable, i));
    end
    step(1'b1, 1'b0, out, enable);
    step(1'b0, 1'b0, out, enable);
  endtask

  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    shift(1, 4, {60'd0, instruction}, out);
    captured = out[3:0];
  endtask

  task automatic dr_scan(input int n, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(0, n, data_in, data_out);
  endtask

endmodule
