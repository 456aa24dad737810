// APB side of the register interface. Each access launches a four-phase request into the core
// clock domain, with its address, data, strobes and direction held in flops that have no reset and
// load only at launch. The access completes when the synchronized acknowledge rises, and it ends at
// once with PSLVERR while the core is not ready, which also abandons a launched request. A launch
// waits for the acknowledge and busy flag of the core to be low, and their synchronizers reset to 1,
// so an APB reset can neither replay a transfer nor complete one falsely.

module spb_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // The byte offset paddr[1:0] is ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        req,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  output logic        req_write,
  input  logic        ack,
  input  logic        busy,
  input  logic        core_ready,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  // core status
  logic ack_sync;
  logic busy_sync;
  logic ready_sync;

  spb_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_sync)
  );

  spb_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(busy),
    .q(busy_sync)
  );

  // Reset to ready, so that an access right after an APB reset waits for the true core state
  // behind the acknowledge and busy synchronizers instead of being refused.
  spb_sync #(.RESET_VALUE(1'b1)) u_ready_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_ready),
    .q(ready_sync)
  );

  // transfer control
  logic launch;
  logic refuse;
  logic complete;
  logic abandon;

  assign launch = ~req & psel & ~pready & ready_sync & ~ack_sync & ~busy_sync;
  assign refuse = ~req & psel & penable & ~pready & ~ready_sync;
  assign complete = req & ack_sync;
  assign abandon = req & ~ack_sync & ~ready_sync;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      req <= launch | (req & ~complete & ~abandon);
      pready <= complete | abandon | refuse;
      pslverr <= (complete & rsp_error) | abandon | refuse;
      prdata <= rsp_rdata & {32{complete}};
    end
  end

  // held request
  logic held_clk;

  spb_clock_gate u_held_gate (
    .clk(pclk),
    .enable(launch),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    req_addr <= paddr[15:2];
    req_wdata <= pwdata;
    req_strb <= pstrb;
    req_write <= pwrite;
  end

endmodule
