// Signed 16x16 multiplier in two pipeline stages. Stage one recodes the multiplier into eight
// radix-4 Booth digits, selects the digit multiples of the multiplicand and reduces them, with the
// sign-extension constant, to two rows in four levels of carry-save adders. Stage two adds the rows.

module spb_multiplier (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               operand_valid,
  input  logic               partial_valid,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [31:0] product
);

  // Booth digits
  // Digit k looks at multiplier bits 2k+1, 2k and 2k-1, which are bits 2k+2, 2k+1 and 2k of the
  // extended multiplier.
  // Each partial product row has its sign bit inverted, and the constant row takes back 2^16 for
  // every row. A negative digit adds its one at the row's lowest bit, placed in the free low bits of
  // the next row.
  logic [16:0]      multiplier_extended;
  logic [16:0]      multiplicand_extended;
  logic [7:0]       digit_negative;
  logic [8:0][31:0] rows;

  assign multiplier_extended = {multiplier, 1'b0};
  assign multiplicand_extended = {multiplicand[15], multiplicand};

  for (genvar k = 0; k < 8; k++) begin : g_digit
    logic        digit_one;
    logic        digit_two;
    logic [16:0] multiple;
    logic [31:0] row;

    assign digit_one = multiplier_extended[2*k+1] ^ multiplier_extended[2*k];
    assign digit_two = (multiplier_extended[2*k+2] & ~multiplier_extended[2*k+1] & ~multiplier_extended[2*k]) | (~multiplier_extended[2*k+2] & multiplier_extended[2*k+1] & multiplier_extended[2*k]);
    assign digit_negative[k] = multiplier_extended[2*k+2];
    assign multiple[0] = (digit_one & multiplicand_extended[0]) ^ digit_negative[k];

    for (genvar i = 1; i < 17; i++) begin : g_bit
      assign multiple[i] = ((digit_one & multiplicand_extended[i]) | (digit_two & multiplicand_extended[i-1])) ^ digit_negative[k];
    end

    assign row = 32'({~multiple[16], multiple[15:0]}) << (2 * k);

    if (k == 0) begin : g_first
      assign rows[k] = row;
    end else begin : g_next
      assign rows[k] = row | (32'(digit_negative[k-1]) << (2 * k - 2));
    end
  end

  assign rows[8] = 32'haaab_0000 | (32'(digit_negative[7]) << 14);

  // Carry-save reduction, 9 to 6 to 4 to 3 to 2 rows
  logic [31:0] sum_1a;
  logic [31:0] carry_1a;
  logic [31:0] sum_1b;
  logic [31:0] carry_1b;
  logic [31:0] sum_1c;
  logic [31:0] carry_1c;
  logic [31:0] sum_2a;
  logic [31:0] carry_2a;
  logic [31:0] sum_2b;
  logic [31:0] carry_2b;
  logic [31:0] sum_3;
  logic [31:0] carry_3;
  logic [31:0] sum_4;
  logic [31:0] carry_4;

  assign sum_1a = rows[0] ^ rows[1] ^ rows[2];
  assign carry_1a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign sum_1b = rows[3] ^ rows[4] ^ rows[5];
  assign carry_1b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
  assign sum_1c = rows[6] ^ rows[7] ^ rows[8];
  assign carry_1c = ((rows[6] & rows[7]) | (rows[6] & rows[8]) | (rows[7] & rows[8])) << 1;

  assign sum_2a = sum_1a ^ carry_1a ^ sum_1b;
  assign carry_2a = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;
  assign sum_2b = carry_1b ^ sum_1c ^ carry_1c;
  assign carry_2b = ((carry_1b & sum_1c) | (carry_1b & carry_1c) | (sum_1c & carry_1c)) << 1;

  assign sum_3 = sum_2a ^ carry_2a ^ sum_2b;
  assign carry_3 = ((sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b)) << 1;

  assign sum_4 = sum_3 ^ carry_3 ^ carry_2b;
  assign carry_4 = ((sum_3 & carry_3) | (sum_3 & carry_2b) | (carry_3 & carry_2b)) << 1;

  // Stage one
  logic [31:0] sum_q;
  logic [31:0] carry_q;
  logic        partial_clk;

  spb_clock_gate u_partial_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    sum_q <= sum_4;
    carry_q <= carry_4;
  end

  // Stage two
  logic product_clk;

  spb_clock_gate u_product_gate (
    .clk(clk),
    .enable(partial_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= sum_q + carry_q;
  end

endmodule
