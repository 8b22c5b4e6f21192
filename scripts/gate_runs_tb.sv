// Gate-level run monitor
`timescale 1ns/1ps

module gate_runs_tb;

  thomsonite_rbx_tb bench ();

  localparam int MAX_MBIST_RUNS = 8;

  int errors;
  int expected_reopen;
  logic [31:0] expected_idcode;

  // expected figures
  initial begin
    errors = 0;
    if (!$value$plusargs("gate_reopen=%d", expected_reopen)) begin
      $display("GATE ERROR: no +gate_reopen figure given");
      errors++;
    end
    if (!$value$plusargs("gate_idcode=%h", expected_idcode)) begin
      $display("GATE ERROR: no +gate_idcode figure given");
      errors++;
    end
  end

  // MBIST events by core clock edge, read at the falling edge between two rising edges
  int edge_count;
  logic active_q;
  logic march_q;
  logic done_q;
  logic ready_q;
  logic scan_seen;
  int runs;
  int request_edge [MAX_MBIST_RUNS];
  int march_edge [MAX_MBIST_RUNS];
  int done_edge [MAX_MBIST_RUNS];
  int busy_fall_edge [MAX_MBIST_RUNS];
  int ready_edge [MAX_MBIST_RUNS];

  // The MBIST controller and the control unit are probed by their register names, which the netlist
  // keeps flattened. A netlist without them does not compile here.
`ifdef GATE_RTL
  wire active = bench.dut.u_ctrl.mbist_active;
  wire march = bench.dut.u_mbist.busy;
  wire done = bench.dut.u_mbist.done;
`else
  wire active = bench.dut.\u_ctrl.mbist_active ;
  wire march = bench.dut.\u_mbist.busy ;
  wire done = bench.dut.\u_mbist.done ;
`endif
  wire ready = bench.rx_tready[0] & bench.rx_tready[1] & bench.rx_tready[2] & bench.rx_tready[3];

  initial begin
    edge_count = 0;
    runs = 0;
    active_q = 1'b0;
    march_q = 1'b0;
    done_q = 1'b0;
    ready_q = 1'b0;
    scan_seen = 1'b0;
  end

  always @(posedge bench.clk) edge_count++;

  always @(negedge bench.clk) begin
    if (bench.scan_en !== 1'b0 || bench.scan_mode !== 1'b0) scan_seen = 1'b1;

    // a new run starts when STATUS.MBIST_BUSY rises
    if (active === 1'b1 && active_q !== 1'b1) begin
      if (runs < MAX_MBIST_RUNS) begin
        request_edge[runs] = edge_count;
        march_edge[runs] = -1;
        done_edge[runs] = -1;
        busy_fall_edge[runs] = -1;
        ready_edge[runs] = -1;
      end
      runs++;
    end
    if (runs > 0 && runs <= MAX_MBIST_RUNS) begin
      if (march === 1'b1 && march_q !== 1'b1 && march_edge[runs-1] < 0) march_edge[runs-1] = edge_count;
      if (done === 1'b1 && done_q !== 1'b1 && march_edge[runs-1] >= 0) done_edge[runs-1] = edge_count;
      if (active !== 1'b1 && active_q === 1'b1) busy_fall_edge[runs-1] = edge_count;
      if (ready === 1'b1 && ready_q !== 1'b1 && done_edge[runs-1] >= 0 && ready_edge[runs-1] < 0) begin
        ready_edge[runs-1] = edge_count;
      end
    end
    active_q = active;
    march_q = march;
    done_q = done;
    ready_q = ready;
  end

  // TAP controller followed from the pins, as IEEE 1149.1 gives it
  typedef enum logic [3:0] {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'h1;

  tap_state_t state;
  logic [3:0] instruction;
  logic [3:0] ir_in;
  logic [63:0] dr_out;
  logic [3:0] ir_out;
  int dr_bits;
  int ir_bits;
  int dr_scans [16];
  int dr_shortest [16];
  int dr_longest [16];
  int ir_scans;
  int ir_capture_errors;
  int idcode_reads;
  int idcode_errors;
  logic [31:0] idcode_seen;

  initial begin
    state = RESET;
    instruction = IR_IDCODE;
    dr_bits = 0;
    ir_bits = 0;
    ir_scans = 0;
    ir_capture_errors = 0;
    idcode_reads = 0;
    idcode_errors = 0;
    idcode_seen = 'x;
    foreach (dr_scans[i]) begin
      dr_scans[i] = 0;
      dr_shortest[i] = -1;
      dr_longest[i] = -1;
    end
  end

  function automatic tap_state_t next_state(tap_state_t now, logic tms);
    case (now)
      RESET:      return tms ? RESET : IDLE;
      IDLE:       return tms ? SELECT_DR : IDLE;
      SELECT_DR:  return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return tms ? SELECT_DR : IDLE;
      SELECT_IR:  return tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return tms ? UPDATE_IR : SHIFT_IR;
      default:    return tms ? SELECT_DR : IDLE;
    endcase
  endfunction

  // hold the controller in reset while the TAP reset is asserted
  always @(negedge bench.tap_trst_n) begin
    state = RESET;
    instruction = IR_IDCODE;
  end

  always @(posedge bench.tap_tck) begin
    if (bench.tap_trst_n !== 1'b0) begin

      // shift one bit, with TDO as it was driven at the falling edge
      if (state == SHIFT_DR) begin
        if (dr_bits < 64) dr_out[dr_bits] = bench.tap_tdo;
        dr_bits++;
      end
      if (state == SHIFT_IR) begin
        if (ir_bits < 4) ir_out[ir_bits] = bench.tap_tdo;
        ir_in = {bench.tap_tdi, ir_in[3:1]};
        ir_bits++;
      end

      state = next_state(state, bench.tap_tms);
      case (state)
        RESET: instruction = IR_IDCODE;
        CAPTURE_DR: dr_bits = 0;
        CAPTURE_IR: ir_bits = 0;
        UPDATE_IR: begin
          ir_scans++;
          instruction = ir_in;
          if (ir_bits < 4 || ir_out !== 4'b0001) begin
            ir_capture_errors++;
            $display("GATE ERROR: IR capture %b in a %0d-bit scan, expected 0001", ir_out, ir_bits);
          end
        end
        UPDATE_DR: begin
          dr_scans[instruction]++;
          if (dr_shortest[instruction] < 0 || dr_bits < dr_shortest[instruction]) dr_shortest[instruction] = dr_bits;
          if (dr_bits > dr_longest[instruction]) dr_longest[instruction] = dr_bits;
          if (instruction == IR_IDCODE && dr_bits >= 32) begin
            idcode_reads++;
            idcode_seen = dr_out[31:0];
            if (dr_out[31:0] !== expected_idcode) begin
              idcode_errors++;
              $display("GATE ERROR: IDCODE reads %08h at clk edge %0d, expected %08h", dr_out[31:0], edge_count, expected_idcode);
            end
          end
        end
        default: ;
      endcase
    end
  end

  // figures and verdict after the bench's own
  final begin
    $display("GATE scan_en and scan_mode %s", scan_seen ? "left 0 at some clk edge" : "held at 0");
    if (scan_seen) errors++;

    for (int i = 0; i < runs && i < MAX_MBIST_RUNS; i++) begin
      int march_start;
      int to_done;
      int reopen;
      int busy_lead;
      march_start = (march_edge[i] < 0) ? -1 : march_edge[i] - request_edge[i];
      to_done = (done_edge[i] < 0) ? -1 : done_edge[i] - request_edge[i];
      reopen = (ready_edge[i] < 0 || done_edge[i] < 0) ? -1 : ready_edge[i] - done_edge[i];
      busy_lead = (ready_edge[i] < 0 || busy_fall_edge[i] < 0) ? -1 : ready_edge[i] - busy_fall_edge[i];
      $display("GATE mbist %0d: request at clk edge %0d, March start +%0d, MBIST_DONE +%0d, rx_tready +%0d cycles after MBIST_DONE, MBIST_BUSY falls %0d before rx_tready",
               i + 1, request_edge[i], march_start, to_done, reopen, busy_lead);
      if (march_start < 0 || to_done < 0) begin
        $display("GATE ERROR: MBIST run %0d did not reach MBIST_DONE", i + 1);
        errors++;
      end
      else if (reopen != expected_reopen) begin
        $display("GATE ERROR: MBIST run %0d reopened the ports %0d cycles after MBIST_DONE, expected %0d",
                 i + 1, reopen, expected_reopen);
        errors++;
      end
      else if (busy_lead != 1) begin
        $display("GATE ERROR: MBIST run %0d: MBIST_BUSY fell %0d edges before rx_tready, expected 1", i + 1, busy_lead);
        errors++;
      end
    end
    if (runs > MAX_MBIST_RUNS) begin
      $display("GATE ERROR: %0d MBIST runs, only %0d followed", runs, MAX_MBIST_RUNS);
      errors++;
    end

    $display("GATE tap: %0d IR scans, IR capture wrong in %0d", ir_scans, ir_capture_errors);
    for (int i = 0; i < 16; i++) begin
      if (dr_scans[i] > 0) begin
        $display("GATE tap: IR %h, %0d DR scans of %0d to %0d bits", i[3:0], dr_scans[i], dr_shortest[i], dr_longest[i]);
      end
    end
    if (idcode_reads > 0) $display("GATE idcode: %0d reads, last %08h, %0d wrong", idcode_reads, idcode_seen, idcode_errors);
    else $display("GATE idcode: not read");
    errors += ir_capture_errors + idcode_errors;

    if (errors == 0) $display("GATE PASS");
    else $display("GATE FAIL: %0d errors", errors);
  end

endmodule
