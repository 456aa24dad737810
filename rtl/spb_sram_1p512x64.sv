// Single-port 512x64 SRAM with its read data register

module spb_sram_1p512x64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout_q,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic        men_gated;
  logic        bist_men_gated;
  logic [63:0] dout;

  // Shifting scan data must never reach the array.
  assign men_gated = men & ~scan_en;
  assign bist_men_gated = bist_men & ~scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men_gated),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men_gated),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // The read data register sits beside the macro with no logic before it, because the
  // clock-to-output of the macro takes most of the period. It is clocked in the cycle after a read.
  logic read_q;
  logic dout_clk;

  always_ff @(posedge clk) begin
    read_q <= (men_gated & ren) | (bist_men_gated & bist_ren);
  end

  spb_clock_gate u_dout_gate (
    .clk(clk),
    .enable(read_q),
    .test_enable(scan_en),
    .gated_clk(dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout_q <= dout;
  end

endmodule
