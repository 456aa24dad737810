// Overlap lookup: module type, overlap table read and lane operands
//
// For every axial cluster read from the buffer, the module type (the number of bounds that the
// module number reaches) and the coarse centroid Ca[11:6] address the overlap table. Two cycles
// later the entry turns into the absolute window Ca + LO .. Ca + HI, clipped to the centroid range,
// which is registered once per four lanes. Table accesses from control take the same address, data
// and enable registers while the pipeline is disabled and idle.
//
// The charge test 8|Qa - Qs| <= T(Qa + Qs) passes exactly for Qs in an interval around Qa, so the
// lanes only compare Qs against its two ends. For T below 8 the ends are
// Qa - floor(2T Qa / (8 + T)) and Qa + floor(2T Qa / (8 - T)), the upper one clipped at 255. For T
// of 8 or more every Qs passes. The two divisions take four restoring steps in each of the two
// cycles that the table read lasts.
module spb_overlap_lookup #(
    parameter int COPIES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic [3:0]           threshold,
    input  logic [69:0]          bounds,

    input  logic                 tbl_overlap_req,
    input  logic                 tbl_we,
    input  logic [8:0]           tbl_addr,
    input  logic [31:0]          tbl_wdata,
    input  logic [31:0]          tbl_bm,

    output logic                 overlap_men,
    output logic                 overlap_wen,
    output logic                 overlap_ren,
    output logic [8:0]           overlap_addr,
    output logic [31:0]          overlap_din,
    output logic [31:0]          overlap_bm,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]          overlap_dout_q,
    // verilator lint_on UNUSEDSIGNAL

    input  logic                 lookup_valid,
    input  logic [8:0]           lookup_module,
    input  logic [19:0]          axial_word,

    output logic [COPIES*12-1:0] window_low,
    output logic [COPIES*12-1:0] window_high,
    output logic [COPIES-1:0]    window_empty,
    output logic [COPIES*8-1:0]  window_charge_low,
    output logic [COPIES*8-1:0]  window_charge_high,
    output logic [11:0]          window_axial,
    output logic [2:0]           window_type
);

  // One restoring division step for quotient bit `bit_index`. The remainder is below
  // divisor * 2^(bit_index + 1), so only five of its bits take part.
  function automatic logic [12:0] divide_step(input logic [11:0] remainder, input logic [3:0] divisor, input int bit_index);
    logic [4:0]  upper;
    logic [4:0]  difference;
    logic        taken;
    logic [11:0] result;

    upper = 5'(remainder >> bit_index);
    taken = upper >= {1'b0, divisor};
    difference = upper - {1'b0, divisor};
    result = remainder & ~(12'h01F << bit_index);
    result = result | (12'(difference) << bit_index);
    divide_step = taken ? {1'b1, result} : {1'b0, remainder};
  endfunction

  // module type
  logic [6:0] bound_reached;
  logic [2:0] module_type;

  for (genvar i = 0; i < 7; i++) begin : g_bound
    assign bound_reached[i] = {1'b0, lookup_module} >= bounds[10*i+9:10*i];
  end

  always_comb begin
    module_type = 3'd0;
    for (int i = 0; i < 7; i++) begin
      module_type = module_type + {2'd0, bound_reached[i]};
    end
  end

  // table address, pipeline reads or control access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overlap_men <= 1'b0;
      overlap_wen <= 1'b0;
      overlap_ren <= 1'b0;
    end else begin
      overlap_men <= tbl_overlap_req | lookup_valid;
      overlap_wen <= tbl_overlap_req & tbl_we;
      overlap_ren <= tbl_overlap_req ? ~tbl_we : lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    overlap_addr <= tbl_overlap_req ? tbl_addr : {module_type, axial_word[11:6]};
  end

  logic table_clk;

  spb_clock_gate u_table_gate (
      .clk        (clk),
      .enable     (tbl_overlap_req & tbl_we),
      .test_enable(scan_en),
      .gated_clk  (table_clk)
  );

  always_ff @(posedge table_clk) begin
    overlap_din <= tbl_wdata;
    overlap_bm  <= tbl_bm;
  end

  // axial cluster beside the table read
  logic [11:0] axial_address;
  logic [7:0]  charge_address;
  logic [2:0]  type_address;
  logic [10:0] product_address;
  logic [11:0] axial_read;
  logic [7:0]  charge_read;
  logic [2:0]  type_read;
  logic [11:0] axial_entry;
  logic [7:0]  charge_entry;
  logic [2:0]  type_entry;

  always_ff @(posedge clk) begin
    axial_address   <= axial_word[11:0];
    charge_address  <= axial_word[19:12];
    type_address    <= module_type;
    product_address <= axial_word[19:12] * threshold[2:0];
    axial_read      <= axial_address;
    charge_read     <= charge_address;
    type_read       <= type_address;
    axial_entry     <= axial_read;
    charge_entry    <= charge_read;
    type_entry      <= type_read;
  end

  // charge interval, divisions of 2T Qa by 8 + T and 8 - T
  logic [3:0]  divisor_low;
  logic [3:0]  divisor_high;
  logic [11:0] dividend;
  logic        quotient_overflow;
  logic [11:0] remainder_low [5];
  logic [11:0] remainder_high [5];
  logic [3:0]  quotient_low_upper;
  logic [3:0]  quotient_high_upper;
  logic [3:0]  quotient_low_lower;
  logic [3:0]  quotient_high_lower;
  logic [12:0] step_low [8];
  logic [12:0] step_high [8];

  assign divisor_low = {1'b1, threshold[2:0]};
  assign divisor_high = 4'd8 - {1'b0, threshold[2:0]};
  assign dividend = {product_address, 1'b0};
  assign quotient_overflow = dividend >= {divisor_high, 8'd0};

  always_comb begin
    remainder_low[0] = dividend;
    remainder_high[0] = dividend;
    for (int k = 0; k < 4; k++) begin
      step_low[k] = divide_step(remainder_low[k], divisor_low, 7 - k);
      step_high[k] = divide_step(remainder_high[k], divisor_high, 7 - k);
      remainder_low[k+1] = step_low[k][11:0];
      remainder_high[k+1] = step_high[k][11:0];
      quotient_low_upper[3-k] = step_low[k][12];
      quotient_high_upper[3-k] = step_high[k][12];
    end
  end

  logic [7:0] partial_low;
  logic [7:0] partial_high;
  logic [3:0] quotient_low_read;
  logic [3:0] quotient_high_read;
  logic       overflow_read;
  logic [11:0] remainder_low_read [5];
  logic [11:0] remainder_high_read [5];

  always_ff @(posedge clk) begin
    partial_low <= remainder_low[4][7:0];
    partial_high <= remainder_high[4][7:0];
    quotient_low_read <= quotient_low_upper;
    quotient_high_read <= quotient_high_upper;
    overflow_read <= quotient_overflow;
  end

  always_comb begin
    remainder_low_read[0] = {4'd0, partial_low};
    remainder_high_read[0] = {4'd0, partial_high};
    for (int k = 0; k < 4; k++) begin
      step_low[k+4] = divide_step(remainder_low_read[k], divisor_low, 3 - k);
      step_high[k+4] = divide_step(remainder_high_read[k], divisor_high, 3 - k);
      remainder_low_read[k+1] = step_low[k+4][11:0];
      remainder_high_read[k+1] = step_high[k+4][11:0];
      quotient_low_lower[3-k] = step_low[k+4][12];
      quotient_high_lower[3-k] = step_high[k+4][12];
    end
  end

  logic [7:0] quotient_low_entry;
  logic [7:0] quotient_high_entry;
  logic       overflow_entry;

  always_ff @(posedge clk) begin
    quotient_low_entry <= {quotient_low_read, quotient_low_lower};
    quotient_high_entry <= {quotient_high_read, quotient_high_lower};
    overflow_entry <= overflow_read;
  end

  logic [7:0] charge_low;
  logic [7:0] charge_high;
  logic [8:0] charge_sum;

  assign charge_sum = {1'b0, charge_entry} + {1'b0, quotient_high_entry};
  assign charge_low = threshold[3] ? 8'd0 : charge_entry - quotient_low_entry;
  assign charge_high = (threshold[3] || overflow_entry || charge_sum[8]) ? 8'd255 : charge_sum[7:0];

  // window, clipped to the centroid range
  logic [13:0] low_absolute;
  logic [13:0] high_absolute;
  logic [11:0] low_clipped;
  logic [11:0] high_clipped;
  logic        window_none;

  assign low_absolute = {2'b00, axial_entry} + {overlap_dout_q[12], overlap_dout_q[12:0]};
  assign high_absolute = {2'b00, axial_entry} + {overlap_dout_q[28], overlap_dout_q[28:16]};
  assign low_clipped = low_absolute[13] ? 12'd0 : low_absolute[11:0];
  assign high_clipped = high_absolute[12] ? 12'hFFF : high_absolute[11:0];
  assign window_none = high_absolute[13] | (~low_absolute[13] & low_absolute[12]);

  // The copies carry keep so that synthesis does not merge them back into one fan-out net.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic [11:0] low;
    logic [11:0] high;
    logic        none;
    logic [7:0]  charge_min;
    logic [7:0]  charge_max;

    (* keep *)
    always_ff @(posedge clk) begin
      low <= low_clipped;
      high <= high_clipped;
      none <= window_none;
      charge_min <= charge_low;
      charge_max <= charge_high;
    end

    assign window_low[12*c+11:12*c] = low;
    assign window_high[12*c+11:12*c] = high;
    assign window_empty[c] = none;
    assign window_charge_low[8*c+7:8*c] = charge_min;
    assign window_charge_high[8*c+7:8*c] = charge_max;
  end

  always_ff @(posedge clk) begin
    window_axial <= axial_entry;
    window_type  <= type_entry;
  end

endmodule
