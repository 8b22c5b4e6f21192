// AXI4-Lite registers and event counters

module rbx_regs
  import rbx_pkg::*;
#(
  parameter int WAYS = 3
) (
  // core domain
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_req,
  input  logic                        scan_mode,
  // AXI4-Lite, axil_clk domain
  input  logic                        axil_clk,
  input  logic                        axil_rst_n,
  input  logic [11:0]                 axil_awaddr,
  input  logic                        axil_awvalid,
  output logic                        axil_awready,
  input  logic [31:0]                 axil_wdata,
  input  logic [3:0]                  axil_wstrb,
  input  logic                        axil_wvalid,
  output logic                        axil_wready,
  output logic [1:0]                  axil_bresp,
  output logic                        axil_bvalid,
  input  logic                        axil_bready,
  input  logic [11:0]                 axil_araddr,
  input  logic                        axil_arvalid,
  output logic                        axil_arready,
  output logic [31:0]                 axil_rdata,
  output logic [1:0]                  axil_rresp,
  output logic                        axil_rvalid,
  input  logic                        axil_rready,
  // configuration
  output logic [2:0]                  cfg_netid,
  output logic [23:0]                 cfg_age_tick,
  output logic [3:0]                  cfg_forget,
  output logic [15:0]                 cfg_stall,
  output logic                        mbist_request,
  // status
  input  logic                        ports_open,
  input  logic                        table_clearing,
  input  logic                        mbist_busy,
  input  logic                        mbist_done,
  input  logic [16+2*WAYS-1:0]        mbist_fail,
  // events per port, index EV_*
  input  logic [3:0][EVENTS-1:0]      rx_ev,
  input  logic [3:0][EVENTS-1:0]      tx_ev
);

  localparam logic [31:0] ID_VALUE = 32'h52425801;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_AGE_TICK = 10'h003;
  localparam logic [9:0] ADDR_FORGET = 10'h004;
  localparam logic [9:0] ADDR_STALL = 10'h005;
  localparam logic [9:0] ADDR_MBIST_CTRL = 10'h006;
  localparam logic [9:0] ADDR_MBIST_FAIL = 10'h007;

  // AXI side

  logic        axil_reset_n;
  logic        live;
  logic        core_ready_axil;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        aw_stale;
  logic [9:0]  aw_index;
  logic [23:0] w_data;
  logic [2:0]  w_strb;
  logic [9:0]  ar_index;
  logic        wr_req;
  logic        rd_req;
  logic        last_write;
  logic        channel_free;
  logic        write_waiting;
  logic        read_waiting;
  logic        take_write;
  logic        take_read;
  logic        drop_write;
  logic        drop_read;
  logic        address_open;

  // core-side handshake flops, read directly as related-clock paths
  logic        core_fresh;
  logic        core_ready;
  logic        wr_done;
  logic        rd_busy;
  logic        rd_done;
  logic [31:0] rd_data;

  // Assert and release the AXI reset at axil_clk edges, so it never changes a
  // signal that the core is sampling. axil_rst_n must stay low for at least
  // 4 axil_clk cycles with axil_clk running.
  rbx_reset_sync #(
    .STAGES      (2),
    .SYNC_ASSERT (1'b1)
  ) u_axil_reset_sync (
    .clk       (axil_clk),
    .scan_mode (scan_mode),
    .arst_n    (axil_rst_n),
    .rst_n     (axil_reset_n)
  );

  // take no address or data while either side is in reset
  assign address_open = live & core_ready_axil;
  assign axil_awready = address_open & ~aw_full;
  assign axil_arready = address_open & ~ar_full;
  assign axil_wready = address_open & ~w_full;
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // serve one transfer at a time, alternating when both wait
  assign channel_free = ~wr_req & ~rd_req & ~wr_done & ~rd_busy & ~rd_done & core_ready_axil;
  assign write_waiting = aw_full & w_full & ~aw_stale & ~axil_bvalid;
  assign read_waiting = ar_full & ~axil_rvalid;
  assign take_write = channel_free & write_waiting & (~read_waiting | ~last_write);
  assign take_read = channel_free & read_waiting & (~write_waiting | last_write);

  // Answer a transfer whose address was taken before a core reset without
  // touching the core, since the reset restores every register anyway.
  assign drop_write = aw_full & w_full & ~wr_req & ~axil_bvalid & (aw_stale | ~core_ready_axil);
  assign drop_read = ar_full & ~rd_req & ~axil_rvalid & ~core_ready_axil;

  // hold addresses and data, no reset
  always_ff @(posedge axil_clk) begin
    if (axil_awready && axil_awvalid) begin
      aw_index <= axil_awaddr[11:2];
    end
    if (axil_wready && axil_wvalid) begin
      w_data <= axil_wdata[23:0];
      w_strb <= axil_wstrb[2:0];
    end
    if (axil_arready && axil_arvalid) begin
      ar_index <= axil_araddr[11:2];
    end
    if (rd_req && rd_done) begin
      axil_rdata <= rd_data;
    end else if ((rd_req && !core_ready_axil) || drop_read) begin
      axil_rdata <= '0;
    end
  end

  // run the handshakes
  always_ff @(posedge axil_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      live <= 1'b0;
      core_ready_axil <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      aw_stale <= 1'b0;
      wr_req <= 1'b0;
      rd_req <= 1'b0;
      last_write <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      live <= 1'b1;
      core_ready_axil <= core_ready;

      // capture requests
      if (axil_awready && axil_awvalid) begin
        aw_full <= 1'b1;
      end
      if (axil_wready && axil_wvalid) begin
        w_full <= 1'b1;
      end
      if (axil_arready && axil_arvalid) begin
        ar_full <= 1'b1;
      end
      if (aw_full && !core_ready_axil) begin
        aw_stale <= 1'b1;
      end

      // issue to the core
      if (take_write) begin
        wr_req <= 1'b1;
      end
      if (take_read) begin
        rd_req <= 1'b1;
      end

      // complete, or answer alone when the core goes into reset
      if ((wr_req && (wr_done || !core_ready_axil)) || drop_write) begin
        wr_req <= 1'b0;
        aw_full <= 1'b0;
        w_full <= 1'b0;
        aw_stale <= 1'b0;
        axil_bvalid <= 1'b1;
      end
      if (wr_req && wr_done) begin
        last_write <= 1'b1;
      end
      if ((rd_req && (rd_done || !core_ready_axil)) || drop_read) begin
        rd_req <= 1'b0;
        ar_full <= 1'b0;
        axil_rvalid <= 1'b1;
      end
      if (rd_req && rd_done) begin
        last_write <= 1'b0;
      end

      // release responses
      if (axil_bvalid && axil_bready) begin
        axil_bvalid <= 1'b0;
      end
      if (axil_rvalid && axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  // core side

  logic [3:0][EVENTS-1:0]       rx_ev_q;
  logic [3:0][EVENTS-1:0]       tx_ev_q;
  logic [3:0][EVENTS-1:0][31:0] count;
  logic [9:0]                   rd_index;
  logic [31:0]                  read_word;
  logic [31:0]                  status_word;
  logic [23:0]                  strobe_mask;
  logic                         wr_take;

  assign wr_take = wr_req & ~wr_done;
  assign strobe_mask = {{8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  // Drop ready with rst_req, which leads the core reset, and raise it again only
  // once that reset has passed, so the AXI side sees even a short reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_fresh <= 1'b1;
      core_ready <= 1'b0;
    end else begin
      core_fresh <= 1'b0;
      core_ready <= (core_fresh | core_ready) & ~rst_req;
    end
  end

  // write configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_done <= 1'b0;
      cfg_netid <= 3'd1;
      cfg_age_tick <= 24'h773594;
      cfg_forget <= 4'h8;
      cfg_stall <= 16'h1000;
      mbist_request <= 1'b0;
    end else begin
      mbist_request <= 1'b0;
      if (wr_take) begin
        wr_done <= 1'b1;
        case (aw_index)
          ADDR_CTRL: begin
            cfg_netid <= (cfg_netid & ~strobe_mask[2:0]) | (w_data[2:0] & strobe_mask[2:0]);
          end
          ADDR_AGE_TICK: begin
            cfg_age_tick <= (cfg_age_tick & ~strobe_mask[23:0]) | (w_data[23:0] & strobe_mask[23:0]);
          end
          ADDR_FORGET: begin
            cfg_forget <= (cfg_forget & ~strobe_mask[3:0]) | (w_data[3:0] & strobe_mask[3:0]);
          end
          ADDR_STALL: begin
            cfg_stall <= (cfg_stall & ~strobe_mask[15:0]) | (w_data[15:0] & strobe_mask[15:0]);
          end
          ADDR_MBIST_CTRL: begin
            mbist_request <= w_data[0] & w_strb[0];
          end
          default: begin
          end
        endcase
      end else if (!wr_req) begin
        wr_done <= 1'b0;
      end
    end
  end

  // register the event pulses on arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ev_q <= '0;
      tx_ev_q <= '0;
    end else begin
      rx_ev_q <= rx_ev;
      tx_ev_q <= tx_ev;
    end
  end

  // count events
  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar k = 0; k < EVENTS; k++) begin : g_event
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count[p][k] <= '0;
        end else if (rx_ev_q[p][k] || tx_ev_q[p][k]) begin
          count[p][k] <= count[p][k] + 32'd1;
        end
      end
    end
  end

  // select the read word
  assign status_word = {27'd0, |mbist_fail, mbist_done, mbist_busy, table_clearing, ports_open};

  always_comb begin
    read_word = '0;
    if (rd_index[9:5] == 5'b00010) begin
      read_word = count[rd_index[4:3]][rd_index[2:0]];
    end else begin
      case (rd_index)
        ADDR_ID: read_word = ID_VALUE;
        ADDR_CTRL: read_word = {29'd0, cfg_netid};
        ADDR_STATUS: read_word = status_word;
        ADDR_AGE_TICK: read_word = {8'd0, cfg_age_tick};
        ADDR_FORGET: read_word = {28'd0, cfg_forget};
        ADDR_STALL: read_word = {16'd0, cfg_stall};
        ADDR_MBIST_FAIL: read_word = 32'(mbist_fail);
        default: read_word = '0;
      endcase
    end
  end

  // take the address into the core domain, then the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_busy <= 1'b0;
      rd_done <= 1'b0;
      rd_index <= '0;
      rd_data <= '0;
    end else if (rd_busy) begin
      rd_busy <= 1'b0;
      rd_done <= 1'b1;
      rd_data <= read_word;
    end else if (rd_req && !rd_done) begin
      rd_busy <= 1'b1;
      rd_index <= ar_index;
    end else if (!rd_req) begin
      rd_done <= 1'b0;
    end
  end

endmodule
