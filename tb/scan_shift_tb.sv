// Scan shift through every chain of the gate netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MAX_EDGES = 8192;
  localparam int MARGIN = 16;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  wire         axial_ready;
  wire         stereo_ready;
  wire  [63:0] point_data;
  wire         point_valid;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [63:0] bist_dout;

  gunnlod_spb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .axial_data(32'd0),
    .axial_valid(1'b0),
    .axial_ready(axial_ready),
    .stereo_data(32'd0),
    .stereo_valid(1'b0),
    .stereo_ready(stereo_ready),
    .point_data(point_data),
    .point_valid(point_valid),
    .point_ready(1'b0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(16'd0),
    .pwdata(32'd0),
    .pstrb(4'd0),
    .pprot(3'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .bist_en(1'b0),
    .bist_men(8'd0),
    .bist_wen(8'd0),
    .bist_ren(8'd0),
    .bist_addr(9'd0),
    .bist_din(64'd0),
    .bist_bm(64'd0),
    .bist_dout(bist_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Traced chains
  int length [CHAINS];
  bit on_pclk [CHAINS];
  bit invert [CHAINS];
  int edges_needed;

  logic [MAX_EDGES-1:0] pattern [CHAINS];
  logic [MAX_EDGES-1:0] captured [CHAINS];
  int edges [CHAINS];

  // Shift clocks at 25 MHz
  // The clocks are asynchronous in shift, so pclk runs a quarter period
  // behind clk.
  bit running = 1'b0;

  initial begin
    #20;
    while (running) begin
      clk = 1'b1;
      #10 pclk = 1'b1;
      #10 clk = 1'b0;
      #10 pclk = 1'b0;
      #10;
    end
  end

  // Drive and capture per chain
  // scan_in changes and scan_out is captured at the falling edge, in the
  // middle of the shift cycle. After rising edge n the last flop holds the bit
  // that entered at edge n - length + 1.
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    wire shift_clock = on_pclk[k] ? pclk : clk;

    always @(posedge shift_clock) begin
      edges[k] = edges[k] + 1;
    end

    always @(negedge shift_clock) begin
      captured[k][edges[k] - 1] = scan_out[k];
      scan_in[k] = pattern[k][edges[k]];
    end
  end

  // Check of one chain: every bit after exactly its length
  function automatic int mismatches(int k, int delay);
    int count = 0;
    for (int n = delay - 1; n < edges_needed; n++) begin
      if (captured[k][n] !== (pattern[k][n - delay + 1] ^ invert[k])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Shift length that the simulation shows, 0 if none
  function automatic int observed_length(int k);
    for (int delay = 1; delay < edges_needed - MARGIN; delay++) begin
      if (mismatches(k, delay) == 0) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    string chain_file;
    int file;
    int index;
    int seed;
    int longest;
    int failures;
    int wrong;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan shift: no +chains= file given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("scan shift: cannot read %s", chain_file);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      int clock_code;
      int invert_code;
      if ($fscanf(file, "%d %d %d %d", index, clock_code, length[k], invert_code) != 4 || index != k) begin
        $display("scan shift: %s has no line for chain %0d", chain_file, k);
        $finish;
      end
      on_pclk[k] = clock_code;
      invert[k] = invert_code;
    end
    $fclose(file);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > longest) begin
        longest = length[k];
      end
    end

    // Patterns long enough to pass every bit through the longest chain
    edges_needed = 2 * longest + MARGIN;
    if (edges_needed >= MAX_EDGES) begin
      $display("scan shift: a chain of %0d flops is longer than the testbench allows", longest);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      edges[k] = 0;
      captured[k] = 'x;
      for (int n = 0; n < MAX_EDGES; n++) begin
        pattern[k][n] = $random(seed) & 1;
      end
      scan_in[k] = pattern[k][0];
    end

    // Reset pulse, then shift with the resets released
    #5;
    rst_n = 1'b1;
    presetn = 1'b1;
    running = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      wait (edges[k] > edges_needed);
    end
    running = 1'b0;

    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string clock_name;
      clock_name = on_pclk[k] ? "pclk" : "clk";
      if (length[k] <= 0) begin
        $display("chain %2d  %-4s  length    -  FAIL (no traced chain)", k, clock_name);
        failures++;
        continue;
      end
      wrong = mismatches(k, length[k]);
      if (wrong == 0) begin
        $display("chain %2d  %-4s  length %4d  pass (%0d bits)", k, clock_name, length[k],
                 edges_needed - length[k] + 1);
      end else begin
        int seen;
        string shift;
        seen = observed_length(k);
        shift = "no shift length fits";
        if (seen > 0) begin
          shift = $sformatf("the pattern comes out after %0d edges", seen);
        end
        $display("chain %2d  %-4s  length %4d  FAIL (%0d of %0d bits wrong, %s)", k, clock_name, length[k],
                 wrong, edges_needed - length[k] + 1, shift);
        failures++;
      end
    end
    $display("scan shift: %0d chains, %0d failed", CHAINS, failures);
    $finish;
  end

endmodule
