// Two-port 512x32 SRAM with a read data register on each port

module spb_sram_2p512x32 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_dout_q,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_dout_q,

  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm
);

  logic        a_men_gated;
  logic        b_men_gated;
  logic        a_bist_men_gated;
  logic        b_bist_men_gated;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // Shifting scan data must never reach the array.
  assign a_men_gated = a_men & ~scan_en;
  assign b_men_gated = b_men & ~scan_en;
  assign a_bist_men_gated = a_bist_men & ~scan_en;
  assign b_bist_men_gated = b_bist_men & ~scan_en;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men_gated),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(a_bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(a_bist_men_gated),
    .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(a_bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm),
    .B_CLK(clk),
    .B_MEN(b_men_gated),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM(b_bm),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(b_bist_men_gated),
    .B_BIST_WEN(b_bist_wen),
    .B_BIST_REN(b_bist_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(bist_din),
    .B_BIST_BM(bist_bm)
  );

  // The read data registers sit beside the macro with no logic before them, because the
  // clock-to-output of the macro takes most of the period. Each is clocked in the cycle after a
  // read on its port.
  logic a_read_q;
  logic b_read_q;
  logic a_dout_clk;
  logic b_dout_clk;

  always_ff @(posedge clk) begin
    a_read_q <= (a_men_gated & a_ren) | (a_bist_men_gated & a_bist_ren);
    b_read_q <= (b_men_gated & b_ren) | (b_bist_men_gated & b_bist_ren);
  end

  spb_clock_gate u_a_dout_gate (
    .clk(clk),
    .enable(a_read_q),
    .test_enable(scan_en),
    .gated_clk(a_dout_clk)
  );

  spb_clock_gate u_b_dout_gate (
    .clk(clk),
    .enable(b_read_q),
    .test_enable(scan_en),
    .gated_clk(b_dout_clk)
  );

  always_ff @(posedge a_dout_clk) begin
    a_dout_q <= a_dout;
  end

  always_ff @(posedge b_dout_clk) begin
    b_dout_q <= b_dout;
  end

endmodule
