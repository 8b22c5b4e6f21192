// Single-port table SRAM wrapper

module rbx_sram_1p (
  input  logic        clk,
  input  logic        func_en,
  input  logic        scan_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] q,
  // BIST pins, shared within a collar's group
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic [63:0] dout;
  logic        men_gated;
  logic        bist_men_gated;

  // hold every enable off in scan and around BIST_EN changes
  assign men_gated = men & func_en & ~scan_mode;
  assign bist_men_gated = bist_men & ~scan_mode;

  // BIST_CLK shares the functional clock net, since the Liberty times DOUT from CLK only
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_gated),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men_gated),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // capture read data at the pins, no logic in front
  always_ff @(posedge clk) begin
    q <= dout;
  end

endmodule
