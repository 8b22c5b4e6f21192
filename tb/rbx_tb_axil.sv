// AXI4-Lite master and checker
`timescale 1ns/1ps

module rbx_tb_axil
  import rbx_tb_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        checks_on,
  output logic        rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // a transfer that takes longer than this is a hang
  localparam int TIMEOUT_CYCLES = 4000;

  int          reset_cycles;
  int          address_cycles;
  logic [3:0]  strobe;
  int          core_low;
  int          axil_low;
  bit          write_open;
  bit          read_open;
  bit          previous_bvalid;
  bit          previous_rvalid;
  bit          previous_rst_n;
  bit          previous_bready;
  bit          previous_rready;
  logic [31:0] previous_rdata;

  initial begin
    rst_n = 1'b0;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    reset_cycles = 4;
    address_cycles = 0;
    strobe = 4'hF;
    core_low = 0;
    axil_low = 0;
    write_open <= 0;
    read_open <= 0;
    previous_bvalid = 0;
    previous_rvalid = 0;
    previous_bready = 0;
    previous_rready = 0;
  end

  // Assert the AXI reset at this edge, drop every request, release after the given cycles. The open
  // flags are cleared after the edge, as the pins are, so that the checker at this edge still sees the
  // transfer that the edge may answer.
  task automatic reset_now(input int cycles);
    write_open <= 0;
    read_open <= 0;
    rst_n <= 1'b0;
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b0;
    arvalid <= 1'b0;
    rready <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // a reset on its own, asserted and released at rising edges
  task automatic reset_pulse(input int cycles);
    @(posedge clk);
    reset_now(cycles);
  endtask

  // handshakes of the last rising edge, taken before the edge's updates
  bit          aw_fire;
  bit          w_fire;
  bit          b_fire;
  bit          ar_fire;
  bit          r_fire;
  logic [1:0]  b_resp_taken;
  logic [31:0] r_data_taken;
  logic [1:0]  r_resp_taken;

  // core cycles of the last read's address and response handshakes
  int          read_address_cyc;
  int          read_response_cyc;

  always @(posedge clk) begin
    aw_fire = awvalid && awready === 1'b1;
    w_fire = wvalid && wready === 1'b1;
    b_fire = bvalid === 1'b1 && bready;
    ar_fire = arvalid && arready === 1'b1;
    r_fire = rvalid === 1'b1 && rready;
    b_resp_taken = bresp;
    r_data_taken = rdata;
    r_resp_taken = rresp;
    if (env != null && ar_fire) read_address_cyc = env.cyc;
    if (env != null && r_fire) read_response_cyc = env.cyc;
  end

  // one write, driven from the next falling edge; reset_at asserts the AXI reset at the rising edge
  // after that many cycles of the transfer
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input int reset_at,
                       output bit done, output int cycles);
    bit address_taken;
    bit data_taken;
    @(negedge clk);
    awaddr <= addr;
    awvalid <= 1'b1;
    wdata <= data;
    wstrb <= strobe;
    wvalid <= 1'b1;
    bready <= 1'b1;
    write_open <= 1;
    address_taken = 0;
    data_taken = 0;
    done = 0;
    cycles = 0;
    forever begin
      @(negedge clk);
      cycles++;
      if (cycles == reset_at) begin
        @(posedge clk);
        reset_now(reset_cycles);
        return;
      end
      if (aw_fire && !address_taken) begin
        address_taken = 1;
        address_cycles = cycles;
        awvalid <= 1'b0;
      end
      if (w_fire && !data_taken) begin
        data_taken = 1;
        wvalid <= 1'b0;
      end
      if (b_fire) begin
        if (!address_taken || !data_taken) begin
          env.error($sformatf("AXI write to %03h answered before its address and data were taken", addr));
        end
        if (b_resp_taken !== 2'b00) env.error($sformatf("AXI write to %03h answered with bresp %b", addr, b_resp_taken));
        bready <= 1'b0;
        write_open <= 0;
        done = 1;
        return;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        env.error($sformatf("AXI write to %03h not answered after %0d cycles", addr, cycles));
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        bready <= 1'b0;
        return;
      end
    end
  endtask

  // one read; arguments as for write
  task automatic read(input logic [11:0] addr, output logic [31:0] data, input int reset_at,
                      output bit done, output int cycles);
    bit address_taken;
    @(negedge clk);
    araddr <= addr;
    arvalid <= 1'b1;
    rready <= 1'b1;
    read_open <= 1;
    address_taken = 0;
    done = 0;
    cycles = 0;
    data = 'x;
    forever begin
      @(negedge clk);
      cycles++;
      if (cycles == reset_at) begin
        @(posedge clk);
        reset_now(reset_cycles);
        return;
      end
      if (ar_fire && !address_taken) begin
        address_taken = 1;
        address_cycles = cycles;
        arvalid <= 1'b0;
      end
      if (r_fire) begin
        if (!address_taken) env.error($sformatf("AXI read of %03h answered before its address was taken", addr));
        if (r_resp_taken !== 2'b00) env.error($sformatf("AXI read of %03h answered with rresp %b", addr, r_resp_taken));
        data = r_data_taken;
        rready <= 1'b0;
        read_open <= 0;
        done = 1;
        return;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        env.error($sformatf("AXI read of %03h not answered after %0d cycles", addr, cycles));
        arvalid <= 1'b0;
        rready <= 1'b0;
        return;
      end
    end
  endtask

  // slave rules: quiet in reset within the specification's bounds, responses held until taken
  always @(posedge clk) begin
    core_low = core_rst_n ? 0 : core_low + 1;
    axil_low = rst_n ? 0 : axil_low + 1;
    if (env != null && checks_on) begin
      // rdata, rresp and bresp carry no reset and are free while their valid is low
      if (axil_low >= 4 && ({awready, wready, bvalid, arready, rvalid} !== '0)) begin
        env.error($sformatf("AXI valid or ready not low %0d cycles into the AXI reset (awready %b wready %b bvalid %b arready %b rvalid %b)",
                            axil_low, awready, wready, bvalid, arready, rvalid));
      end
      if (core_low >= 5 && ({awready, wready, arready} !== '0)) begin
        env.error($sformatf("AXI ready high %0d cycles into the core reset (awready %b wready %b arready %b)",
                            core_low, awready, wready, arready));
      end
      if (rst_n && axil_low == 0 && previous_rst_n) begin
        if (bvalid === 1'b1 && !write_open) env.error("AXI write response with no write outstanding");
        if (rvalid === 1'b1 && !read_open) env.error("AXI read response with no read outstanding");
      end
      if (rst_n && env.outputs_known()) begin
        if ($isunknown({awready, wready, bvalid, arready, rvalid})) begin
          env.error($sformatf("AXI handshake output unknown (awready %b wready %b bvalid %b arready %b rvalid %b)",
                              awready, wready, bvalid, arready, rvalid));
        end
        if (previous_bvalid && !previous_bready && bvalid !== 1'b1) env.error("AXI bvalid fell before bready");
        if (previous_rvalid && !previous_rready && rvalid !== 1'b1) env.error("AXI rvalid fell before rready");
        if (previous_rvalid && !previous_rready && rdata !== previous_rdata) env.error("AXI rdata changed before rready");
      end
      previous_bvalid = rst_n && (bvalid === 1'b1);
      previous_rvalid = rst_n && (rvalid === 1'b1);
      previous_bready = bready;
      previous_rready = rready;
      previous_rdata = rdata;
    end
    previous_rst_n = rst_n;
  end

endmodule
