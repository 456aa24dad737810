// Rotation array. Each issued pair reads its module's coefficient word from banks X, Y and Z, and
// for each axis the array forms T x 2^15 + RU x u + RV x v with two of the six multipliers, rounds
// half up, saturates to 20 bits and loads the point register. The pipeline never stalls, so a point
// leaves exactly 7 cycles after its crossing register was loaded. The bank ports also serve the
// control's table accesses, which come only while the pipeline is idle.

module spb_rotation (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic [8:0]  read_module,
  input  logic        crossing_valid,
  input  logic [15:0] crossing_u,
  input  logic [15:0] crossing_v,
  input  logic        crossing_last,
  input  logic        crossing_overflow,
  input  logic        crossing_pruned,
  input  logic        crossing_saturated,

  input  logic [2:0]  tbl_bank_req,
  input  logic        tbl_we,
  input  logic [8:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  input  logic [63:0] tbl_bm,

  output logic        bank_x_men,
  output logic        bank_x_wen,
  output logic        bank_x_ren,
  output logic [8:0]  bank_x_addr,
  output logic [63:0] bank_x_din,
  output logic [63:0] bank_x_bm,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] bank_x_dout_q,
  // verilator lint_on UNUSEDSIGNAL

  output logic        bank_y_men,
  output logic        bank_y_wen,
  output logic        bank_y_ren,
  output logic [8:0]  bank_y_addr,
  output logic [63:0] bank_y_din,
  output logic [63:0] bank_y_bm,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] bank_y_dout_q,
  // verilator lint_on UNUSEDSIGNAL

  output logic        bank_z_men,
  output logic        bank_z_wen,
  output logic        bank_z_ren,
  output logic [8:0]  bank_z_addr,
  output logic [63:0] bank_z_din,
  output logic [63:0] bank_z_bm,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] bank_z_dout_q,
  // verilator lint_on UNUSEDSIGNAL

  output logic        result_valid,
  output logic [63:0] result_data,
  output logic        ev_point,
  output logic        ev_saturated,

  input  logic        issue_busy,
  output logic        back_idle
);

  localparam int LATENCY = 7;
  localparam int LATENCY_LIMIT = 9;

  // Bank ports
  // Table requests arrive one at a time and only while no pair is in flight, so the three
  // address registers share one multiplexer. Write data and mask are only used by table writes,
  // and one register pair drives all three banks.
  logic        table_request;
  logic [8:0]  address_next;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        write_clk;

  assign table_request = |tbl_bank_req;
  assign address_next = table_request ? tbl_addr : read_module;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_x_men <= 1'b0;
      bank_x_wen <= 1'b0;
      bank_x_ren <= 1'b0;
      bank_y_men <= 1'b0;
      bank_y_wen <= 1'b0;
      bank_y_ren <= 1'b0;
      bank_z_men <= 1'b0;
      bank_z_wen <= 1'b0;
      bank_z_ren <= 1'b0;
    end else begin
      bank_x_men <= read_valid | tbl_bank_req[0];
      bank_x_wen <= tbl_bank_req[0] & tbl_we;
      bank_x_ren <= read_valid | (tbl_bank_req[0] & ~tbl_we);
      bank_y_men <= read_valid | tbl_bank_req[1];
      bank_y_wen <= tbl_bank_req[1] & tbl_we;
      bank_y_ren <= read_valid | (tbl_bank_req[1] & ~tbl_we);
      bank_z_men <= read_valid | tbl_bank_req[2];
      bank_z_wen <= tbl_bank_req[2] & tbl_we;
      bank_z_ren <= read_valid | (tbl_bank_req[2] & ~tbl_we);
    end
  end

  always_ff @(posedge clk) begin
    bank_x_addr <= address_next;
    bank_y_addr <= address_next;
    bank_z_addr <= address_next;
  end

  spb_clock_gate u_write_gate (
    .clk(clk),
    .enable(table_request & tbl_we),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= tbl_wdata;
    write_mask <= tbl_bm;
  end

  assign bank_x_din = write_data;
  assign bank_y_din = write_data;
  assign bank_z_din = write_data;
  assign bank_x_bm = write_mask;
  assign bank_y_bm = write_mask;
  assign bank_z_bm = write_mask;

  // Checks stay quiet until the first reset, because the core reset comes from a flop and can
  // start high. The flop is only read by the checks, so synthesis removes it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(read_valid && table_request));
      assert ((tbl_bank_req & (tbl_bank_req - 3'd1)) == 3'd0);
    end
  end

  // Stage valids
  // valid[n] is high after edge n of a pair, edge 0 being the crossing register.
  logic [LATENCY:1] valid;
  logic [LATENCY:1] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], crossing_valid};
    end
  end

  spb_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(crossing_valid),
    .test_enable(scan_en),
    .gated_clk(stage_clk[1])
  );

  for (genvar n = 2; n <= LATENCY; n++) begin : g_stage_gate
    spb_clock_gate u_gate (
      .clk(clk),
      .enable(valid[n-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[n])
    );
  end

  // Edges 1 and 2, crossing delayed beside the bank read
  logic [15:0] u_1;
  logic [15:0] v_1;
  logic [3:0]  flags_1;
  logic [15:0] u_2;
  logic [15:0] v_2;
  logic [3:0]  flags_2;

  always_ff @(posedge stage_clk[1]) begin
    u_1 <= crossing_u;
    v_1 <= crossing_v;
    flags_1 <= {crossing_pruned, crossing_saturated, crossing_overflow, crossing_last};
  end

  always_ff @(posedge stage_clk[2]) begin
    u_2 <= u_1;
    v_2 <= v_1;
    flags_2 <= flags_1;
  end

  // Edge 3, multiplier operands
  logic signed [15:0] u_3;
  logic signed [15:0] v_3;
  logic [3:0]         flags_3;

  always_ff @(posedge stage_clk[3]) begin
    u_3 <= u_2;
    v_3 <= v_2;
    flags_3 <= flags_2;
  end

  // Edges 4 and 5, flags beside the multipliers
  logic [3:0] flags_4;
  logic [3:0] flags_5;
  logic [3:0] flags_6;

  always_ff @(posedge stage_clk[4]) begin
    flags_4 <= flags_3;
  end

  always_ff @(posedge stage_clk[5]) begin
    flags_5 <= flags_4;
  end

  always_ff @(posedge stage_clk[6]) begin
    flags_6 <= flags_5;
  end

  // Axes
  // The coefficient words are the wrappers' read data registers: RU [15:0], RV [31:16], T [55:32].
  logic [2:0][63:0] coefficients;
  logic [2:0][19:0] coordinate;
  logic [2:0]       clipped;

  assign coefficients = {bank_z_dout_q, bank_y_dout_q, bank_x_dout_q};

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic signed [15:0] rotation_u_3;
    logic signed [15:0] rotation_v_3;
    logic signed [23:0] translation_3;
    logic signed [23:0] translation_4;
    logic signed [23:0] translation_5;
    logic signed [31:0] product_u;
    logic signed [31:0] product_v;
    logic signed [24:0] rounded;
    logic signed [24:0] rounded_6;

    always_ff @(posedge stage_clk[3]) begin
      rotation_u_3 <= coefficients[axis][15:0];
      rotation_v_3 <= coefficients[axis][31:16];
      translation_3 <= coefficients[axis][55:32];
    end

    spb_multiplier u_multiplier_u (
      .clk(clk),
      .scan_en(scan_en),
      .operand_valid(valid[3]),
      .partial_valid(valid[4]),
      .multiplicand(rotation_u_3),
      .multiplier(u_3),
      .product(product_u)
    );

    spb_multiplier u_multiplier_v (
      .clk(clk),
      .scan_en(scan_en),
      .operand_valid(valid[3]),
      .partial_valid(valid[4]),
      .multiplicand(rotation_v_3),
      .multiplier(v_3),
      .product(product_v)
    );

    always_ff @(posedge stage_clk[4]) begin
      translation_4 <= translation_3;
    end

    always_ff @(posedge stage_clk[5]) begin
      translation_5 <= translation_4;
    end

    // Edge 6, translation plus both products
    // The 2^14 of the rounding is added here too, and only bits [39:15] of the 40-bit sum are
    // kept, which is floor((acc + 2^14) / 2^15).
    assign rounded = 25'(((40'(translation_5) <<< 15) + 40'(product_u) + 40'(product_v) + 40'sd16384) >>> 15);

    always_ff @(posedge stage_clk[6]) begin
      rounded_6 <= rounded;
    end

    // Edge 7, saturation
    assign clipped[axis] = (rounded_6[24:19] != {6{rounded_6[19]}});
    assign coordinate[axis] = !clipped[axis] ? rounded_6[19:0] : (rounded_6[24] ? 20'h80000 : 20'h7ffff);
  end

  // Point word: PRUNED, SATURATED, OVERFLOW, LAST, z, y, x
  always_ff @(posedge stage_clk[7]) begin
    result_data <= {flags_6[3], flags_6[2] | (|clipped), flags_6[1], flags_6[0], coordinate[2], coordinate[1], coordinate[0]};
  end

  assign result_valid = valid[LATENCY];
  assign ev_point = valid[LATENCY];
  assign ev_saturated = valid[LATENCY] & result_data[62];
  assign back_idle = ~issue_busy & ~(|valid);

  // Latency check
  // The check keeps its own history of crossings, reset with the pipeline, and expects each one
  // back with its flags exactly LATENCY edges later.
  logic [LATENCY-1:0][3:0] crossing_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_history <= '0;
    end else begin
      crossing_history <= {crossing_history[LATENCY-2:0], {crossing_valid, crossing_pruned, crossing_overflow, crossing_last}};
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (LATENCY <= LATENCY_LIMIT);
      assert (result_valid == crossing_history[LATENCY-1][3]);
      assert (!result_valid || ({result_data[63], result_data[61:60]} == crossing_history[LATENCY-1][2:0]));
    end
  end

endmodule
