// Reset synchronizer, asserted asynchronously and released after two clock edges

module spb_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta_q;
  logic release_q;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      release_q <= meta_q;
    end
  end

  // scan controls the reset pin directly
  assign sync_rst_n = test_mode ? async_rst_n : release_q;

endmodule
