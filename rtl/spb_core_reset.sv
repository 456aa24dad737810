// Core reset sequencing. rst_n is sampled by two flops without an asynchronous reset and a third
// flop drives the core reset, so the reset both asserts and releases just after a clk edge and
// never cuts an SRAM access or an output word mid-cycle. The third flop also holds the core in
// reset while the BIST port owns the SRAMs, and a twin flop without that hold resets the BIST port
// and the core side of the APB handshake. In test_mode both outputs follow rst_n through a mux.

module spb_core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic bist_hold,
  output logic core_rst_n,
  output logic port_rst_n
);

  logic sample_q;
  logic settle_q;
  logic core_q;
  logic port_q;

  always_ff @(posedge clk) begin
    sample_q <= rst_n;
    settle_q <= sample_q;
    core_q <= settle_q & ~bist_hold;
    port_q <= settle_q;
  end

  // scan controls the reset nets directly
  assign core_rst_n = test_mode ? rst_n : core_q;
  assign port_rst_n = test_mode ? rst_n : port_q;

endmodule
