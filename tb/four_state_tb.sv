// Unknown outputs after reset, in four-state simulation from power-up

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 8.316;
  localparam real PCLK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 24;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  wire         axial_ready;
  wire         stereo_ready;
  wire  [63:0] point_data;
  wire         point_valid;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [63:0] bist_dout;
  wire  [16:0] scan_out;

  // Every input is held at a known idle value, so any unknown output comes
  // from state that the resets leave unknown.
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.0;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Outputs
  // Required: the stream readies, point_valid and bist_dout, which the
  // interface gives values in and after reset, and pready and pslverr, which
  // are low in the APB reset and end every access. The others have no defined
  // value here and are only reported.
  localparam int OUTPUTS = 9;
  string name [OUTPUTS] = '{"axial_ready", "stereo_ready", "point_valid", "bist_dout", "pready",
                            "pslverr", "point_data", "prdata", "scan_out"};
  bit required [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 0, 0, 0};
  bit on_pclk [OUTPUTS] = '{0, 0, 0, 0, 1, 1, 0, 1, 0};

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(axial_ready);
      1: return $isunknown(stereo_ready);
      2: return $isunknown(point_valid);
      3: return $isunknown(bist_dout);
      4: return $isunknown(pready);
      5: return $isunknown(pslverr);
      6: return $isunknown(point_data);
      7: return $isunknown(prdata);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  function automatic string value(int index);
    case (index)
      0: return $sformatf("%b", axial_ready);
      1: return $sformatf("%b", stereo_ready);
      2: return $sformatf("%b", point_valid);
      3: return $sformatf("%h", bist_dout);
      4: return $sformatf("%b", pready);
      5: return $sformatf("%b", pslverr);
      6: return $sformatf("%h", point_data);
      7: return $sformatf("%h", prdata);
      default: return $sformatf("%h", scan_out);
    endcase
  endfunction

  // Sampling
  // Each output is sampled at every falling edge of its clock, from the time
  // the resets have taken effect until a few cycles after their release.
  bit checking = 1'b0;
  int samples [OUTPUTS];
  int unknowns [OUTPUTS];
  string first_unknown [OUTPUTS];

  task automatic sample(bit clock_is_pclk, string phase);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (on_pclk[index] != clock_is_pclk) continue;
      samples[index]++;
      if (unknown(index)) begin
        if (unknowns[index] == 0) begin
          first_unknown[index] = $sformatf("%s at %0.3f ns", phase, $realtime);
        end
        unknowns[index]++;
      end
    end
  endtask

  string phase = "reset";

  always @(negedge clk) begin
    if (checking) sample(1'b0, phase);
  end

  always @(negedge pclk) begin
    if (checking) sample(1'b1, phase);
  end

  initial begin
    int failures;

    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknowns[index] = 0;
      first_unknown[index] = "";
    end

    // Both resets asserted from power-up with the clocks running. The core
    // reset takes effect three clk edges after rst_n is sampled low, so the
    // check starts once it has.
    repeat (5) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 5) @(posedge clk);
    repeat (2) @(posedge pclk);

    // Release, then a few cycles of both clocks
    #1.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    phase = "after release";
    repeat (CHECK_CYCLES) @(posedge clk);
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    @(negedge clk);
    checking = 1'b0;

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      string verdict;
      string first;
      first = "";
      if (unknowns[index] > 0) begin
        first = {", first ", first_unknown[index]};
      end
      if (unknowns[index] == 0) begin
        verdict = "known";
      end else if (required[index]) begin
        verdict = "UNKNOWN, required";
        failures++;
      end else begin
        verdict = "unknown, not required";
      end
      $display("%-13s %-23s %3d of %3d samples unknown, last value %s%s", name[index], verdict,
               unknowns[index], samples[index], value(index), first);
    end
    $display("four-state: %0d required outputs unknown", failures);
    $finish;
  end

endmodule
