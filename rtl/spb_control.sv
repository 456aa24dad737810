// Core side of the register interface, with the configuration registers, the event counters and
// table access. A request is acted on only when it rises after the core has seen it low. Its held
// fields are copied into core registers and decoded in the next cycle, and the answer is placed in
// the held read data and error flops before the acknowledge rises. A table access passes a one-cycle
// request to the unit that owns the SRAM and samples the SRAM's read data register four edges later.

module spb_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic [15:2] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  input  logic        req_write,
  output logic        ack,
  output logic        busy,
  output logic        core_ready,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  output logic        enable,
  output logic [3:0]  threshold,
  output logic [69:0] bounds,
  output logic [63:0] kconst,

  output logic        tbl_overlap_req,
  output logic [2:0]  tbl_bank_req,
  output logic        tbl_we,
  output logic [8:0]  tbl_addr,
  output logic [63:0] tbl_wdata,
  output logic [63:0] tbl_bm,
  input  logic [31:0] overlap_dout_q,
  input  logic [63:0] bank_x_dout_q,
  input  logic [63:0] bank_y_dout_q,
  input  logic [63:0] bank_z_dout_q,

  input  logic        ev_point,
  input  logic        ev_saturated,
  input  logic        ev_module,
  input  logic        ev_mismatch,
  input  logic        ev_pair_drops,
  input  logic [8:0]  pair_drops_count,
  input  logic        axial_ev_overflow,
  input  logic        stereo_ev_overflow,
  input  logic        axial_ev_protocol_error,
  input  logic        stereo_ev_protocol_error,
  input  logic        seq_idle,
  input  logic        back_idle,
  input  logic        axial_empty,
  input  logic        stereo_empty,
  input  logic        bist_active
);

  // request handshake
  logic req_sync;
  logic start;
  logic execute_q;
  logic [3:0] table_wait_q;
  logic sample;
  logic answer;
  logic table_go;

  spb_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk(clk),
    .rst_n(port_rst_n),
    .d(req),
    .q(req_sync)
  );

  assign start = core_ready & req_sync & ~busy;
  assign sample = table_wait_q[3];
  assign answer = (execute_q & ~table_go) | sample;

  // busy covers an access from its start until the acknowledge falls. An APB side restarted by its
  // own reset waits for it, so it cannot load new held fields while the core still works on a request.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      core_ready <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
      execute_q <= 1'b0;
      table_wait_q <= 4'd0;
    end else begin
      core_ready <= core_ready | ~req_sync;
      busy <= start | (busy & ~(ack & ~req_sync));
      ack <= ack ? req_sync : answer;
      execute_q <= start;
      table_wait_q <= {table_wait_q[2:0], table_go};
    end
  end

  // request copy
  logic        capture_clk;
  logic [15:2] addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  strb_q;
  logic        write_q;

  spb_clock_gate u_capture_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    addr_q <= req_addr;
    wdata_q <= req_wdata;
    strb_q <= req_strb;
    write_q <= req_write;
  end

  // address decode
  logic       register_page;
  logic [5:0] index;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_threshold;
  logic [6:0] hit_bound;
  logic [7:0] hit_kconst;
  logic [6:0] hit_counter;
  logic       table_overlap;
  logic [2:0] table_bank;
  logic       table_hit;
  logic       register_hit;
  logic       config_hit;

  assign register_page = addr_q[15:8] == 8'd0;
  assign index = addr_q[7:2];
  assign hit_ctrl = register_page & (index == 6'd0);
  assign hit_status = register_page & (index == 6'd1);
  assign hit_threshold = register_page & (index == 6'd2);

  for (genvar i = 0; i < 7; i++) begin : g_bound_hit
    assign hit_bound[i] = register_page & (index == 6'(4 + i));
    assign hit_counter[i] = register_page & (index == 6'(32 + i));
  end

  for (genvar i = 0; i < 8; i++) begin : g_kconst_hit
    assign hit_kconst[i] = register_page & (index == 6'(16 + i));
  end

  assign table_overlap = addr_q[15:11] == 5'b00100;
  assign table_bank[0] = addr_q[15:12] == 4'b0100;
  assign table_bank[1] = addr_q[15:12] == 4'b0110;
  assign table_bank[2] = addr_q[15:12] == 4'b1000;
  assign table_hit = table_overlap | (table_bank != 3'd0);
  assign config_hit = hit_threshold | (hit_bound != 7'd0) | (hit_kconst != 8'd0);
  assign register_hit = hit_ctrl | hit_status | config_hit | (hit_counter != 7'd0);

  // access rules
  logic alive_q;
  logic idle_q;
  logic empty_q;
  logic config_open;
  logic write_ctrl;
  logic write_config;
  logic refused;
  logic cut_q;

  // alive_q is low while the core is in reset, BIST included, and for the first cycle after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_q <= 1'b0;
      idle_q <= 1'b1;
      empty_q <= 1'b1;
    end else begin
      alive_q <= 1'b1;
      idle_q <= seq_idle & back_idle;
      empty_q <= axial_empty & stereo_empty;
    end
  end

  assign config_open = alive_q & ~enable & idle_q;
  assign write_ctrl = execute_q & write_q & hit_ctrl & alive_q;
  assign write_config = execute_q & write_q & config_hit & config_open;
  assign table_go = execute_q & table_hit & config_open;

  always_comb begin
    if (table_hit) begin
      refused = ~config_open;
    end else if (!write_q) begin
      refused = ~register_hit;
    end else if (hit_ctrl) begin
      refused = ~alive_q;
    end else if (config_hit) begin
      refused = ~config_open;
    end else begin
      refused = 1'b1;
    end
  end

  // A core reset during a table access may have cut it, so its answer becomes an error.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      cut_q <= 1'b0;
    end else begin
      cut_q <= ~start & (cut_q | ~alive_q);
    end
  end

  // The gated registers below are also clocked during reset. The core reset comes from a flop, so
  // in simulation it may never show a falling edge, and a flop whose clock is gated would keep
  // its start value.
  logic reset_clock;

  assign reset_clock = ~rst_n;

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      threshold <= 4'd0;
    end else begin
      if (write_ctrl && strb_q[0]) begin
        enable <= wdata_q[0];
      end
      if (write_config && hit_threshold && strb_q[0]) begin
        threshold <= wdata_q[3:0];
      end
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_bound
    logic       low_clk;
    logic       high_clk;
    logic [7:0] low_q;
    logic [1:0] high_q;

    spb_clock_gate u_low_gate (
      .clk(clk),
      .enable(reset_clock | (write_config & hit_bound[i] & strb_q[0])),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    spb_clock_gate u_high_gate (
      .clk(clk),
      .enable(reset_clock | (write_config & hit_bound[i] & strb_q[1])),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_q <= 8'hFF;
      end else begin
        low_q <= wdata_q[7:0];
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_q <= 2'h3;
      end else begin
        high_q <= wdata_q[9:8];
      end
    end

    assign bounds[10*i+9:10*i] = {high_q, low_q};
  end

  for (genvar i = 0; i < 8; i++) begin : g_kconst
    logic       kconst_clk;
    logic [7:0] value_q;

    spb_clock_gate u_gate (
      .clk(clk),
      .enable(reset_clock | (write_config & hit_kconst[i] & strb_q[0])),
      .test_enable(scan_en),
      .gated_clk(kconst_clk)
    );

    always_ff @(posedge kconst_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= 8'd0;
      end else begin
        value_q <= wdata_q[7:0];
      end
    end

    assign kconst[8*i+7:8*i] = value_q;
  end

  // event registers
  logic       point_q;
  logic       saturated_q;
  logic       module_q;
  logic       mismatch_q;
  logic [8:0] drops_q;
  logic [1:0] overflow_q;
  logic [1:0] protocol_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_q <= 1'b0;
      saturated_q <= 1'b0;
      module_q <= 1'b0;
      mismatch_q <= 1'b0;
      drops_q <= 9'd0;
      overflow_q <= 2'd0;
      protocol_q <= 2'd0;
    end else begin
      point_q <= ev_point;
      saturated_q <= ev_saturated;
      module_q <= ev_module;
      mismatch_q <= ev_mismatch;
      drops_q <= pair_drops_count & {9{ev_pair_drops}};
      overflow_q <= {1'b0, axial_ev_overflow} + {1'b0, stereo_ev_overflow};
      protocol_q <= {1'b0, axial_ev_protocol_error} + {1'b0, stereo_ev_protocol_error};
    end
  end

  // counters, in register order from POINTS
  logic [6:0][8:0]  increment;
  logic [6:0][31:0] counts;

  assign increment[0] = {8'd0, point_q};
  assign increment[1] = {8'd0, module_q};
  assign increment[2] = drops_q;
  assign increment[3] = {7'd0, overflow_q};
  assign increment[4] = {7'd0, protocol_q};
  assign increment[5] = {8'd0, mismatch_q};
  assign increment[6] = {8'd0, saturated_q};

  for (genvar k = 0; k < 7; k++) begin : g_counter
    logic [32:0] sum;
    logic        count_clk;
    logic [31:0] value_q;

    assign sum = {1'b0, value_q} + {24'd0, increment[k]};

    spb_clock_gate u_gate (
      .clk(clk),
      .enable(reset_clock | write_ctrl | (increment[k] != 9'd0)),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= 32'd0;
      end else if (write_ctrl) begin
        value_q <= 32'd0;
      end else if (sum[32]) begin
        value_q <= 32'hFFFF_FFFF;
      end else begin
        value_q <= sum[31:0];
      end
    end

    assign counts[k] = value_q;
  end

  // register read
  logic [31:0] register_data;

  always_comb begin
    register_data = 32'd0;
    if (hit_ctrl) begin
      register_data[0] = enable;
    end
    if (hit_status) begin
      register_data[3:0] = {empty_q, bist_active, enable, idle_q};
    end
    if (hit_threshold) begin
      register_data[3:0] = threshold;
    end
    for (int i = 0; i < 7; i++) begin
      if (hit_bound[i]) begin
        register_data[9:0] = bounds[10*i+:10];
      end
      if (hit_counter[i]) begin
        register_data = counts[i];
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (hit_kconst[i]) begin
        register_data[7:0] = kconst[8*i+:8];
      end
    end
  end

  // table access
  logic high_half;
  logic [31:0] strobe_mask;
  logic [63:0] bank_word;
  logic [31:0] table_data;

  assign high_half = ~table_overlap & addr_q[2];
  assign tbl_we = write_q;
  assign tbl_addr = table_overlap ? addr_q[10:2] : addr_q[11:3];
  assign tbl_wdata = {wdata_q, wdata_q};
  assign strobe_mask = {{8{strb_q[3]}}, {8{strb_q[2]}}, {8{strb_q[1]}}, {8{strb_q[0]}}};
  assign tbl_bm = {strobe_mask & {32{high_half}}, strobe_mask & {32{~high_half}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_overlap_req <= 1'b0;
      tbl_bank_req <= 3'd0;
    end else begin
      tbl_overlap_req <= table_go & table_overlap;
      tbl_bank_req <= table_bank & {3{table_go}};
    end
  end

  always_comb begin
    case (table_bank)
      3'b001: bank_word = bank_x_dout_q;
      3'b010: bank_word = bank_y_dout_q;
      default: bank_word = bank_z_dout_q;
    endcase
    if (table_overlap) begin
      table_data = overlap_dout_q;
    end else if (high_half) begin
      table_data = bank_word[63:32];
    end else begin
      table_data = bank_word[31:0];
    end
  end

  // held answer
  logic answer_clk;

  spb_clock_gate u_answer_gate (
    .clk(clk),
    .enable(answer),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (sample) begin
      rsp_rdata <= (write_q || cut_q || !alive_q) ? 32'd0 : table_data;
      rsp_error <= cut_q | ~alive_q;
    end else begin
      rsp_rdata <= (write_q || refused) ? 32'd0 : register_data;
      rsp_error <= refused;
    end
  end

endmodule
