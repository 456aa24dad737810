// Lane register file and comparator lanes
//
// Three wide banks of 16 stereo clusters {charge, centroid} and six narrow banks of two are written
// one entry a cycle from the stereo buffer's read data, and each entry has its own clock gate. For
// every axial row the lanes test one group of LANES stereo clusters of the bank named by the row
// against the centroid window and the charge interval of the axial cluster, and the match bits are
// registered as the candidate row, together with the stereo centroids of the group. A narrow bank
// feeds lanes 0 and 1 only.
module spb_lanes #(
    parameter int LANES = 16,
    localparam int COPIES = (LANES + 3) / 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 load_valid,
    input  logic [3:0]           load_bank,
    input  logic [3:0]           load_index,
    input  logic [19:0]          load_data,

    input  logic                 row_valid,
    input  logic [3:0]           row_bank,
    input  logic                 row_group,
    input  logic [4:0]           row_count,
    input  logic [COPIES*12-1:0] window_low,
    input  logic [COPIES*12-1:0] window_high,
    input  logic [COPIES-1:0]    window_empty,
    input  logic [COPIES*8-1:0]  window_charge_low,
    input  logic [COPIES*8-1:0]  window_charge_high,

    output logic [LANES-1:0]     cand_bits,
    output logic [LANES*12-1:0]  cand_stereo
);

  // bank entries
  logic [47:0][19:0] entry;

  for (genvar b = 0; b < 3; b++) begin : g_bank
    for (genvar j = 0; j < 16; j++) begin : g_entry
      logic entry_clk;
      logic [19:0] value;

      assign entry[16*b+j] = value;

      spb_clock_gate u_gate (
          .clk        (clk),
          .enable     (load_valid && (load_bank == 4'(b)) && (load_index == 4'(j))),
          .test_enable(scan_en),
          .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= load_data;
      end
    end
  end

  // narrow bank entries
  logic [11:0][19:0] narrow_entry;

  for (genvar b = 0; b < 6; b++) begin : g_narrow
    for (genvar j = 0; j < 2; j++) begin : g_entry
      logic entry_clk;
      logic [19:0] value;

      assign narrow_entry[2*b+j] = value;

      spb_clock_gate u_gate (
          .clk        (clk),
          .enable     (load_valid && (load_bank == {1'b1, 3'(b)}) && (load_index == 4'(j))),
          .test_enable(scan_en),
          .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= load_data;
      end
    end
  end

  // bank of the row
  // Entries 2 to 15 of a narrow row come from a wide bank, and no lane reads them.
  logic [15:0][19:0] selected;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      case (row_bank[1:0])
        2'd1:    selected[j] = entry[16+j];
        2'd2:    selected[j] = entry[32+j];
        default: selected[j] = entry[j];
      endcase
    end
    if (row_bank[3]) begin
      for (int j = 0; j < 2; j++) begin
        case (row_bank[2:0])
          3'd1:    selected[j] = narrow_entry[2+j];
          3'd2:    selected[j] = narrow_entry[4+j];
          3'd3:    selected[j] = narrow_entry[6+j];
          3'd4:    selected[j] = narrow_entry[8+j];
          3'd5:    selected[j] = narrow_entry[10+j];
          default: selected[j] = narrow_entry[j];
        endcase
      end
    end
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int UPPER = (LANES + l < 16) ? LANES + l : l;
    localparam int COPY = l / 4;

    logic [19:0] operand;
    logic [4:0]  column;
    logic        present;

    assign operand = row_group ? selected[UPPER] : selected[l];
    assign column = row_group ? 5'(LANES + l) : 5'(l);
    assign present = row_valid && (column < row_count) && (!row_group || (LANES + l < 16));

    spb_lane u_lane (
        .clk            (clk),
        .rst_n          (rst_n),
        .stereo_valid   (present),
        .stereo_centroid(operand[11:0]),
        .stereo_charge  (operand[19:12]),
        .window_low     (window_low[12*COPY+11:12*COPY]),
        .window_high    (window_high[12*COPY+11:12*COPY]),
        .window_empty   (window_empty[COPY]),
        .charge_low     (window_charge_low[8*COPY+7:8*COPY]),
        .charge_high    (window_charge_high[8*COPY+7:8*COPY]),
        .match          (cand_bits[l])
    );
  end

  // stereo centroids of the row's group
  logic stereo_clk;

  spb_clock_gate u_stereo_gate (
      .clk        (clk),
      .enable     (row_valid),
      .test_enable(scan_en),
      .gated_clk  (stereo_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_stereo
    always_ff @(posedge stereo_clk) begin
      cand_stereo[12*l+11:12*l] <= g_lane[l].operand[11:0];
    end
  end

endmodule
