// BIST access to the eight SRAM ports. The bist_* pins are registered at the input and those
// registers drive the BIST pins of every macro, so a word sampled at edge n acts in the SRAM at
// edge n+1, and its read data, registered beside the macro at n+2, is selected into bist_dout at
// n+3. BIST_EN reaches the macros two edges after bist_en is sampled, once the core reset has pulled
// the functional enables low, and the BIST memory enables are forced low in the cycle on each side
// of every BIST_EN change.

module spb_bist_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bist_en,
  input  logic [7:0]  bist_men,
  input  logic [7:0]  bist_wen,
  input  logic [7:0]  bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,

  output logic        sram_bist_en,
  output logic [7:0]  sram_men,
  output logic [7:0]  sram_wen,
  output logic [7:0]  sram_ren,
  output logic [8:0]  sram_addr,
  output logic [63:0] sram_din,
  output logic [63:0] sram_bm,

  input  logic [31:0] axial_a_dout_q,
  input  logic [31:0] axial_b_dout_q,
  input  logic [31:0] stereo_a_dout_q,
  input  logic [31:0] stereo_b_dout_q,
  input  logic [31:0] overlap_dout_q,
  input  logic [63:0] bank_x_dout_q,
  input  logic [63:0] bank_y_dout_q,
  input  logic [63:0] bank_z_dout_q,

  output logic        bist_hold,
  output logic        bist_active
);

  // enable sequence
  logic sample_en_q;
  logic stage_en_q;
  logic macro_en_q;
  logic access_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_en_q <= 1'b0;
      stage_en_q <= 1'b0;
      macro_en_q <= 1'b0;
    end else begin
      sample_en_q <= bist_en;
      stage_en_q <= sample_en_q;
      macro_en_q <= stage_en_q;
    end
  end

  // The core reset follows the hold one edge later, so the functional enables are low from the
  // cycle before BIST_EN rises until the cycle after it falls.
  assign bist_hold = sample_en_q | stage_en_q | macro_en_q;
  assign bist_active = bist_hold;
  assign sram_bist_en = macro_en_q;

  // An access is taken only with bist_en high at its own edge and the three before, so BIST_EN is
  // high at the macros in the cycle before, during and after the access.
  assign access_ok = bist_en & sample_en_q & stage_en_q & macro_en_q;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 8'd0;
      sram_wen <= 8'd0;
      sram_ren <= 8'd0;
    end else begin
      sram_men <= bist_men & {8{access_ok}};
      sram_wen <= bist_wen;
      sram_ren <= bist_ren;
    end
  end

  logic input_clk;

  spb_clock_gate u_input_gate (
    .clk(clk),
    .enable(sample_en_q),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    sram_addr <= bist_addr;
    sram_din <= bist_din;
    sram_bm <= bist_bm;
  end

  // read-back port, lowest port number first
  logic [7:0] read_ports;
  logic [2:0] read_index;
  logic       read_valid;
  logic [2:0] pending_index_q;
  logic       pending_valid_q;
  logic [2:0] select_index_q;
  logic       select_valid_q;

  assign read_ports = sram_men & sram_ren;
  assign read_valid = read_ports != 8'd0;

  always_comb begin
    read_index = 3'd0;
    for (int port = 7; port >= 0; port--) begin
      if (read_ports[port]) begin
        read_index = 3'(port);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_index_q <= 3'd0;
      pending_valid_q <= 1'b0;
      select_index_q <= 3'd0;
      select_valid_q <= 1'b0;
    end else begin
      pending_index_q <= read_index;
      pending_valid_q <= read_valid;
      select_index_q <= pending_index_q;
      select_valid_q <= pending_valid_q;
    end
  end

  // read-back register
  logic [63:0] selected;
  logic        dout_clk;

  always_comb begin
    case (select_index_q)
      3'd0: selected = {32'd0, axial_a_dout_q};
      3'd1: selected = {32'd0, axial_b_dout_q};
      3'd2: selected = {32'd0, stereo_a_dout_q};
      3'd3: selected = {32'd0, stereo_b_dout_q};
      3'd4: selected = {32'd0, overlap_dout_q};
      3'd5: selected = bank_x_dout_q;
      3'd6: selected = bank_y_dout_q;
      default: selected = bank_z_dout_q;
    endcase
  end

  // Clocked during reset as well, because a gated flop may otherwise miss a reset that never
  // shows a falling edge in simulation.
  spb_clock_gate u_dout_gate (
    .clk(clk),
    .enable(select_valid_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= 64'd0;
    end else begin
      bist_dout <= selected;
    end
  end

  // Checks stay quiet until the first reset, because the port reset comes from a flop and can
  // start high. The flop is only read by the check, so synthesis removes it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // enable checks
  logic macro_en_last;

  always @(posedge clk) begin
    macro_en_last <= macro_en_q;
    if (rst_n && reset_seen) begin
      if (stage_en_q != macro_en_q || macro_en_q != macro_en_last) begin
        assert (sram_men == 8'd0);
      end
    end
  end

endmodule
