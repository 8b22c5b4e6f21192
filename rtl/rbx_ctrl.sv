// Reset and mode sequencing

module rbx_ctrl #(
  parameter int CONTROL_STAGES = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  // resets
  output logic       core_rst_n,
  output logic       control_rst_n,
  output logic       rst_req,
  // datapath control
  output logic       port_open,
  output logic       close_req,
  output logic       clear,
  output logic       clear_start,
  output logic       func_en,
  input  logic [3:0] rx_idle,
  input  logic [3:0] tx_idle,
  input  logic [3:0] buffer_idle,
  input  logic [1:0] table_idle,
  input  logic [1:0] clear_busy,
  // MBIST
  input  logic       mbist_request_reg,
  input  logic       mbist_request_tap,
  output logic       mbist_start,
  input  logic       mbist_busy,
  output logic       mbist_active,
  output logic       table_clearing
);

  // Core reset follows rst_req by this many cycles, so that every transmit port
  // has had its closing beat taken before its logic is reset. Both edges of the
  // core reset fall on clk edges, so rst_n must stay low for at least 8 clk
  // cycles with clk running; the core reset then lasts as long.
  localparam int CLOSE_CYCLES = 8;

  // Cycles for close_req to reach every unit and for their idle flags to come back.
  localparam int SETTLE_CYCLES = 8;

  // Consecutive cycles that every idle flag must hold before the ports are closed.
  localparam int IDLE_CYCLES = 4;

  // Cycles with func_en low on each side of a BIST_EN change; covers unequal
  // pipeline depth on the func_en and BIST paths to the SRAMs.
  localparam int GUARD_CYCLES = 8;

  // Cycles that clear is held high.
  localparam int CLEAR_CYCLES = 4;

  typedef enum logic [3:0] {
    TABLE_CLEAR,
    TABLE_WAIT,
    OPEN,
    CLOSING,
    DRAINED,
    FUNC_OFF,
    BIST_RUN,
    BIST_OFF,
    DATAPATH_CLEAR,
    FUNC_ON
  } state_t;

  logic        request_n;
  state_t      state;
  logic [4:0]  count;
  logic        pending;
  logic        all_idle;
  logic [13:0] idle_q;
  logic [1:0]  clear_busy_q;
  logic [1:0]  clear_seen;
  logic        mbist_busy_q;
  logic        mbist_seen;
  logic        mbist_accept;

  // synchronize the reset request, both edges on clk
  rbx_reset_sync #(
    .STAGES      (2),
    .SYNC_ASSERT (1'b1)
  ) u_request_sync (
    .clk       (clk),
    .scan_mode (scan_mode),
    .arst_n    (rst_n),
    .rst_n     (request_n)
  );

  assign rst_req = ~request_n;

  // delay the core reset behind the request
  rbx_reset_sync #(
    .STAGES      (CLOSE_CYCLES),
    .SYNC_ASSERT (1'b1)
  ) u_core_sync (
    .clk       (clk),
    .scan_mode (scan_mode),
    .arst_n    (request_n),
    .rst_n     (core_rst_n)
  );

  // Release the control column after every region of the strip, so that the table clear
  // starts and register writes are taken only once every unit is out of reset.
  rbx_reset_sync #(
    .STAGES      (CONTROL_STAGES),
    .SYNC_ASSERT (1'b0)
  ) u_reset_control (
    .clk       (clk),
    .scan_mode (scan_mode),
    .arst_n    (core_rst_n),
    .rst_n     (control_rst_n)
  );

  // register the status inputs on arrival
  always_ff @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      idle_q <= '0;
      clear_busy_q <= '0;
      mbist_busy_q <= 1'b0;
    end else begin
      idle_q <= {table_idle, buffer_idle, tx_idle, rx_idle};
      clear_busy_q <= clear_busy;
      mbist_busy_q <= mbist_busy;
    end
  end

  assign all_idle = &idle_q;
  assign mbist_accept = (mbist_request_reg | mbist_request_tap) & ~mbist_active;
  assign table_clearing = |clear_busy_q;

  // sequence reset exit and MBIST
  always_ff @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      state <= TABLE_CLEAR;
      count <= '0;
      pending <= 1'b0;
      port_open <= 1'b0;
      close_req <= 1'b0;
      clear <= 1'b0;
      clear_start <= 1'b0;
      func_en <= 1'b1;
      mbist_start <= 1'b0;
      mbist_active <= 1'b0;
      clear_seen <= '0;
      mbist_seen <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      mbist_start <= 1'b0;
      count <= count + 5'd1;

      // hold one request until the sequence can take it, and show it as busy
      if (mbist_accept) begin
        pending <= 1'b1;
        mbist_active <= 1'b1;
      end

      case (state)
        TABLE_CLEAR: begin
          clear_start <= 1'b1;
          clear_seen <= '0;
              count <= '0;
          state <= TABLE_WAIT;
        end

        TABLE_WAIT: begin
          // wait for both tables to start and then finish
          clear_seen <= clear_seen | clear_busy_q;
          if (&clear_seen && !table_clearing) begin
            state <= OPEN;
            port_open <= 1'b1;
            close_req <= 1'b0;
            mbist_active <= pending | mbist_accept;
          end
        end

        OPEN: begin
          if (pending) begin
            state <= CLOSING;
            pending <= 1'b0;
            close_req <= 1'b1;
            count <= '0;
          end
        end

        CLOSING: begin
          if (count == 5'(SETTLE_CYCLES - 1)) begin
            state <= DRAINED;
            count <= '0;
          end
        end

        DRAINED: begin
          if (!all_idle) begin
            count <= '0;
          end else if (count == 5'(IDLE_CYCLES - 1)) begin
            state <= FUNC_OFF;
            port_open <= 1'b0;
            func_en <= 1'b0;
            count <= '0;
          end
        end

        FUNC_OFF: begin
          if (count == 5'(GUARD_CYCLES - 1)) begin
            state <= BIST_RUN;
            mbist_start <= 1'b1;
            mbist_seen <= 1'b0;
          end
        end

        BIST_RUN: begin
          mbist_seen <= mbist_seen | mbist_busy_q;
          if (mbist_seen && !mbist_busy_q) begin
            state <= BIST_OFF;
            count <= '0;
          end
        end

        BIST_OFF: begin
          if (count == 5'(GUARD_CYCLES - 1)) begin
            state <= DATAPATH_CLEAR;
            clear <= 1'b1;
            count <= '0;
          end
        end

        DATAPATH_CLEAR: begin
          if (count == 5'(CLEAR_CYCLES - 1)) begin
            state <= FUNC_ON;
            clear <= 1'b0;
            func_en <= 1'b1;
            count <= '0;
          end
        end

        FUNC_ON: begin
          if (count == 5'(GUARD_CYCLES - 1)) begin
            state <= TABLE_CLEAR;
          end
        end

        default: begin
          state <= TABLE_CLEAR;
        end
      endcase
    end
  end

endmodule
