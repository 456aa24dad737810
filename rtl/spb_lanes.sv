// Lane register file and comparator lanes
//
// A ring of slots of LANES stereo clusters {charge, centroid} and a set of narrow banks of two are
// written one entry a cycle from the stereo buffer's read data, and each entry has its own clock
// gate. For every axial row the lanes test the slot named by the row, which holds one group of LANES
// stereo clusters, against the centroid window and the charge interval of the axial cluster, and the
// match bits are registered as the candidate row, together with the stereo centroids of the group.
// A narrow bank feeds lanes 0 and 1 only.
module spb_lanes #(
    parameter int LANES = 16,
    parameter int RING_SLOTS = 6,
    parameter int NARROW_BANKS = 16,
    parameter int INDEX_BITS = 4,
    localparam int COPIES = (LANES + 3) / 4,
    localparam int BANK_BITS = INDEX_BITS + 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 load_valid,
    input  logic [BANK_BITS-1:0] load_bank,
    input  logic [3:0]           load_index,
    input  logic [19:0]          load_data,

    input  logic                 row_valid,
    input  logic [BANK_BITS-1:0] row_bank,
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

  // ring slot entries
  logic [RING_SLOTS*LANES-1:0][19:0] entry;

  for (genvar b = 0; b < RING_SLOTS; b++) begin : g_bank
    for (genvar j = 0; j < LANES; j++) begin : g_entry
      logic entry_clk;
      logic [19:0] value;

      assign entry[LANES*b+j] = value;

      spb_clock_gate u_gate (
          .clk        (clk),
          .enable     (load_valid && (load_bank == BANK_BITS'(b)) && (load_index == 4'(j))),
          .test_enable(scan_en),
          .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= load_data;
      end
    end
  end

  // narrow bank entries
  logic [2*NARROW_BANKS-1:0][19:0] narrow_entry;

  for (genvar b = 0; b < NARROW_BANKS; b++) begin : g_narrow
    for (genvar j = 0; j < 2; j++) begin : g_entry
      logic entry_clk;
      logic [19:0] value;

      assign narrow_entry[2*b+j] = value;

      spb_clock_gate u_gate (
          .clk        (clk),
          .enable     (load_valid && (load_bank == {1'b1, INDEX_BITS'(b)}) && (load_index == 4'(j))),
          .test_enable(scan_en),
          .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= load_data;
      end
    end
  end

  // slot or narrow bank of the row
  // Both reads are case statements over a padded set of 16, because a case maps to a far smaller
  // multiplexer than an index or a chain of compares.
  logic [LANES-1:0][19:0] slot [16];
  logic [1:0][19:0]       pair [16];
  logic [LANES-1:0][19:0] selected;

  for (genvar b = 0; b < 16; b++) begin : g_read
    if (b < RING_SLOTS) begin : g_slot
      assign slot[b] = entry[LANES*b+:LANES];
    end else begin : g_no_slot
      assign slot[b] = '0;
    end
    if (b < NARROW_BANKS) begin : g_pair
      assign pair[b] = narrow_entry[2*b+:2];
    end else begin : g_no_pair
      assign pair[b] = '0;
    end
  end

  function automatic logic [LANES-1:0][19:0] slot_read(input logic [3:0] index);
    case (index)
      4'd1: slot_read = slot[1];
      4'd2: slot_read = slot[2];
      4'd3: slot_read = slot[3];
      4'd4: slot_read = slot[4];
      4'd5: slot_read = slot[5];
      4'd6: slot_read = slot[6];
      4'd7: slot_read = slot[7];
      4'd8: slot_read = slot[8];
      4'd9: slot_read = slot[9];
      4'd10: slot_read = slot[10];
      4'd11: slot_read = slot[11];
      4'd12: slot_read = slot[12];
      4'd13: slot_read = slot[13];
      4'd14: slot_read = slot[14];
      4'd15: slot_read = slot[15];
      default: slot_read = slot[0];
    endcase
  endfunction

  function automatic logic [1:0][19:0] pair_read(input logic [3:0] index);
    case (index)
      4'd1: pair_read = pair[1];
      4'd2: pair_read = pair[2];
      4'd3: pair_read = pair[3];
      4'd4: pair_read = pair[4];
      4'd5: pair_read = pair[5];
      4'd6: pair_read = pair[6];
      4'd7: pair_read = pair[7];
      4'd8: pair_read = pair[8];
      4'd9: pair_read = pair[9];
      4'd10: pair_read = pair[10];
      4'd11: pair_read = pair[11];
      4'd12: pair_read = pair[12];
      4'd13: pair_read = pair[13];
      4'd14: pair_read = pair[14];
      4'd15: pair_read = pair[15];
      default: pair_read = pair[0];
    endcase
  endfunction

  always_comb begin
    selected = slot_read(4'(row_bank[INDEX_BITS-1:0]));
    if (row_bank[INDEX_BITS]) begin
      selected[1:0] = pair_read(4'(row_bank[INDEX_BITS-1:0]));
    end
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int COPY = l / 4;

    logic [19:0] operand;
    logic [4:0]  column;
    logic        present;

    assign operand = selected[l];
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
