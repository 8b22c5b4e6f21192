// Memory BIST collar

module rbx_bist_collar
  import rbx_pkg::*;
#(
  parameter int SRAMS    = 4,
  parameter int WIDTH    = 32,
  parameter bit TWO_PORT = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  bist_step_t             step,
  output logic [SRAMS-1:0]       fail,
  output logic                   bist_en,
  output logic                   a_men,
  output logic                   a_wen,
  output logic                   a_ren,
  output logic [7:0]             a_addr,
  output logic [WIDTH-1:0]       a_din,
  output logic [WIDTH-1:0]       a_bm,
  output logic                   b_men,
  output logic                   b_wen,
  output logic                   b_ren,
  output logic [7:0]             b_addr,
  output logic [WIDTH-1:0]       b_din,
  output logic [WIDTH-1:0]       b_bm,
  input  logic [SRAMS*WIDTH-1:0] a_q,
  input  logic [SRAMS*WIDTH-1:0] b_q
);

  logic       use_b;
  logic       access;
  logic       men_a_q;
  logic       men_b_q;
  logic       wen_q;
  logic       ren_q;
  logic [7:0] addr_q;
  logic       data_q;
  logic [2:0] cmp_pipe;
  logic [2:0] exp_pipe;
  logic [2:0] side_pipe;

  // pick the port, a single-port group always uses A
  assign use_b = TWO_PORT ? step.port_b : 1'b0;
  assign access = step.en & step.men;

  // register the BIST pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      men_a_q <= 1'b0;
      men_b_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= '0;
      data_q <= 1'b0;
    end else begin
      bist_en <= step.en;
      men_a_q <= access & ~use_b;
      men_b_q <= access & use_b;
      wen_q <= step.wen;
      ren_q <= step.ren;
      addr_q <= step.addr;
      data_q <= step.data;
    end
  end

  // drive both pin sets from the shared registers
  assign a_men = men_a_q;
  assign a_wen = wen_q;
  assign a_ren = ren_q;
  assign a_addr = addr_q;
  assign a_din = {WIDTH{data_q}};
  assign a_bm = '1;

  generate
    if (TWO_PORT) begin : g_port_b
      assign b_men = men_b_q;
      assign b_wen = wen_q;
      assign b_ren = ren_q;
      assign b_addr = addr_q;
      assign b_din = {WIDTH{data_q}};
      assign b_bm = '1;
    end else begin : g_no_port_b
      assign b_men = 1'b0;
      assign b_wen = 1'b0;
      assign b_ren = 1'b0;
      assign b_addr = '0;
      assign b_din = '0;
      assign b_bm = '0;
    end
  endgenerate

  // delay the expected value to the wrapper's capture register
  // Pins are registered at edge t, the SRAM reads at t+1 and the wrapper captures at t+2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_pipe <= '0;
      exp_pipe <= '0;
      side_pipe <= '0;
    end else begin
      cmp_pipe <= {cmp_pipe[1:0], step.en & step.cmp};
      exp_pipe <= {exp_pipe[1:0], step.exp};
      side_pipe <= {side_pipe[1:0], use_b};
    end
  end

  // compare and keep a sticky fail per SRAM
  for (genvar s = 0; s < SRAMS; s++) begin : g_compare
    logic [WIDTH-1:0] read_word;
    logic             mismatch;

    assign read_word = side_pipe[2] ? b_q[s*WIDTH +: WIDTH] : a_q[s*WIDTH +: WIDTH];
    assign mismatch = |(read_word ^ {WIDTH{exp_pipe[2]}});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[s] <= 1'b0;
      end else if (step.clear) begin
        fail[s] <= 1'b0;
      end else if (cmp_pipe[2] && mismatch) begin
        fail[s] <= 1'b1;
      end
    end
  end

endmodule
