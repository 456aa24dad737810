// One comparator and charge-ratio lane
module spb_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        stereo_valid,
    input  logic [11:0] stereo_centroid,
    input  logic [7:0]  stereo_charge,
    input  logic [11:0] window_low,
    input  logic [11:0] window_high,
    input  logic        window_empty,
    input  logic [7:0]  charge_low,
    input  logic [7:0]  charge_high,
    output logic        match
);

  logic in_window;
  logic charge_ok;

  assign in_window = ~window_empty & (window_low <= stereo_centroid) & (stereo_centroid <= window_high);
  assign charge_ok = (charge_low <= stereo_charge) & (stereo_charge <= charge_high);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= 1'b0;
    end else begin
      match <= stereo_valid & in_window & charge_ok;
    end
  end

endmodule
