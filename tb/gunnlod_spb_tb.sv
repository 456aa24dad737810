`timescale 1ns/1ps

// Top-level testbench of gunnlod_spb, checked against the reference model's case files
module gunnlod_spb_tb #(
  // Must equal the design's own lane count, which the bench cannot check. Sign-off refuses both an
  // override of the design's parameters and a reference into dut, so a run at another count must
  // set the design's value as well.
  parameter int LANES = 8
);

  // Registers and tables
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] THRESHOLD = 16'h0008;
  localparam logic [15:0] BOUND0 = 16'h0010;
  localparam logic [15:0] KCONST0 = 16'h0040;
  localparam logic [15:0] COUNTER0 = 16'h0080;
  localparam logic [15:0] OVERLAP = 16'h2000;
  localparam logic [15:0] BANK_X = 16'h4000;
  localparam int COUNTERS = 7;
  localparam int SETTINGS = 16;

  localparam logic [31:0] IDLE = 32'h1;
  localparam logic [31:0] ENABLE = 32'h2;
  localparam logic [31:0] BIST_ACTIVE = 32'h4;
  localparam logic [31:0] BUFFERS_EMPTY = 32'h8;

  // Case file sections and case flags
  localparam logic [7:0] SECTION_CASE = 8'h10;
  localparam logic [7:0] SECTION_REGISTERS = 8'h20;
  localparam logic [7:0] SECTION_HOLD_REGISTERS = 8'h21;
  localparam logic [7:0] SECTION_TABLES = 8'h30;
  localparam logic [7:0] SECTION_HOLD_TABLES = 8'h31;
  localparam logic [7:0] SECTION_AXIAL = 8'h40;
  localparam logic [7:0] SECTION_STEREO = 8'h41;
  localparam logic [7:0] SECTION_POINTS = 8'h50;
  localparam logic [7:0] SECTION_COUNTERS = 8'h60;
  localparam logic [7:0] SECTION_PREFIX = 8'h61;
  localparam logic [7:0] SECTION_END = 8'hF0;
  localparam int FLAG_BIST_LOAD = 1;
  localparam int FLAG_NO_COUNTERS = 4;

  localparam int IMAGE_WORDS = 131072;
  localparam int MAX_CASES = 13;
  localparam int APB_LIMIT = 16;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_THREE_OF_FOUR = 3;
  localparam int READY_BURSTS = 4;
  localparam int READY_NEVER = 5;
  localparam int READY_STALLS = 6;

  // Clocks, resets and pins
  real period_ns = 8.316;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  wire [31:0] axial_data;
  wire axial_valid;
  wire axial_ready;
  wire [31:0] stereo_data;
  wire stereo_valid;
  wire stereo_ready;
  wire [63:0] point_data;
  wire point_valid;
  logic point_ready = 1'b0;

  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [2:0] pprot = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  logic bist_en = 1'b0;
  logic [7:0] bist_men = '0;
  logic [7:0] bist_wen = '0;
  logic [7:0] bist_ren = '0;
  logic [8:0] bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  wire [63:0] bist_dout;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  gunnlod_spb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .axial_data(axial_data),
    .axial_valid(axial_valid),
    .axial_ready(axial_ready),
    .stereo_data(stereo_data),
    .stereo_valid(stereo_valid),
    .stereo_ready(stereo_ready),
    .point_data(point_data),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(bist_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #10 pclk = ~pclk;

  // Failures
  int failures = 0;
  longint cycle = 0;

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL after %0d failures", failures);
    $finish;
  endtask

  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL %s (core cycle %0d, %0t)", text, cycle, $realtime);
    if (failures >= 8)
      finish_run();
  endtask

  real limit_us = 3000.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Case files
  logic [63:0] image [IMAGE_WORDS];
  int case_count = 0;
  int case_flags [MAX_CASES] = '{default: 0};
  int registers_at [MAX_CASES] = '{default: 0};
  int registers_count [MAX_CASES] = '{default: 0};
  int tables_at [MAX_CASES] = '{default: 0};
  int tables_count [MAX_CASES] = '{default: 0};
  int hold_registers_at [MAX_CASES] = '{default: 0};
  int hold_registers_count [MAX_CASES] = '{default: 0};
  int hold_tables_at [MAX_CASES] = '{default: 0};
  int hold_tables_count [MAX_CASES] = '{default: 0};
  int axial_at [MAX_CASES] = '{default: 0};
  int axial_count [MAX_CASES] = '{default: 0};
  int stereo_at [MAX_CASES] = '{default: 0};
  int stereo_count [MAX_CASES] = '{default: 0};
  int prefix_at [MAX_CASES] = '{default: 0};
  int prefix_points [MAX_CASES] = '{default: 0};
  int points_at [MAX_CASES] = '{default: 0};
  int points_count [MAX_CASES] = '{default: 0};
  int counters_at [MAX_CASES] = '{default: 0};

  task automatic read_cases(input string name);
    string path;
    int at;
    int number;
    int count;
    bit done;
    path = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < IMAGE_WORDS; index++)
      image[index] = '0;
    $readmemh(path, image);
    at = 0;
    number = -1;
    done = 0;
    while (!done) begin
      count = int'(image[at][31:0]);
      case (image[at][63:56])
        SECTION_CASE: begin
          number++;
          case_flags[number] = int'(image[at][55:32]);
          hold_registers_count[number] = 0;
          hold_tables_count[number] = 0;
          prefix_at[number] = -1;
          at++;
        end
        SECTION_REGISTERS: begin
          registers_at[number] = at + 1;
          registers_count[number] = count;
          at += 1 + count;
        end
        SECTION_HOLD_REGISTERS: begin
          hold_registers_at[number] = at + 1;
          hold_registers_count[number] = count;
          at += 1 + count;
        end
        SECTION_TABLES: begin
          tables_at[number] = at + 1;
          tables_count[number] = count;
          at += 1 + 2 * count;
        end
        SECTION_HOLD_TABLES: begin
          hold_tables_at[number] = at + 1;
          hold_tables_count[number] = count;
          at += 1 + 2 * count;
        end
        SECTION_AXIAL: begin
          axial_at[number] = at + 1;
          axial_count[number] = count;
          at += 1 + count;
        end
        SECTION_STEREO: begin
          stereo_at[number] = at + 1;
          stereo_count[number] = count;
          at += 1 + count;
        end
        SECTION_PREFIX: begin
          prefix_at[number] = at + 1;
          prefix_points[number] = count;
          at += 1 + COUNTERS;
        end
        SECTION_POINTS: begin
          points_at[number] = at + 1;
          points_count[number] = count;
          at += 1 + count;
        end
        SECTION_COUNTERS: begin
          counters_at[number] = at + 1;
          at += 1 + COUNTERS;
        end
        SECTION_END: done = 1;
        default: begin
          fail($sformatf("%s: no section at word %0d (missing or damaged file)", path, at));
          finish_run();
        end
      endcase
      if (at >= IMAGE_WORDS || number >= MAX_CASES) begin
        fail($sformatf("%s: too large for the bench", path));
        finish_run();
      end
    end
    case_count = number + 1;
    $display("%s: %0d cases", path, case_count);
  endtask

  function automatic logic [31:0] case_register(input int number, input logic [15:0] address);
    for (int index = 0; index < registers_count[number]; index++)
      if (image[registers_at[number] + index][47:32] == address)
        return image[registers_at[number] + index][31:0];
    return '0;
  endfunction

  // Configuration registers in map order: THRESHOLD, BOUND0 to 6, KCONST0 to 7
  function automatic logic [15:0] setting_address(input int index);
    if (index == 0)
      return THRESHOLD;
    if (index < 8)
      return BOUND0 + 16'(4 * (index - 1));
    return KCONST0 + 16'(4 * (index - 8));
  endfunction

  function automatic logic [31:0] setting_mask(input int index);
    if (index == 0)
      return 32'hF;
    if (index < 8)
      return 32'h3FF;
    return 32'hFF;
  endfunction

  function automatic logic [31:0] setting_reset(input int index);
    return (index >= 1 && index < 8) ? 32'h3FF : 32'h0;
  endfunction

  // Point monitor and point_ready
  bit monitor_on = 0;
  bit points_forbidden = 0;
  bit quiet_check = 0;
  bit hold_armed = 0;
  int expect_at = 0;
  int expect_count = 0;
  int point_seen = 0;
  logic last_valid = 1'b0;
  logic last_ready = 1'b0;
  logic [63:0] last_data = '0;
  int ready_mode = READY_ALWAYS;
  int ready_low_percent = 0;
  int ready_pulses = 0;
  longint pop_cycle = 0;
  realtime pop_time = 0;

  int rate_first = -1;
  int rate_last = -1;
  longint rate_first_cycle = 0;
  longint rate_last_cycle = 0;
  realtime rate_first_time = 0;
  realtime rate_last_time = 0;

  bit use_on = 0;
  longint use_ready_cycles = 0;
  longint use_points = 0;

  logic [63:0] bist_expect_data [8] = '{default: '0};
  longint bist_expect_cycle [8] = '{default: 0};
  bit bist_expect_valid [8] = '{default: 0};

  function automatic string point_text(input logic [63:0] word);
    return $sformatf("x %0d y %0d z %0d last %0d overflow %0d saturated %0d pruned %0d",
                     $signed(word[19:0]), $signed(word[39:20]), $signed(word[59:40]),
                     word[60], word[61], word[62], word[63]);
  endfunction

  function automatic logic next_ready();
    if (ready_pulses > 0) begin
      ready_pulses--;
      return 1'b1;
    end
    case (ready_mode)
      READY_RANDOM: return $urandom_range(99) >= ready_low_percent;
      READY_TOGGLE: return cycle[0];
      READY_THREE_OF_FOUR: return cycle[1:0] != 2'd0;
      READY_BURSTS: return (cycle % 60) >= 40;
      READY_NEVER: return 1'b0;
      READY_STALLS: return (cycle % 520) >= 400;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    logic taken;
    int slot;
    cycle++;
    taken = point_valid === 1'b1 && point_ready;

    if (monitor_on && taken) begin
      if (points_forbidden)
        fail($sformatf("point %016h (%s) sent while none may leave", point_data, point_text(point_data)));
      else if (point_seen >= expect_count)
        fail($sformatf("point %016h (%s) after all %0d expected points", point_data,
                       point_text(point_data), expect_count));
      else if (point_data !== image[expect_at + point_seen])
        fail($sformatf("point %0d is %016h (%s), expected %016h (%s)", point_seen, point_data,
                       point_text(point_data), image[expect_at + point_seen],
                       point_text(image[expect_at + point_seen])));
      if (point_seen == rate_first) begin
        rate_first_cycle = cycle;
        rate_first_time = $realtime;
      end
      if (point_seen == rate_last) begin
        rate_last_cycle = cycle;
        rate_last_time = $realtime;
      end
      point_seen++;
      pop_cycle = cycle;
      pop_time = $realtime;
    end

    if (use_on) begin
      use_ready_cycles += longint'(point_ready);
      use_points += longint'(taken);
    end

    // a point once offered stays until it is taken
    if (hold_armed && last_valid && !last_ready && (point_valid !== 1'b1 || point_data !== last_data))
      fail("point_valid fell or point_data changed before the point was taken");
    last_valid = point_valid === 1'b1;
    last_ready = point_ready;
    last_data = point_data;

    if (quiet_check && (axial_ready !== 1'b0 || stereo_ready !== 1'b0 || point_valid !== 1'b0))
      fail($sformatf("readies %b %b or point_valid %b high while the core is held", axial_ready,
                     stereo_ready, point_valid));

    slot = int'(cycle % 8);
    if (bist_expect_valid[slot] && bist_expect_cycle[slot] == cycle) begin
      if (bist_dout !== bist_expect_data[slot])
        fail($sformatf("bist_dout is %016h, expected %016h", bist_dout, bist_expect_data[slot]));
      bist_expect_valid[slot] = 0;
    end

    point_ready <= next_ready();
  end

  // Stream drivers, side 0 axial and side 1 stereo
  logic [31:0] feed_data [2] = '{default: '0};
  logic feed_valid [2] = '{default: 1'b0};
  int feed_at [2] = '{default: 0};
  int feed_count [2] = '{default: 0};
  int feed_index [2] = '{default: 0};
  bit feed_on [2] = '{default: 0};
  bit feed_pass_hold [2] = '{default: 0};
  bit feed_held [2] = '{default: 0};
  // start words each side may still take, -1 for no limit
  int feed_modules [2] = '{default: -1};
  int gap_percent = 0;

  assign axial_data = feed_data[0];
  assign axial_valid = feed_valid[0];
  assign stereo_data = feed_data[1];
  assign stereo_valid = feed_valid[1];

  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      logic ready;
      logic [63:0] word;
      ready = (side == 0) ? axial_ready : stereo_ready;
      if (feed_valid[side] && ready === 1'b1) begin
        feed_index[side]++;
        if (feed_data[side][30] && feed_modules[side] > 0)
          feed_modules[side]--;
      end
      feed_held[side] = 0;
      if (!feed_on[side] || feed_index[side] >= feed_count[side]) begin
        feed_valid[side] <= 1'b0;
      end else if (!(feed_valid[side] && ready !== 1'b1)) begin
        word = image[feed_at[side] + feed_index[side]];
        if ((word[32] && !feed_pass_hold[side]) || (word[30] && feed_modules[side] == 0)) begin
          feed_valid[side] <= 1'b0;
          feed_held[side] = 1;
        end else if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          feed_valid[side] <= 1'b0;
        end else begin
          feed_valid[side] <= 1'b1;
          feed_data[side] <= word[31:0];
        end
      end
    end
  end

  function automatic int words_taken();
    return feed_index[0] + feed_index[1];
  endfunction

  // Stream pace: the share of the window's cycles in which both streams transfer a word. The window
  // opens after the edge that takes axial word pace_first and closes with the one that takes
  // pace_last. Input stalls: the longest run of cycles in which neither stream transfers while both
  // still have words to send.
  bit pace_on = 0;
  bit pace_counting = 0;
  int pace_first = 0;
  int pace_last = 0;
  int pace_axial = 0;
  longint pace_cycles = 0;
  longint pace_both = 0;
  bit stall_on = 0;
  int stall_run = 0;
  int stall_longest = 0;

  always @(posedge clk) begin
    logic axial_moves;
    logic stereo_moves;
    axial_moves = feed_valid[0] && axial_ready === 1'b1;
    stereo_moves = feed_valid[1] && stereo_ready === 1'b1;

    if (pace_on) begin
      if (pace_counting) begin
        pace_cycles++;
        pace_both += longint'(axial_moves && stereo_moves);
      end
      if (axial_moves) begin
        if (pace_axial == pace_first)
          pace_counting = 1;
        if (pace_axial == pace_last)
          pace_counting = 0;
        pace_axial++;
      end
    end

    if (stall_on && feed_valid[0] && feed_valid[1] && !axial_moves && !stereo_moves) begin
      stall_run++;
      if (stall_run > stall_longest)
        stall_longest = stall_run;
    end else begin
      stall_run = 0;
    end
  end

  // APB master, single transfers
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                            output bit aborted, input bit bounded = 1);
    int edges;
    aborted = 0;
    error = 0;
    read_data = '0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 32'($urandom);
    pstrb <= write ? strobe : 4'h0;
    pprot <= 3'($urandom_range(7));
    @(posedge pclk);
    penable <= 1'b1;
    edges = 1;
    forever begin
      @(posedge pclk);
      edges++;
      if (presetn !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (pready === 1'b1)
        break;
      if (edges > 400) begin
        fail($sformatf("APB %s of %04h never ends", write ? "write" : "read", address));
        break;
      end
    end
    if (!aborted) begin
      read_data = prdata;
      error = pslverr === 1'b1;
      if (pslverr !== 1'b0 && pslverr !== 1'b1)
        fail($sformatf("pslverr unknown at the end of an access to %04h", address));
      if (bounded && edges > APB_LIMIT)
        fail($sformatf("APB access to %04h took %0d pclk cycles", address, edges));
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data,
                           input bit expect_error = 0, input logic [3:0] strobe = 4'hF,
                           input bit bounded = 1);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1, address, data, strobe, unused, error, aborted, bounded);
    if (aborted)
      fail($sformatf("write of %08h to %04h cut by an APB reset", data, address));
    else if (error != expect_error)
      fail($sformatf("write of %08h to %04h (strobes %b) ended with pslverr %0d, expected %0d", data,
                     address, strobe, error, expect_error));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data,
                          input bit expect_error = 0, input bit bounded = 1);
    bit error;
    bit aborted;
    apb_access(0, address, '0, 4'h0, data, error, aborted, bounded);
    if (aborted)
      fail($sformatf("read of %04h cut by an APB reset", address));
    else if (error != expect_error)
      fail($sformatf("read of %04h ended with pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%04h %s reads %08h, expected %08h", address, what, data, expected));
  endtask

  // Polls STATUS until the core answers without error and has left BIST
  task automatic apb_wait_ready();
    logic [31:0] data;
    bit error;
    bit aborted;
    for (int attempt = 0; attempt < 60; attempt++) begin
      apb_access(0, STATUS, '0, 4'h0, data, error, aborted, 0);
      if (!aborted && !error && data[2] == 1'b0)
        return;
    end
    fail("the core does not answer APB accesses after a reset");
  endtask

  task automatic check_counters(input int at, input string what, input int base_at = -1);
    logic [31:0] data;
    logic [31:0] expected;
    for (int index = 0; index < COUNTERS; index++) begin
      apb_read(COUNTER0 + 16'(4 * index), data);
      expected = image[at + index][31:0];
      if (base_at >= 0)
        expected -= image[base_at + index][31:0];
      if (data !== expected)
        fail($sformatf("%s counter %0d (%04h) is %0d, expected %0d", what, index, COUNTER0 + 16'(4 * index),
                       data, expected));
    end
  endtask

  task automatic check_reset_values(input string what);
    apb_expect(CTRL, 32'h0, {"CTRL ", what});
    apb_expect(STATUS, IDLE | BUFFERS_EMPTY, {"STATUS ", what});
    for (int index = 0; index < SETTINGS; index++)
      apb_expect(setting_address(index), setting_reset(index), what);
    for (int index = 0; index < COUNTERS; index++)
      apb_expect(COUNTER0 + 16'(4 * index), 32'h0, {"counter ", what});
  endtask

  // Table access over APB: 0 overlap, 1 to 3 banks X, Y, Z
  function automatic logic [15:0] table_address(input int table_id, input int index, input int half);
    if (table_id == 0)
      return OVERLAP + 16'(4 * index);
    return BANK_X + 16'(16'h2000 * (table_id - 1)) + 16'(8 * index + 4 * half);
  endfunction

  task automatic table_write(input int table_id, input int index, input logic [63:0] data,
                             input bit expect_error = 0);
    apb_write(table_address(table_id, index, 0), data[31:0], expect_error);
    if (table_id != 0)
      apb_write(table_address(table_id, index, 1), data[63:32], expect_error);
  endtask

  task automatic table_expect(input int table_id, input int index, input logic [63:0] expected);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(table_address(table_id, index, 0), low);
    high = '0;
    if (table_id != 0)
      apb_read(table_address(table_id, index, 1), high);
    else
      expected[63:32] = '0;
    if ({high, low} !== expected)
      fail($sformatf("table %0d entry %0d reads %016h, expected %016h", table_id, index, {high, low},
                     expected));
  endtask

  // BIST port, driven on the falling edge
  task automatic bist_begin();
    @(negedge clk);
    bist_en <= 1'b1;
    repeat (4) @(negedge clk);
  endtask

  task automatic bist_end();
    @(negedge clk);
    bist_men <= '0;
    bist_wen <= '0;
    bist_ren <= '0;
    bist_en <= 1'b0;
    repeat (8) @(negedge clk);
  endtask

  task automatic bist_write(input logic [7:0] ports, input logic [8:0] address, input logic [63:0] data,
                            input logic [63:0] mask);
    @(negedge clk);
    bist_men <= ports;
    bist_wen <= ports;
    bist_ren <= '0;
    bist_addr <= address;
    bist_din <= data;
    bist_bm <= mask;
  endtask

  // The pins are sampled at edge cycle + 1, and the word is on bist_dout after edge cycle + 4
  task automatic bist_read(input logic [7:0] ports, input logic [8:0] address, input logic [63:0] expected);
    int slot;
    @(negedge clk);
    bist_men <= ports;
    bist_wen <= '0;
    bist_ren <= ports;
    bist_addr <= address;
    bist_din <= 64'($urandom);
    slot = int'((cycle + 5) % 8);
    if (bist_expect_valid[slot])
      fail("BIST read checks overlap");
    bist_expect_data[slot] = expected;
    bist_expect_cycle[slot] = cycle + 5;
    bist_expect_valid[slot] = 1;
  endtask

  task automatic bist_idle(input int cycles);
    @(negedge clk);
    bist_men <= '0;
    bist_wen <= '0;
    bist_ren <= '0;
    repeat (cycles) @(negedge clk);
  endtask

  // Tables are loaded through BIST where a case asks for it, because it takes one cycle a word.
  task automatic load_tables(input int at, input int count, input bit through_bist);
    int table_id;
    int index;
    if (through_bist) begin
      bist_begin();
      for (int entry = 0; entry < count; entry++) begin
        table_id = int'(image[at + 2 * entry][10:9]);
        index = int'(image[at + 2 * entry][8:0]);
        bist_write(8'(1 << (4 + table_id)), 9'(index), image[at + 2 * entry + 1], '1);
      end
      bist_end();
      apb_wait_ready();
    end else begin
      for (int entry = 0; entry < count; entry++)
        table_write(int'(image[at + 2 * entry][10:9]), int'(image[at + 2 * entry][8:0]),
                    image[at + 2 * entry + 1]);
    end
  endtask

  task automatic write_registers(input int at, input int count);
    for (int index = 0; index < count; index++)
      apb_write(image[at + index][47:32], image[at + index][31:0]);
  endtask

  task automatic configure(input int number);
    load_tables(tables_at[number], tables_count[number], (case_flags[number] & FLAG_BIST_LOAD) != 0);
    write_registers(registers_at[number], registers_count[number]);
  endtask

  // Cases
  task automatic start_case(input int number);
    point_seen = 0;
    expect_at = points_at[number];
    expect_count = points_count[number];
    monitor_on = 1;
    points_forbidden = 0;
    feed_at[0] = axial_at[number];
    feed_count[0] = axial_count[number];
    feed_at[1] = stereo_at[number];
    feed_count[1] = stereo_count[number];
    for (int side = 0; side < 2; side++) begin
      feed_index[side] = 0;
      feed_pass_hold[side] = 0;
      feed_on[side] = 1;
    end
    $display("case %0d: %0d + %0d words, %0d points expected", number, axial_count[number],
             stereo_count[number], points_count[number]);
    apb_write(CTRL, 32'h1);
  endtask

  task automatic stop_feeds();
    feed_on[0] = 0;
    feed_on[1] = 0;
    @(posedge clk);
  endtask

  task automatic wait_points(input int target, input longint patience = 20000);
    longint last_change;
    int last_seen;
    int last_taken;
    last_change = cycle;
    last_seen = point_seen;
    last_taken = words_taken();
    while (point_seen < target) begin
      @(posedge clk);
      if (point_seen != last_seen || words_taken() != last_taken) begin
        last_change = cycle;
        last_seen = point_seen;
        last_taken = words_taken();
      end
      if (cycle - last_change > patience) begin
        fail($sformatf("%0d of %0d points after %0d quiet cycles; words taken %0d of %0d and %0d of %0d",
                       point_seen, target, patience, feed_index[0], feed_count[0], feed_index[1],
                       feed_count[1]));
        return;
      end
    end
  endtask

  task automatic wait_feeds(input longint patience = 20000);
    longint last_change;
    int last_taken;
    last_change = cycle;
    last_taken = words_taken();
    while (feed_index[0] < feed_count[0] || feed_index[1] < feed_count[1]) begin
      @(posedge clk);
      if (words_taken() != last_taken) begin
        last_change = cycle;
        last_taken = words_taken();
      end
      if (cycle - last_change > patience) begin
        fail($sformatf("streams stall: %0d of %0d axial and %0d of %0d stereo words taken", feed_index[0],
                       feed_count[0], feed_index[1], feed_count[1]));
        return;
      end
    end
  endtask

  // Waits for every word and point, checks that nothing more leaves, then the counters
  task automatic drain_case(input int number);
    wait_feeds();
    wait_points(expect_count);
    repeat (200) @(posedge clk);
    stop_feeds();
    apb_expect(STATUS, IDLE | ENABLE | BUFFERS_EMPTY, "STATUS after the case");
    if ((case_flags[number] & FLAG_NO_COUNTERS) == 0)
      check_counters(counters_at[number], $sformatf("case %0d", number));
  endtask

  task automatic run_case(input int number);
    configure(number);
    start_case(number);
    drain_case(number);
    apb_write(CTRL, 32'h0);
  endtask

  task automatic report_rate(input string name, input real minimum);
    real rate;
    longint cycles;
    cycles = rate_last_cycle - rate_first_cycle;
    if (rate_first_cycle == 0 || rate_last_cycle == 0 || cycles <= 0) begin
      fail({"no rate window for ", name});
      return;
    end
    rate = 100.0 * real'(rate_last - rate_first) / real'(cycles);
    $display("rate window: points %0d to %0d over %0d core cycles", rate_first, rate_last, cycles);
    $display("FIGURE %s %.2f", name, rate);
    if (cycles < 2000)
      fail($sformatf("rate window of %0d cycles is shorter than 2,000", cycles));
    if (rate < minimum)
      fail($sformatf("%s %.2f is below %.1f", name, rate, minimum));
  endtask

  // Rate cases run without gaps and with point_ready high, measured from 10% to 90% of their points
  task automatic run_rate_window(input int number);
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    configure(number);
    rate_first = points_count[number] / 10;
    rate_last = points_count[number] - points_count[number] / 10;
    rate_first_cycle = 0;
    rate_last_cycle = 0;
    start_case(number);
    drain_case(number);
  endtask

  task automatic measure_case(input int number, input string name, input real minimum);
    run_rate_window(number);
    report_rate(name, minimum);
    apb_write(CTRL, 32'h0);
  endtask

  // Streams of modules wider than the lanes are judged against the comparator cycles that their
  // points owe. An n x n module takes n x ceil(n / LANES) cycles and its words arrive in n cycles,
  // so each of its points owes ceil(n / LANES). The points taken inside the window are rate_first + 1
  // to rate_last.
  int square_sizes [$];
  int point_owed [$];

  task automatic measure_owed_case(input int number, input string name, input real minimum);
    longint cycles;
    longint owed;
    real share;
    run_rate_window(number);
    cycles = rate_last_cycle - rate_first_cycle;
    if (rate_first_cycle == 0 || rate_last_cycle == 0 || cycles <= 0
        || point_owed.size() != points_count[number]) begin
      fail({"no rate window for ", name});
    end else begin
      owed = 0;
      for (int point = rate_first + 1; point <= rate_last; point++)
        owed += longint'(point_owed[point]);
      share = 100.0 * real'(owed) / real'(cycles);
      $display("rate window: points %0d to %0d owe %0d comparator cycles at %0d lanes and took %0d core cycles",
               rate_first, rate_last, owed, LANES, cycles);
      $display("FIGURE %s %.2f", name, share);
      if (cycles < 2000)
        fail($sformatf("rate window of %0d cycles is shorter than 2,000", cycles));
      if (share < minimum)
        fail($sformatf("%s %.2f is below %.1f", name, share, minimum));
    end
    apb_write(CTRL, 32'h0);
  endtask

  // Streams that give few or no points are judged by their inputs instead (see stream pace above)
  task automatic measure_stream(input int number, input string name, input real minimum);
    real share;
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    if (axial_count[number] != stereo_count[number])
      fail($sformatf("case %0d: %0d axial and %0d stereo words, so the streams cannot stay in step", number,
                     axial_count[number], stereo_count[number]));
    configure(number);
    pace_first = axial_count[number] / 10;
    pace_last = axial_count[number] - axial_count[number] / 10;
    pace_axial = 0;
    pace_cycles = 0;
    pace_both = 0;
    pace_counting = 0;
    pace_on = 1;
    start_case(number);
    drain_case(number);
    pace_on = 0;
    if (pace_axial <= pace_last || pace_cycles == 0) begin
      fail({"no stream window for ", name});
    end else begin
      share = 100.0 * real'(pace_both) / real'(pace_cycles);
      $display("stream window: axial words %0d to %0d over %0d core cycles, both streams moved in %0d",
               pace_first, pace_last, pace_cycles, pace_both);
      $display("FIGURE %s %.2f", name, share);
      if (pace_cycles < 2000)
        fail($sformatf("stream window of %0d cycles is shorter than 2,000", pace_cycles));
      if (share < minimum)
        fail($sformatf("%s %.2f is below %.1f", name, share, minimum));
    end
    apb_write(CTRL, 32'h0);
  endtask

  // A rate figure holds only for the traffic that it names, so the case file is checked first:
  // n x n modules on both streams with n from 1 to the largest size (at most 4), numbers rising by
  // one modulo 512 from 0, one point per axial cluster, and every size after every size.
  task automatic check_stream_shape(input int number, input int largest);
    logic [31:0] word [2];
    int sizes [2];
    int module_number [2];
    int previous;
    int modules;
    int clusters;
    bit [15:0] followers;
    bit shape_bad;
    if (axial_count[number] != stereo_count[number]) begin
      fail($sformatf("case %0d: %0d axial and %0d stereo words", number, axial_count[number],
                     stereo_count[number]));
      return;
    end
    previous = 0;
    modules = 0;
    clusters = 0;
    followers = '0;
    shape_bad = 0;
    sizes = '{0, 0};
    module_number = '{0, 0};
    for (int index = 0; index < axial_count[number] && !shape_bad; index++) begin
      word[0] = image[axial_at[number] + index][31:0];
      word[1] = image[stereo_at[number] + index][31:0];
      for (int side = 0; side < 2; side++) begin
        if (word[side][30])
          sizes[side] = 0;
        sizes[side]++;
        module_number[side] = int'(word[side][29:20]);
      end
      if (word[0][31:30] != word[1][31:30] || word[0][19:12] == 0 || word[1][19:12] == 0)
        shape_bad = 1;
      if (index == 0 && !word[0][30])
        shape_bad = 1;
      if (word[0][30] && (module_number[0] != module_number[1] || module_number[0] != modules % 512))
        shape_bad = 1;
      if (word[0][31]) begin
        if (sizes[0] > largest)
          shape_bad = 1;
        else if (modules > 0)
          followers[largest * (previous - 1) + sizes[0] - 1] = 1'b1;
        previous = sizes[0];
        modules++;
        clusters += sizes[0];
      end
    end
    if (shape_bad || !image[axial_at[number] + axial_count[number] - 1][31])
      fail($sformatf("case %0d: the streams are not n x n modules of 1 to %0d clusters in rising order",
                     number, largest));
    else if (clusters != points_count[number])
      fail($sformatf("case %0d: %0d axial clusters but %0d points expected", number, clusters,
                     points_count[number]));
    else if (followers != 16'((1 << (largest * largest)) - 1))
      fail($sformatf("case %0d: not every size follows every size (pairs seen %b)", number, followers));
    else
      $display("case %0d: %0d modules of 1 to %0d clusters, %0d points", number, modules, largest, clusters);
  endtask

  // The same framing for streams of n x n modules with n up to 16, whose sizes are kept. The
  // last-point flags of the expected points must close exactly these modules, or the owed cycles
  // would land on the wrong points.
  task automatic check_square_stream(input int number, output bit good);
    logic [31:0] word [2];
    int size;
    bit open;
    bit shape_bad;
    int point;
    good = 0;
    square_sizes.delete();
    point_owed.delete();
    if (axial_count[number] != stereo_count[number]) begin
      fail($sformatf("case %0d: %0d axial and %0d stereo words", number, axial_count[number],
                     stereo_count[number]));
      return;
    end
    size = 0;
    open = 0;
    shape_bad = 0;
    for (int index = 0; index < axial_count[number] && !shape_bad; index++) begin
      word[0] = image[axial_at[number] + index][31:0];
      word[1] = image[stereo_at[number] + index][31:0];
      if (word[0][31:30] != word[1][31:30] || word[0][19:12] == 0 || word[1][19:12] == 0)
        shape_bad = 1;
      if (word[0][30] == open)
        shape_bad = 1;
      if (word[0][30]) begin
        if (word[0][29:20] != word[1][29:20] || int'(word[0][29:20]) != square_sizes.size() % 512)
          shape_bad = 1;
        open = 1;
        size = 0;
      end
      size++;
      if (word[0][31]) begin
        if (size > 16)
          shape_bad = 1;
        square_sizes.push_back(size);
        for (int member = 0; member < size; member++)
          point_owed.push_back((size + LANES - 1) / LANES);
        open = 0;
      end
    end
    if (shape_bad || open || square_sizes.size() == 0) begin
      fail($sformatf("case %0d: the streams are not n x n modules of 1 to 16 clusters in rising order", number));
      return;
    end
    if (point_owed.size() != points_count[number]) begin
      fail($sformatf("case %0d: %0d axial clusters but %0d points expected", number, point_owed.size(),
                     points_count[number]));
      return;
    end
    point = 0;
    foreach (square_sizes[step]) begin
      for (int member = 0; member < square_sizes[step]; member++) begin
        if (image[points_at[number] + point][60] != (member == square_sizes[step] - 1)) begin
          fail($sformatf("case %0d: expected point %0d does not match the end of module %0d", number, point,
                         step));
          return;
        end
        point++;
      end
    end
    good = 1;
  endtask

  // Module sizes repeat the pattern a whole number of times
  function automatic bit sizes_repeat(input int pattern [$]);
    if (square_sizes.size() % pattern.size() != 0)
      return 0;
    foreach (square_sizes[step])
      if (square_sizes[step] != pattern[step % pattern.size()])
        return 0;
    return 1;
  endfunction

  // Sizes repeat one long_size x long_size module and two 3 x 3 modules
  task automatic check_lane_mix(input int number, input int long_size, output bit good);
    int pattern [$];
    check_square_stream(number, good);
    if (!good)
      return;
    pattern = '{long_size, 3, 3};
    good = sizes_repeat(pattern);
    if (!good)
      fail($sformatf("case %0d: sizes do not repeat %0d, 3, 3", number, pattern[0]));
    else
      $display("case %0d: %0d modules in groups of %0d, 3 and 3 clusters, %0d points", number,
               square_sizes.size(), pattern[0], point_owed.size());
  endtask

  // Sizes repeat one LANES x LANES module (at most 16) and four 1 x 1 modules, then one LANES x LANES
  // module and seven 1 x 1 modules
  task automatic check_lane_lead(input int number, output bit good);
    int pattern [$];
    check_square_stream(number, good);
    if (!good)
      return;
    repeat (13)
      pattern.push_back(1);
    pattern[0] = LANES < 16 ? LANES : 16;
    pattern[5] = pattern[0];
    good = sizes_repeat(pattern);
    if (!good)
      fail($sformatf("case %0d: sizes do not repeat %0d, four times 1, %0d, seven times 1", number, pattern[0],
                     pattern[0]));
    else
      $display("case %0d: %0d modules in groups of %0d and four 1 x 1, then %0d and seven 1 x 1, %0d points",
               number, square_sizes.size(), pattern[0], pattern[0], point_owed.size());
  endtask

  // Sizes repeat one 16 x 16 module and a run of 1 x 1 modules
  task automatic check_wide_lead(input int number, input int ones, output bit good);
    int pattern [$];
    check_square_stream(number, good);
    if (!good)
      return;
    pattern.push_back(16);
    repeat (ones)
      pattern.push_back(1);
    good = sizes_repeat(pattern);
    if (!good)
      fail($sformatf("case %0d: sizes do not repeat 16 and %0d times 1", number, ones));
    else
      $display("case %0d: %0d modules in groups of 16 and %0d 1 x 1, %0d points", number,
               square_sizes.size(), ones, point_owed.size());
  endtask

  // Sizes repeat one 16 x 16 module and 1 x 1 modules, the run growing by one after each long module
  // from 1 to longest and then starting again
  task automatic check_wide_steps(input int number, input int longest, output bit good);
    int pattern [$];
    check_square_stream(number, good);
    if (!good)
      return;
    for (int ones = 1; ones <= longest; ones++) begin
      pattern.push_back(16);
      repeat (ones)
        pattern.push_back(1);
    end
    good = sizes_repeat(pattern);
    if (!good)
      fail($sformatf("case %0d: sizes do not repeat 16 followed by 1 to %0d times 1", number, longest));
    else
      $display("case %0d: %0d modules in rounds of 16 followed by 1 to %0d 1 x 1, %0d points", number,
               square_sizes.size(), longest, point_owed.size());
  endtask

  // Every size from 1 to 16 occurs
  task automatic check_every_size(input int number, output bit good);
    bit [16:1] seen;
    check_square_stream(number, good);
    if (!good)
      return;
    seen = '0;
    foreach (square_sizes[step])
      seen[square_sizes[step]] = 1'b1;
    if (seen != '1) begin
      good = 0;
      fail($sformatf("case %0d: not every size from 1 to 16 occurs (sizes seen %b)", number, seen));
    end else begin
      $display("case %0d: %0d modules of 1 to 16 clusters, %0d points", number, square_sizes.size(),
               point_owed.size());
    end
  endtask

  // Runs

  task automatic run_workload();
    read_cases("workload");
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    configure(0);
    rate_first = points_count[0] / 10;
    rate_last = points_count[0] - points_count[0] / 10;
    start_case(0);
    drain_case(0);
    report_rate("point_rate_pct", 99.0);
    $display("FIGURE point_window_start_ns %.1f", rate_first_time);
    $display("FIGURE point_window_end_ns %.1f", rate_last_time);
    apb_write(CTRL, 32'h0);
  endtask

  task automatic run_files(input string name, input int gaps, input int ready_low);
    read_cases(name);
    gap_percent = gaps;
    ready_mode = READY_RANDOM;
    ready_low_percent = ready_low;
    for (int number = 0; number < case_count; number++)
      run_case(number);
  endtask

  // The last case of the file is sent without gaps, so that its errors meet in one cycle on both sides
  task automatic run_errors();
    read_cases("errors");
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    for (int number = 0; number < case_count; number++) begin
      gap_percent = number == case_count - 1 ? 0 : 10;
      run_case(number);
    end
  endtask

  task automatic run_pruner();
    bit shape_good;
    read_cases("pruner");
    gap_percent = 15;
    ready_mode = READY_RANDOM;
    ready_low_percent = 25;
    run_case(0);
    measure_case(1, "alternating_rate_pct", 98.0);
    check_stream_shape(2, 1);
    measure_case(2, "single_cluster_rate_pct", 99.0);
    check_stream_shape(3, 4);
    measure_case(3, "small_module_rate_pct", 99.0);

    // unusual sizes packed back to back, then small modules that drop candidates
    gap_percent = 0;
    ready_mode = READY_RANDOM;
    ready_low_percent = 25;
    run_case(4);

    measure_stream(5, "empty_gap_stream_pct", 98.0);
    measure_stream(6, "dropped_gap_stream_pct", 98.0);
    measure_stream(7, "narrow_bank_stream_pct", 98.0);
    measure_stream(8, "wide_bank_stream_pct", 98.0);

    // long modules that tie up the wide lane banks
    check_lane_mix(9, LANES < 16 ? LANES : 16, shape_good);
    if (shape_good)
      measure_owed_case(9, "lane_mix_rate_pct", 98.0);
    check_every_size(10, shape_good);
    if (shape_good)
      measure_owed_case(10, "uniform_size_rate_pct", 98.0);
    check_lane_lead(11, shape_good);
    if (shape_good)
      measure_owed_case(11, "lane_lead_rate_pct", 98.0);

    // long modules wider than the lanes below LANES = 16
    check_lane_mix(12, 16, shape_good);
    if (shape_good)
      measure_owed_case(12, "wide_mix_rate_pct", 98.0);

    // 16 x 16 modules after runs of 1 x 1 modules, read from a file of their own because pruner.hex
    // holds as many cases as the bench takes and sign-off allows no further run
    read_cases("wide_lead");
    check_wide_lead(0, 13, shape_good);
    if (shape_good)
      measure_owed_case(0, "wide_lead_13_rate_pct", 98.0);
    check_wide_lead(1, 20, shape_good);
    if (shape_good)
      measure_owed_case(1, "wide_lead_20_rate_pct", 98.0);
    check_wide_steps(2, 20, shape_good);
    if (shape_good)
      measure_owed_case(2, "wide_lead_mixed_rate_pct", 98.0);
  endtask

  // Cuts a stream of 1x1 modules (one word a side and one point each) after point_ready was low for
  // 300 cycles, settle cycles after the streams move again, so that the pruner queue still holds
  // slots and the comparator is filling a new one. With bist set, bist_en rises instead of rst_n
  // falling. More modules without their points than the FIFO and the pairs in flight hold (29)
  // means that some wait upstream of the pair issue.
  task automatic cut_small_stream(input int number, input int settle, input bit bist);
    int pending;
    int taken;
    int wait_cycles;
    string cause;
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    configure(number);
    start_case(number);
    wait_points(60);
    ready_mode = READY_NEVER;
    repeat (300) @(posedge clk);
    if (point_valid !== 1'b1 || axial_ready !== 1'b0)
      fail("the small-module stream was not held back by point_ready");
    taken = words_taken();
    ready_mode = READY_ALWAYS;
    for (wait_cycles = 0; words_taken() == taken && wait_cycles < 2000; wait_cycles++)
      @(posedge clk);
    repeat (settle - 4) @(posedge clk);
    taken = words_taken();
    repeat (4) @(posedge clk);
    pending = (feed_index[0] < feed_index[1] ? feed_index[0] : feed_index[1]) - point_seen;
    cause = bist ? "BIST" : "core reset";
    $display("%s %0d cycles after the streams moved again, with %0d modules taken and %0d points out", cause,
             wait_cycles + settle, feed_index[0], point_seen);
    if (words_taken() == taken || pending <= 29)
      fail($sformatf("the cut meets %0d modules without their points and %0d words in its last 4 cycles",
                     pending, words_taken() - taken));

    hold_armed = 0;
    if (bist) begin
      @(negedge clk);
      bist_en <= 1'b1;
      repeat (3) @(posedge clk);
    end else begin
      @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
    end
    points_forbidden = 1;
    quiet_check = 1;
    repeat (40) @(posedge clk);
    if (bist) begin
      bist_end();
      repeat (100) @(posedge clk);
    end else begin
      @(posedge pclk);
      #1;
      rst_n = 1'b1;
    end
    apb_wait_ready();
    quiet_check = 0;
    check_reset_values(bist ? "after BIST in a small-module stream" : "after a core reset in a small-module stream");
    hold_armed = 1;
    stop_feeds();
  endtask

  // Register map, refusals, strobes, tables, and CTRL while the streams run
  task automatic run_interface();
    logic [31:0] data;
    logic [31:0] pattern [SETTINGS];
    logic [63:0] entry;
    logic [63:0] first_entries [4];
    logic [15:0] unmapped [21] = '{16'h000C, 16'h002C, 16'h003C, 16'h0060, 16'h007C, 16'h009C, 16'h00A0,
                                   16'h0100, 16'h1000, 16'h1010, 16'h1FFC, 16'h2800, 16'h3FFC, 16'h5000,
                                   16'h5FFC, 16'h7000, 16'h9000, 16'hA000, 16'hC004, 16'hE008, 16'hFFFC};
    int table_id;
    int index;
    int taken;

    read_cases("interface");
    check_reset_values("after reset");

    // every configuration register, its width and its address
    for (int setting = 0; setting < SETTINGS; setting++) begin
      apb_write(setting_address(setting), 32'hFFFF_FFFF);
      apb_expect(setting_address(setting), setting_mask(setting), "written with ones");
      apb_write(setting_address(setting), 32'hA5A5_5A5A);
      apb_expect(setting_address(setting), 32'hA5A5_5A5A & setting_mask(setting), "written with a pattern");
    end
    for (int setting = 0; setting < SETTINGS; setting++) begin
      pattern[setting] = 32'($urandom) & setting_mask(setting);
      apb_write(setting_address(setting), pattern[setting] | ~setting_mask(setting));
    end
    for (int setting = 0; setting < SETTINGS; setting++)
      apb_expect(setting_address(setting), pattern[setting], "with its own value");
    apb_write(CTRL, 32'hFFFF_FFFF);
    apb_expect(CTRL, 32'h1);
    apb_expect(STATUS, IDLE | ENABLE | BUFFERS_EMPTY, "while enabled without traffic");
    apb_write(THRESHOLD, 32'h3, 1);
    apb_write(CTRL, 32'h0);
    apb_expect(CTRL, 32'h0);

    // byte strobes, and the two low address bits
    apb_write(BOUND0, 32'h0);
    apb_write(BOUND0, 32'h3FF, 0, 4'b0001);
    apb_expect(BOUND0, 32'h0FF, "after a byte 0 write");
    apb_write(BOUND0, 32'h200, 0, 4'b0010);
    apb_expect(BOUND0, 32'h2FF, "after a byte 1 write");
    apb_write(BOUND0, 32'h0, 0, 4'b1100);
    apb_expect(BOUND0, 32'h2FF, "after a write to bytes 2 and 3");
    apb_write(KCONST0 + 12, 32'h1234_5678, 0, 4'b1110);
    apb_expect(KCONST0 + 12, pattern[11], "after a write without byte 0");
    apb_write(THRESHOLD, 32'h0, 0, 4'b0000);
    apb_expect(THRESHOLD, pattern[0], "after a write without strobes");
    apb_write(THRESHOLD | 16'h3, 32'h9);
    apb_expect(THRESHOLD, 32'h9, "after a write with paddr[1:0] = 3");
    apb_expect(KCONST0 + 16'h2, pattern[8], "read with paddr[1:0] = 2");
    apb_write(CTRL, 32'h1, 0, 4'b0000);
    apb_expect(CTRL, 32'h0, "after a write without byte 0");
    apb_write(THRESHOLD, pattern[0]);
    apb_write(BOUND0, pattern[1]);
    apb_write(KCONST0 + 12, pattern[11]);

    // known words at entry 0 of every table, then refused writes and reads
    for (table_id = 0; table_id < 4; table_id++) begin
      first_entries[table_id] = {32'($urandom), 32'($urandom)};
      table_write(table_id, 0, first_entries[table_id]);
    end
    apb_write(STATUS, 32'hFFFF_FFFF, 1);
    for (int counter = 0; counter < COUNTERS; counter++)
      apb_write(COUNTER0 + 16'(4 * counter), 32'h1234_5678, 1);
    foreach (unmapped[position]) begin
      apb_write(unmapped[position], 32'hFFFF_FFFF, 1);
      apb_read(unmapped[position], data, 1);
    end
    for (int setting = 0; setting < SETTINGS; setting++)
      apb_expect(setting_address(setting), pattern[setting], "after refused accesses");
    check_reset_values_counters_only();
    apb_expect(CTRL, 32'h0, "after refused accesses");
    for (table_id = 0; table_id < 4; table_id++)
      table_expect(table_id, 0, first_entries[table_id]);

    // tables: whole words, halves, strobes and the four decoders
    for (int trial = 0; trial < 12; trial++) begin
      table_id = trial % 4;
      index = (trial < 4) ? 511 : (trial < 8) ? 1 + trial : int'($urandom_range(511));
      entry = {32'($urandom), 32'($urandom)};
      table_write(table_id, index, entry);
      table_expect(table_id, index, entry);
    end
    for (table_id = 0; table_id < 4; table_id++)
      table_write(table_id, 77, {32'h0A0B_0C00, 32'h1020_3040} + 64'(table_id));
    for (table_id = 0; table_id < 4; table_id++)
      table_expect(table_id, 77, {32'h0A0B_0C00, 32'h1020_3040} + 64'(table_id));
    table_write(0, 78, 64'hFFFF_FFFF);
    apb_write(table_address(0, 78, 0), 32'h0, 0, 4'b0101);
    table_expect(0, 78, 64'hFF00_FF00);
    for (table_id = 1; table_id < 4; table_id++) begin
      table_write(table_id, 79, 64'hFFFF_FFFF_FFFF_FFFF);
      apb_write(table_address(table_id, 79, 1), 32'h1234_5678, 0, 4'b1001);
      apb_write(table_address(table_id, 79, 0), 32'h0, 0, 4'b0110);
      table_expect(table_id, 79, 64'h12FF_FF78_FF00_00FF);
      apb_write(table_address(table_id, 79, 0), 32'h5555_AAAA);
      table_expect(table_id, 79, 64'h12FF_FF78_5555_AAAA);
    end

    // case 0: everything but register reads and CTRL writes is refused while the streams run
    gap_percent = 50;
    ready_mode = READY_RANDOM;
    ready_low_percent = 50;
    configure(0);
    start_case(0);
    repeat (50) @(posedge clk);
    entry = image[tables_at[0] + 1];
    table_id = int'(image[tables_at[0]][10:9]);
    index = int'(image[tables_at[0]][8:0]);
    apb_write(THRESHOLD, ~case_register(0, THRESHOLD), 1);
    apb_write(BOUND0 + 8, ~case_register(0, BOUND0 + 8), 1);
    apb_write(KCONST0 + 20, ~case_register(0, KCONST0 + 20), 1);
    apb_write(table_address(table_id, index, 0), ~entry[31:0], 1);
    apb_read(table_address(table_id, index, 0), data, 1);
    apb_write(table_address(3, int'(image[tables_at[0] + 2 * tables_count[0] - 2][8:0]), 1), 32'h0, 1);
    apb_read(table_address(2, 5, 1), data, 1);
    apb_expect(THRESHOLD, case_register(0, THRESHOLD), "while running");
    apb_expect(KCONST0 + 20, case_register(0, KCONST0 + 20), "while running");
    apb_read(STATUS, data);
    if ((data & ENABLE) == 0)
      fail("STATUS.ENABLE is low while running");
    apb_read(COUNTER0, data);
    apb_expect(CTRL, 32'h1, "while running");
    if (feed_index[0] >= feed_count[0])
      $display("note: the streams ended before the refused accesses did");
    drain_case(0);
    apb_write(COUNTER0, 32'h0, 1);
    apb_expect(COUNTER0, image[counters_at[0]][31:0], "POINTS after a refused write");
    apb_write(CTRL, 32'h0);
    check_reset_values_counters_only();
    table_expect(table_id, index, entry);
    for (int setting = 0; setting < SETTINGS; setting++)
      apb_expect(setting_address(setting), case_register(0, setting_address(setting)), "after the case");

    // case 1: disabled in the middle of a module, with new tables and registers
    gap_percent = 20;
    ready_low_percent = 20;
    configure(1);
    start_case(1);
    wait_points(prefix_points[1]);
    for (int wait_cycles = 0; !(feed_held[0] && feed_held[1]); wait_cycles++) begin
      @(posedge clk);
      if (wait_cycles > 20000) begin
        fail("the streams never reach their hold marks");
        break;
      end
    end
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb_read(STATUS, data);
      if (data[0])
        break;
    end
    check_counters(prefix_at[1], "before the hold");
    apb_write(CTRL, 32'h0);
    apb_expect(STATUS, IDLE, "disabled with open modules");
    load_tables(hold_tables_at[1], hold_tables_count[1], 0);
    write_registers(hold_registers_at[1], hold_registers_count[1]);
    points_forbidden = 1;
    taken = words_taken();
    feed_pass_hold[0] = 1;
    feed_pass_hold[1] = 1;
    repeat (60) @(posedge clk);
    if (words_taken() != taken || axial_ready !== 1'b0 || stereo_ready !== 1'b0)
      fail("words taken while disabled");
    points_forbidden = 0;
    apb_write(CTRL, 32'h1);
    wait_feeds();
    wait_points(expect_count);
    repeat (200) @(posedge clk);
    check_counters(counters_at[1], "after the hold", prefix_at[1]);
    apb_write(CTRL, 32'h0);

    // case 2: ENABLE cleared in mid-traffic and set again, and a CTRL write without strobes
    gap_percent = 30;
    ready_low_percent = 30;
    configure(2);
    start_case(2);
    wait_points(points_count[2] / 3);
    apb_write(CTRL, 32'h0);
    if (axial_ready !== 1'b0 || stereo_ready !== 1'b0)
      fail("readies high after ENABLE was cleared");
    taken = words_taken();
    repeat (300) @(posedge clk);
    if (words_taken() != taken)
      fail("words taken while disabled");
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb_read(STATUS, data);
      if (data[0])
        break;
    end
    if ((data & (IDLE | ENABLE)) != IDLE)
      fail($sformatf("STATUS %08h after disabling in mid-traffic", data));
    apb_write(THRESHOLD, case_register(2, THRESHOLD));
    apb_write(CTRL, 32'h1);
    wait_feeds();
    wait_points(expect_count);
    repeat (200) @(posedge clk);
    apb_read(COUNTER0 + 4, data);
    if (data == 0)
      fail("MODULES is 0 after the re-enabled traffic");
    apb_write(CTRL, 32'h0, 0, 4'b0000);
    apb_expect(CTRL, 32'h1, "after a write without strobes");
    check_reset_values_counters_only();
    apb_write(CTRL, 32'h0);
    stop_feeds();
  endtask

  task automatic check_reset_values_counters_only();
    for (int index = 0; index < COUNTERS; index++)
      apb_expect(COUNTER0 + 16'(4 * index), 32'h0, "counter");
  endtask

  // Core reset in mid-traffic and during table writes. The points that leave before the reset must
  // be a prefix of the cut case's points: a word taken before the reset gives its points in order or
  // is lost with the buffers and the FIFO, and nothing else may leave. The case sent after the reset
  // starts inside a module, and its points and counters must match the model exactly. Point_ready
  // is high at the reset so that a pop meets it, and the case after it runs with long stalls, which
  // would overflow the FIFO if a credit survived the reset.
  task automatic run_core_reset();
    logic [31:0] data;
    logic [63:0] previous [3];
    logic [63:0] written;
    logic [63:0] seen;
    bit done;
    bit error;
    bit aborted;
    int table_id;
    int first_index;

    read_cases("core_reset");
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    configure(0);
    start_case(0);
    wait_points(points_count[0] / 3);
    ready_mode = READY_ALWAYS;

    hold_armed = 0;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    points_forbidden = 1;
    quiet_check = 1;
    apb_read(STATUS, data, 1, 0);
    apb_write(KCONST0, 32'h5, 1, 4'hF, 0);
    apb_read(table_address(0, 0, 0), data, 1, 0);
    if (feed_valid[0] !== 1'b1 && feed_valid[1] !== 1'b1)
      fail("the streams were not offering words during the reset");
    $display("core reset after %0d of %0d points of the cut case", point_seen, points_count[0]);
    if (point_seen < 1)
      fail("no point before the core reset");

    // an access in the first pclk cycle after the release is refused
    @(posedge pclk);
    #1;
    rst_n = 1'b1;
    apb_write(THRESHOLD, 32'h7, 1, 4'hF, 0);
    apb_wait_ready();
    check_reset_values("after the core reset");
    quiet_check = 0;
    hold_armed = 1;
    stop_feeds();

    // tables keep their contents
    for (int entry = 0; entry < 4; entry++) begin
      first_index = entry * tables_count[0] / 4;
      table_expect(int'(image[tables_at[0] + 2 * first_index][10:9]),
                   int'(image[tables_at[0] + 2 * first_index][8:0]),
                   image[tables_at[0] + 2 * first_index + 1]);
    end

    // the streams resume inside a module
    gap_percent = 0;
    ready_mode = READY_BURSTS;
    run_case(1);

    // core reset during a table write leaves the neighbouring entries alone
    for (int trial = 0; trial < 6; trial++) begin
      table_id = trial % 2 == 0 ? 1 + trial / 2 : 0;
      first_index = 100 + 3 * trial;
      for (int offset = 0; offset < 3; offset++) begin
        previous[offset] = {32'($urandom), 32'($urandom)};
        if (table_id == 0)
          previous[offset][63:32] = '0;
        table_write(table_id, first_index + offset, previous[offset]);
      end
      written = previous[1];
      written[31:0] = 32'($urandom);
      done = 0;
      fork
        begin
          apb_access(1, table_address(table_id, first_index + 1, 0), written[31:0], 4'hF, data, error,
                     aborted, 0);
          done = 1;
        end
      join_none
      repeat (1 + trial) @(posedge pclk);
      #(3.0 + trial);
      rst_n = 1'b0;
      repeat (8) @(posedge clk);
      while (!done)
        @(posedge pclk);
      rst_n = 1'b1;
      apb_wait_ready();
      table_expect(table_id, first_index, previous[0]);
      table_expect(table_id, first_index + 2, previous[2]);
      apb_read(table_address(table_id, first_index + 1, 0), data);
      seen = previous[1];
      seen[31:0] = data;
      if (seen !== previous[1] && seen !== written)
        fail($sformatf("entry %0d of table %0d is %08h after a reset during its write of %08h over %08h",
                       first_index + 1, table_id, data, written[31:0], previous[1][31:0]));
      if (table_id != 0)
        table_expect(table_id, first_index + 1, seen);
    end

    // In test_mode rst_n reaches the flops directly. A pulse inside one cycle, just after an edge
    // that took a point, must clear the block as a core reset does, the credit of that pop included.
    // The case after it starts with point_ready low until the FIFO is full, so a credit that
    // survived the pulse would let a seventeenth pair in and lose a point.
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    configure(0);
    start_case(0);
    wait_points(points_count[0] / 3);
    ready_mode = READY_ALWAYS;
    hold_armed = 0;
    do
      @(negedge clk);
    while (pop_cycle != cycle);
    test_mode = 1'b1;
    #(period_ns * 0.1);
    rst_n = 1'b0;
    #(period_ns * 0.2);
    rst_n = 1'b1;
    #(period_ns * 0.1);
    test_mode = 1'b0;
    points_forbidden = 1;
    quiet_check = 1;
    $display("reset in test_mode after %0d of %0d points of the cut case", point_seen, points_count[0]);
    repeat (20) @(posedge clk);
    apb_wait_ready();
    check_reset_values("after a reset in test_mode");
    quiet_check = 0;
    hold_armed = 1;
    stop_feeds();
    gap_percent = 0;
    ready_mode = READY_NEVER;
    configure(1);
    start_case(1);
    repeat (400) @(posedge clk);
    if (point_valid !== 1'b1)
      fail("no point waits after 400 cycles with point_ready low");
    ready_mode = READY_BURSTS;
    drain_case(1);
    apb_write(CTRL, 32'h0);

    // a core reset in a stream of small modules, and small modules after it
    cut_small_stream(2, 10, 0);
    gap_percent = 0;
    ready_mode = READY_RANDOM;
    ready_low_percent = 30;
    run_case(3);
  endtask

  // APB reset alone: in mid-traffic, and during writes to a disabled block
  task automatic run_apb_reset();
    logic [31:0] data;
    logic [31:0] value [SETTINGS];
    logic [63:0] entry [3];
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    bit done;
    bit error;
    bit aborted;
    int taken;
    int seen;
    int target;

    read_cases("apb_reset");
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    configure(0);
    start_case(0);
    wait_points(points_count[0] / 4);
    apb_read(COUNTER0, first);
    apb_read(COUNTER0, second);
    if (second < first)
      fail("POINTS went down while running");

    // a refused write cut by the reset
    done = 0;
    fork
      begin
        apb_access(1, KCONST0 + 8, 32'h55, 4'hF, data, error, aborted, 0);
        done = 1;
      end
    join_none
    repeat (2) @(posedge pclk);
    #4;
    presetn = 1'b0;
    taken = words_taken();
    seen = point_seen;
    while (!done)
      @(posedge pclk);
    if (pready !== 1'b0 || pslverr !== 1'b0)
      fail("pready or pslverr high during the APB reset");
    repeat (40) @(posedge pclk);
    if (words_taken() == taken || point_seen == seen)
      fail($sformatf("during the APB reset %0d words were taken and %0d points left", words_taken() - taken,
                     point_seen - seen));
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_read(THRESHOLD, data, 0, 0);
    if (data !== case_register(0, THRESHOLD))
      fail($sformatf("THRESHOLD reads %08h in the first access after the APB reset", data));
    apb_expect(KCONST0 + 8, case_register(0, KCONST0 + 8), "after the cut write");
    drain_case(0);
    apb_write(CTRL, 32'h0);

    // on a disabled block only the addressed register or entry may change, and only once
    for (int setting = 0; setting < SETTINGS; setting++) begin
      value[setting] = 32'($urandom) & setting_mask(setting);
      apb_write(setting_address(setting), value[setting]);
    end
    for (int offset = 0; offset < 3; offset++) begin
      entry[offset] = {32'($urandom), 32'($urandom)};
      table_write(2, 300 + offset, entry[offset]);
    end
    for (int trial = 0; trial < 10; trial++) begin
      target = (trial * 7) % SETTINGS;
      second = 32'($urandom) & setting_mask(target);
      third = 32'($urandom) & setting_mask(target);
      done = 0;
      fork
        begin
          apb_access(1, trial < 8 ? setting_address(target) : table_address(2, 301, trial % 2), second, 4'hF,
                     data, error, aborted, 0);
          done = 1;
        end
      join_none
      repeat (trial % 6) @(posedge pclk);
      #(2.0 + trial);
      presetn = 1'b0;
      while (!done)
        @(posedge pclk);
      repeat (3) @(posedge pclk);
      #1;
      presetn = 1'b1;
      if (trial < 8) begin
        apb_write(setting_address(target), third, 0, 4'hF, 0);
        value[target] = third;
      end else begin
        apb_write(table_address(2, 301, trial % 2), third, 0, 4'hF, 0);
        if (trial % 2 == 1)
          entry[1][63:32] = third;
        else
          entry[1][31:0] = third;
      end
      repeat (40) @(posedge clk);
      for (int setting = 0; setting < SETTINGS; setting++)
        apb_expect(setting_address(setting), value[setting], $sformatf("after APB reset trial %0d", trial));
      for (int offset = 0; offset < 3; offset++)
        table_expect(2, 300 + offset, entry[offset]);
      apb_expect(CTRL, 32'h0, "after an APB reset");
    end
  endtask

  // BIST raised in mid-traffic, every SRAM port written and read through the BIST pins, then the
  // block must stay disabled until software reloads the tables and enables it. The points before
  // BIST follow the prefix rule of the core reset run, and none may leave from then until the case
  // after BIST, which must match the model exactly.
  task automatic run_bist();
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] mask;
    logic [63:0] stored [8][5];
    logic [8:0] addresses [5] = '{9'h000, 9'h001, 9'h0AA, 9'h155, 9'h1FF};
    int partner;

    read_cases("bist");
    if (bist_dout !== 64'h0)
      fail($sformatf("bist_dout is %016h after the core reset", bist_dout));
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    configure(0);
    start_case(0);
    wait_points(points_count[0] / 3);
    ready_mode = READY_ALWAYS;

    hold_armed = 0;
    @(negedge clk);
    bist_en <= 1'b1;
    repeat (3) @(posedge clk);
    points_forbidden = 1;
    quiet_check = 1;
    $display("BIST after %0d of %0d points of the cut case", point_seen, points_count[0]);
    repeat (2) @(negedge clk);

    // registers answer, writes and tables do not
    apb_expect(STATUS, IDLE | BIST_ACTIVE | BUFFERS_EMPTY, "during BIST");
    for (int index = 0; index < COUNTERS; index++)
      apb_expect(COUNTER0 + 16'(4 * index), 32'h0, "counter during BIST");
    apb_write(CTRL, 32'h1, 1);
    apb_write(THRESHOLD, 32'h3, 1);
    apb_read(table_address(0, 1, 0), data, 1);
    apb_write(table_address(1, 1, 1), 32'h3, 1);

    // each port writes, then reads back through itself and its partner
    for (int port = 0; port < 8; port++) begin
      for (int slot = 0; slot < 5; slot++) begin
        word = {32'($urandom), 32'($urandom)};
        if (port < 5)
          word[63:32] = '0;
        stored[port][slot] = word;
        bist_write(8'(1 << port), addresses[slot], word, '1);
      end
      for (int slot = 0; slot < 5; slot++)
        bist_read(8'(1 << port), addresses[slot], stored[port][slot]);
      if (port < 4) begin
        partner = port ^ 1;
        for (int slot = 0; slot < 5; slot++)
          bist_read(8'(1 << partner), addresses[slot], stored[port][slot]);
      end
      bist_idle(6);
    end

    // bit mask, several ports in one write, and the lowest read port wins
    mask = 64'h00FF_F0F0_0F0F_FF00;
    word = {32'($urandom), 32'($urandom)};
    bist_write(8'h20, 9'd7, 64'hFFFF_FFFF_FFFF_FFFF, '1);
    bist_write(8'h20, 9'd7, word, mask);
    bist_read(8'h20, 9'd7, (64'hFFFF_FFFF_FFFF_FFFF & ~mask) | (word & mask));
    bist_idle(6);
    word = {32'($urandom), 32'($urandom)};
    bist_write(8'hE0, 9'd9, word, '1);
    bist_write(8'h10, 9'd9, ~word, '1);
    bist_read(8'h80, 9'd9, word);
    bist_read(8'h40, 9'd9, word);
    bist_read(8'h50, 9'd9, {32'h0, ~word[31:0]});
    bist_read(8'hE0, 9'd9, word);
    bist_idle(8);
    if (bist_dout !== word)
      fail("bist_dout does not hold the last word read");

    bist_end();
    repeat (100) @(posedge clk);
    quiet_check = 0;
    apb_wait_ready();
    check_reset_values("after BIST");
    stop_feeds();
    hold_armed = 1;

    // operations sampled at E to E + 2 and at F to F + 2 are ignored
    for (int slot = 0; slot < 3; slot++)
      stored[0][slot] = {32'($urandom), 32'($urandom)};
    bist_begin();
    bist_write(8'h20, 9'd3, stored[0][0], '1);
    bist_write(8'h40, 9'd4, stored[0][1], '1);
    bist_write(8'h40, 9'd5, stored[0][2], '1);
    bist_end();
    apb_wait_ready();
    word = ~stored[0][0];
    @(negedge clk);
    bist_en <= 1'b1;
    bist_men <= 8'h20;
    bist_wen <= 8'h20;
    bist_addr <= 9'd3;
    bist_din <= word;
    bist_bm <= '1;
    repeat (3) @(negedge clk);
    bist_men <= '0;
    bist_wen <= '0;
    repeat (4) @(negedge clk);
    word = {32'($urandom), 32'($urandom)};
    bist_en <= 1'b0;
    bist_men <= 8'h40;
    bist_wen <= 8'h40;
    bist_addr <= 9'd4;
    bist_din <= word;
    @(negedge clk);
    bist_addr <= 9'd5;
    bist_din <= ~stored[0][2];
    repeat (2) @(negedge clk);
    bist_men <= '0;
    bist_wen <= '0;
    repeat (8) @(negedge clk);
    apb_wait_ready();
    table_expect(1, 3, stored[0][0]);
    table_expect(2, 4, stored[0][1]);
    table_expect(2, 5, stored[0][2]);

    // short bist_en pulses still reset the core
    apb_write(THRESHOLD, 32'h5);
    apb_write(CTRL, 32'h1);
    @(negedge clk);
    bist_en <= 1'b1;
    @(negedge clk);
    bist_en <= 1'b0;
    @(negedge clk);
    bist_en <= 1'b1;
    repeat (3) @(negedge clk);
    bist_en <= 1'b0;
    repeat (10) @(negedge clk);
    apb_wait_ready();
    check_reset_values("after short BIST pulses");

    // a core reset clears bist_dout
    if (bist_dout === 64'h0)
      fail("bist_dout is 0 before the core reset, so the test below proves nothing");
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    if (bist_dout !== 64'h0)
      fail($sformatf("bist_dout is %016h during a core reset", bist_dout));
    rst_n = 1'b1;
    apb_wait_ready();

    // software reloads the tables over APB, and the streams resume inside a module
    gap_percent = 0;
    ready_mode = READY_BURSTS;
    run_case(1);

    // BIST in a stream of small modules, and small modules after it
    cut_small_stream(2, 13, 1);
    gap_percent = 0;
    ready_mode = READY_RANDOM;
    ready_low_percent = 30;
    run_case(3);
  endtask

  // STATUS.IDLE while the last pair of the last module fed is on its way to the FIFO. Modules are fed
  // one at a time with point_ready low, so the FIFO fills and exactly one pair waits for a credit
  // behind it with the rest of the pipeline empty. One pop then lets that pair through, and a
  // STATUS read is launched around the pop. The read must not see IDLE until the point can have
  // been written: the pair is issued on the credit of the pop, the crossing register loads at
  // least two edges after the pop and the array adds 7, so the write comes 10 or more edges after
  // the pop. The answer crosses back through a two-flop synchronizer, so the core sampled STATUS at
  // least two pclk periods before pready. The pop is swept over eight core cycles against the read,
  // so in each sweep one read samples the cycle in which the pair is between the pair register and
  // the crossing register.
  task automatic run_idle_sweep(input int trials);
    int module_end [$];
    int fed;
    int pending;
    int seen;
    int wait_cycles;
    logic [31:0] data;
    bit error;
    bit aborted;
    realtime answer_time;
    realtime popped_at;

    for (int index = 0; index < expect_count; index++)
      if (image[expect_at + index][60])
        module_end.push_back(index + 1);
    ready_mode = READY_NEVER;
    fed = 0;
    for (int trial = 0; trial < trials;) begin
      if (fed >= module_end.size()) begin
        fail("the case has too few modules for the IDLE sweep");
        return;
      end

      // one more module on each side
      feed_modules[0] = 1;
      feed_modules[1] = 1;
      @(posedge clk);
      for (wait_cycles = 0; !(feed_modules[0] == 0 && feed_modules[1] == 0 && feed_held[0] && feed_held[1]);
           wait_cycles++) begin
        @(posedge clk);
        if (wait_cycles > 2000) begin
          fail("a module of the IDLE sweep is not taken");
          return;
        end
      end
      fed++;
      pending = module_end[fed - 1] - point_seen;
      if (pending < 17)
        continue;

      // sixteen points in the FIFO and one pair waiting for a credit
      repeat (100) @(posedge clk);
      @(negedge clk);
      ready_pulses = pending - 17;
      repeat (pending - 17 + 60) @(posedge clk);
      if (point_seen != module_end[fed - 1] - 17)
        fail($sformatf("%0d points taken before IDLE sweep trial %0d, expected %0d", point_seen, trial,
                       module_end[fed - 1] - 17));
      apb_expect(STATUS, ENABLE | BUFFERS_EMPTY, "while a pair waits for a FIFO entry");
      repeat (10) @(posedge pclk);

      // the pop, placed against the launch of the read
      seen = point_seen;
      fork
        begin
          apb_access(0, STATUS, '0, 4'h0, data, error, aborted);
          answer_time = $realtime;
        end
        begin
          repeat (trial % 8) @(negedge clk);
          ready_pulses = 1;
        end
      join
      repeat (4) @(posedge clk);
      popped_at = pop_time;
      if (point_seen != seen + 1)
        fail($sformatf("IDLE sweep trial %0d took %0d points instead of one", trial, point_seen - seen));
      if (aborted || error || (data & ~IDLE) != (ENABLE | BUFFERS_EMPTY))
        fail($sformatf("STATUS read of IDLE sweep trial %0d: %08h, pslverr %0d", trial, data, error));
      if (data[0] && answer_time - 40.0 < popped_at + 10.0 * period_ns)
        fail($sformatf("STATUS.IDLE read as 1 %.1f ns after the pop that let the last pair go, before its point can be in the FIFO",
                       answer_time - 40.0 - popped_at));
      repeat (60) @(posedge clk);
      apb_expect(STATUS, IDLE | ENABLE | BUFFERS_EMPTY, "with the last point of the sweep in the FIFO");
      trial++;
    end
    feed_modules[0] = -1;
    feed_modules[1] = -1;
  endtask

  // point_ready toggling: while the FIFO holds points, every ready cycle must take one
  task automatic run_ready();
    int modes [3] = '{READY_TOGGLE, READY_THREE_OF_FOUR, READY_BURSTS};
    real use_pct;
    real worst;
    int first;
    int last;
    int base;
    int rest;

    read_cases("ready");
    gap_percent = 0;
    configure(0);
    feed_modules[0] = 0;
    feed_modules[1] = 0;
    start_case(0);
    run_idle_sweep(24);
    base = point_seen;
    rest = points_count[0] - base;
    worst = 100.0;
    for (int phase = 0; phase < 3; phase++) begin
      ready_mode = modes[phase];
      first = base + phase * rest / 3 + 64;
      last = base + (phase + 1) * rest / 3 - (phase == 2 ? 64 : 0);
      wait_points(first);
      use_ready_cycles = 0;
      use_points = 0;
      use_on = 1;
      wait_points(last);
      use_on = 0;
      use_pct = 100.0 * real'(use_points) / real'(use_ready_cycles);
      $display("ready pattern %0d: %0d points in %0d ready cycles", phase, use_points, use_ready_cycles);
      if (use_pct < worst)
        worst = use_pct;
    end
    $display("FIGURE ready_use_pct %.2f", worst);
    if (worst < 98.0)
      fail($sformatf("only %.2f%% of the point_ready cycles took a point", worst));
    drain_case(0);
    apb_write(CTRL, 32'h0);

    // 1x1 modules around a 16x16 module, with point_ready low for 400 cycles in every 520
    gap_percent = 0;
    configure(1);
    ready_mode = READY_STALLS;
    stall_longest = 0;
    stall_on = 1;
    start_case(1);
    drain_case(1);
    stall_on = 0;
    $display("longest input stall under point_ready stalls: %0d cycles", stall_longest);
    if (stall_longest < 100)
      fail($sformatf("the point_ready stalls held the input streams for at most %0d cycles", stall_longest));
    apb_write(CTRL, 32'h0);
  endtask

  // Power-on and run selection
  initial begin
    string test;
    int seed;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (10) @(posedge pclk);
    #3;
    presetn = 1'b1;
    repeat (6) @(posedge clk);
    #2;
    rst_n = 1'b1;
    apb_wait_ready();
    hold_armed = 1;
    $display("run %s, seed %0d, clk period %.3f ns", test, seed, period_ns);

    case (test)
      "workload": run_workload();
      "random": run_files($sformatf("random_%0d", seed), 25, 35);
      "errors": run_errors();
      "pruner": run_pruner();
      "extremes": run_files("extremes", 20, 30);
      "interface": run_interface();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "bist": run_bist();
      "ready": run_ready();
      default: fail({"unknown test ", test});
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
