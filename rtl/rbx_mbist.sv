// Memory BIST controller, March C-

module rbx_mbist
  import rbx_pkg::*;
#(
  parameter int WAYS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output bist_step_t            step,
  input  logic [15:0]           buffer_fail,
  input  logic [WAYS-1:0]       ring_table_fail,
  input  logic [WAYS-1:0]       lan_table_fail,
  output logic                  busy,
  output logic                  done,
  output logic [16+2*WAYS-1:0]  fail
);

  // Idle cycles with BIST_EN high and every BIST_MEN low on both sides of the test,
  // long enough for collars that sit behind extra pipeline registers.
  localparam int GUARD_CYCLES = 8;

  // Cycles from the last read until its miscompare has reached this unit.
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } state_t;

  state_t               state;
  logic [4:0]           wait_count;
  logic                 pass_b;
  logic [2:0]           element;
  logic                 phase;
  logic [7:0]           index;
  logic                 two_ops;
  logic                 descending;
  logic                 is_write;
  logic                 value;
  logic                 last_op;
  logic                 last_index;
  logic [16+2*WAYS-1:0] fail_in;

  // decode the March C- element
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign is_write = (element == 3'd0) || (two_ops && phase);
  assign value = (element == 3'd2) || (element == 3'd4) ? ~phase : (element == 3'd0 || element == 3'd5) ? 1'b0 : phase;
  assign last_index = (index == 8'hFF);
  assign last_op = last_index && (!two_ops || phase);

  // register the collar results on arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_in <= '0;
    end else begin
      fail_in <= {lan_table_fail, ring_table_fail, buffer_fail};
    end
  end

  // sequence the test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      pass_b <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      index <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      step <= '0;
    end else begin
      step <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            wait_count <= '0;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= '0;
            step.en <= 1'b1;
            step.clear <= 1'b1;
          end
        end

        ENTER: begin
          step.en <= 1'b1;
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(GUARD_CYCLES - 1)) begin
            state <= MARCH;
            pass_b <= 1'b0;
            element <= '0;
            phase <= 1'b0;
            index <= '0;
          end
        end

        MARCH: begin
          step.en <= 1'b1;
          step.men <= 1'b1;
          step.wen <= is_write;
          step.ren <= ~is_write;
          step.port_b <= pass_b;
          step.addr <= descending ? ~index : index;
          step.data <= value;
          step.cmp <= ~is_write;
          step.exp <= value;

          // advance operation, address, element and pass
          phase <= two_ops ? ~phase : 1'b0;
          if (!two_ops || phase) begin
            index <= index + 8'd1;
          end
          if (last_op) begin
            if (element == 3'd5) begin
              element <= '0;
              pass_b <= 1'b1;
              if (pass_b) begin
                state <= DRAIN;
                wait_count <= '0;
              end
            end else begin
              element <= element + 3'd1;
            end
          end
        end

        DRAIN: begin
          step.en <= 1'b1;
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(DRAIN_CYCLES - 1)) begin
            state <= LEAVE;
            wait_count <= '0;
            fail <= fail_in;
          end
        end

        LEAVE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(GUARD_CYCLES - 1)) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
