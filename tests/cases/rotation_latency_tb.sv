// Driver of the rotation latency script: times each pair from its crossing register to its point
`timescale 1ns/1ps

module rotation_latency_tb;

  localparam int PAIRS = 400;
  localparam int MODULES = 64;
  localparam int TIMEOUT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.158 clk = ~clk;

  // Crossing register, loaded at the same edge as the bank addresses as in the pair issue
  logic        next_valid = 1'b0;
  logic [8:0]  next_module = '0;
  logic [15:0] next_u = '0;
  logic [15:0] next_v = '0;
  logic [3:0]  next_flags = '0;
  logic        crossing_valid;
  logic [15:0] crossing_u;
  logic [15:0] crossing_v;
  logic [3:0]  crossing_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_valid <= 1'b0;
    end else begin
      crossing_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      crossing_u <= next_u;
      crossing_v <= next_v;
      crossing_flags <= next_flags;
    end
  end

  // Table port
  logic [2:0]  tbl_bank_req = '0;
  logic        tbl_we = 1'b0;
  logic [8:0]  tbl_addr = '0;
  logic [63:0] tbl_wdata = '0;
  logic [63:0] tbl_bm = '0;

  logic        bank_x_men, bank_x_wen, bank_x_ren;
  logic        bank_y_men, bank_y_wen, bank_y_ren;
  logic        bank_z_men, bank_z_wen, bank_z_ren;
  logic [8:0]  bank_x_addr, bank_y_addr, bank_z_addr;
  logic [63:0] bank_x_din, bank_y_din, bank_z_din;
  logic [63:0] bank_x_bm, bank_y_bm, bank_z_bm;
  logic [63:0] bank_x_dout_q, bank_y_dout_q, bank_z_dout_q;
  logic        result_valid;
  logic [63:0] result_data;
  logic        ev_point;
  logic        ev_saturated;
  logic        back_idle;

  spb_rotation u_rotation (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .read_valid(next_valid),
    .read_module(next_module),
    .crossing_valid(crossing_valid),
    .crossing_u(crossing_u),
    .crossing_v(crossing_v),
    .crossing_last(crossing_flags[0]),
    .crossing_overflow(crossing_flags[1]),
    .crossing_pruned(crossing_flags[3]),
    .crossing_saturated(crossing_flags[2]),
    .tbl_bank_req(tbl_bank_req),
    .tbl_we(tbl_we),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_bm(tbl_bm),
    .bank_x_men(bank_x_men),
    .bank_x_wen(bank_x_wen),
    .bank_x_ren(bank_x_ren),
    .bank_x_addr(bank_x_addr),
    .bank_x_din(bank_x_din),
    .bank_x_bm(bank_x_bm),
    .bank_x_dout_q(bank_x_dout_q),
    .bank_y_men(bank_y_men),
    .bank_y_wen(bank_y_wen),
    .bank_y_ren(bank_y_ren),
    .bank_y_addr(bank_y_addr),
    .bank_y_din(bank_y_din),
    .bank_y_bm(bank_y_bm),
    .bank_y_dout_q(bank_y_dout_q),
    .bank_z_men(bank_z_men),
    .bank_z_wen(bank_z_wen),
    .bank_z_ren(bank_z_ren),
    .bank_z_addr(bank_z_addr),
    .bank_z_din(bank_z_din),
    .bank_z_bm(bank_z_bm),
    .bank_z_dout_q(bank_z_dout_q),
    .result_valid(result_valid),
    .result_data(result_data),
    .ev_point(ev_point),
    .ev_saturated(ev_saturated),
    .issue_busy(1'b0),
    .back_idle(back_idle)
  );

  spb_sram_1p512x64 u_bank_x_sram (
    .clk(clk), .scan_en(1'b0),
    .men(bank_x_men), .wen(bank_x_wen), .ren(bank_x_ren), .addr(bank_x_addr),
    .din(bank_x_din), .bm(bank_x_bm), .dout_q(bank_x_dout_q),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
    .bist_addr(9'd0), .bist_din(64'd0), .bist_bm(64'd0)
  );

  spb_sram_1p512x64 u_bank_y_sram (
    .clk(clk), .scan_en(1'b0),
    .men(bank_y_men), .wen(bank_y_wen), .ren(bank_y_ren), .addr(bank_y_addr),
    .din(bank_y_din), .bm(bank_y_bm), .dout_q(bank_y_dout_q),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
    .bist_addr(9'd0), .bist_din(64'd0), .bist_bm(64'd0)
  );

  spb_sram_1p512x64 u_bank_z_sram (
    .clk(clk), .scan_en(1'b0),
    .men(bank_z_men), .wen(bank_z_wen), .ren(bank_z_ren), .addr(bank_z_addr),
    .din(bank_z_din), .bm(bank_z_bm), .dout_q(bank_z_dout_q),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
    .bist_addr(9'd0), .bist_din(64'd0), .bist_bm(64'd0)
  );

  // Expected point
  // acc = T x 2^15 + RU x u + RV x v, rounded half up and saturated to 20 bits
  function automatic logic [20:0] axis(input logic [63:0] word, input logic [15:0] u, input logic [15:0] v);
    longint acc;
    longint rounded;
    logic   clipped;
    acc = longint'($signed(word[55:32])) * 32768 + longint'($signed(word[15:0])) * longint'($signed(u)) + longint'($signed(word[31:16])) * longint'($signed(v));
    rounded = (acc + 16384) >>> 15;
    clipped = 1'b0;
    if (rounded > 524287) begin
      rounded = 524287;
      clipped = 1'b1;
    end
    if (rounded < -524288) begin
      rounded = -524288;
      clipped = 1'b1;
    end
    return {clipped, rounded[19:0]};
  endfunction

  logic [63:0] words [3][MODULES];
  logic [63:0] expected [PAIRS];
  int          load_edge [PAIRS];
  int          latency [PAIRS];

  function automatic logic [63:0] point(input int module_number, input logic [15:0] u, input logic [15:0] v, input logic [3:0] flags);
    logic [20:0] x;
    logic [20:0] y;
    logic [20:0] z;
    x = axis(words[0][module_number], u, v);
    y = axis(words[1][module_number], u, v);
    z = axis(words[2][module_number], u, v);
    return {flags[3], flags[2] | x[20] | y[20] | z[20], flags[1], flags[0], z[19:0], y[19:0], x[19:0]};
  endfunction

  // Edge count and point search
  // A pair's point is found at the first edge after its crossing edge at which the point
  // register holds its expected word, so the timing comes from the data and not from a valid.
  int cycle = 0;
  int sent = 0;
  int oldest = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (next_valid) begin
      load_edge[sent] = cycle;
      sent = sent + 1;
    end
    #1;
    for (int k = oldest; k < sent; k++) begin
      if (latency[k] < 0 && result_data === expected[k] && cycle > load_edge[k]) begin
        latency[k] = cycle - load_edge[k];
        if (!result_valid) begin
          errors = errors + 1;
          $display("pair %0d: point word without point_valid", k);
        end
      end
    end
    while (oldest < sent && latency[oldest] >= 0) begin
      oldest = oldest + 1;
    end
    if (oldest < sent && cycle - load_edge[oldest] > TIMEOUT) begin
      errors = errors + 1;
      $display("pair %0d: no point after %0d edges", oldest, TIMEOUT);
      latency[oldest] = TIMEOUT;
    end
  end

  task automatic table_write(input int bank, input int address, input logic [63:0] word);
    for (int half = 0; half < 2; half++) begin
      tbl_bank_req = 3'(1 << bank);
      tbl_we = 1'b1;
      tbl_addr = 9'(address);
      tbl_wdata = half ? {word[63:32], word[63:32]} : {word[31:0], word[31:0]};
      tbl_bm = half ? 64'hffff_ffff_0000_0000 : 64'h0000_0000_ffff_ffff;
      @(posedge clk);
      #1;
      tbl_bank_req = '0;
      tbl_we = 1'b0;
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    int minimum;
    int maximum;
    int found;
    logic [15:0] u;
    logic [15:0] v;
    logic [3:0]  flags;
    int          module_number;
    logic        unique_word;

    for (int k = 0; k < PAIRS; k++) begin
      latency[k] = -1;
    end
    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    // Banks: Q1.15 coefficients of any value, translations mostly inside 20 bits
    for (int bank = 0; bank < 3; bank++) begin
      for (int m = 0; m < MODULES; m++) begin
        words[bank][m] = {$urandom, $urandom};
        if (m % 8 != 7) begin
          words[bank][m][55:32] = 24'($urandom_range(0, 800000)) - 24'd400000;
        end
        table_write(bank, m, words[bank][m]);
      end
    end

    // Pairs, back to back or with gaps of up to four cycles
    for (int k = 0; k < PAIRS; k++) begin
      unique_word = 1'b0;
      while (!unique_word) begin
        module_number = $urandom_range(0, MODULES - 1);
        u = 16'(($urandom_range(0, 4095) - 2048) * 8);
        v = 16'($urandom);
        flags = 4'($urandom);
        expected[k] = point(module_number, u, v, flags);
        unique_word = 1'b1;
        for (int j = (k > 16 ? k - 16 : 0); j < k; j++) begin
          if (expected[j] === expected[k]) begin
            unique_word = 1'b0;
          end
        end
      end
      next_valid = 1'b1;
      next_module = 9'(module_number);
      next_u = u;
      next_v = v;
      next_flags = flags;
      @(posedge clk);
      #1;
      next_valid = 1'b0;
      next_module = 9'($urandom);
      if ($urandom_range(0, 2) == 0) begin
        repeat ($urandom_range(1, 4)) @(posedge clk);
        #1;
      end
    end
    repeat (TIMEOUT + 2) @(posedge clk);
    #2;

    minimum = 1000;
    maximum = 0;
    found = 0;
    for (int k = 0; k < PAIRS; k++) begin
      if (latency[k] >= 0) begin
        found = found + 1;
        if (latency[k] < minimum) minimum = latency[k];
        if (latency[k] > maximum) maximum = latency[k];
      end
    end
    $display("LATENCY pairs %0d found %0d minimum %0d maximum %0d errors %0d", PAIRS, found, minimum, maximum, errors);
    $finish;
  end

endmodule
