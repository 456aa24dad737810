// Candidate matrix and ghost pruner. The build buffer collects a slot of up to eight modules along
// the diagonal of one 16x16 matrix, each row shifted to its module's first column, with a 13-bit
// record per module and a mask of the modules' first rows. A closed slot passes three queue stages,
// each loading when it is empty or its contents move on, and then takes one pass a cycle in the pass
// stage, as many as it has rows with candidates and at most four. The result register keeps only
// the accepted pairs, the centroids, the records and a PRUNED flag per module, so the pass stage can
// take the next slot while the pair issue still sends the one before.

module spb_pruner #(
  parameter int LANES = 16
) (
  input  logic             clk,
  // verilator lint_off SYNCASYNCNET
  input  logic             rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic             scan_en,

  input  logic             cand_valid,
  input  logic [3:0]       cand_row,
  input  logic             cand_group,
  input  logic [LANES-1:0] cand_bits,
  input  logic [11:0]      cand_axial,
  input  logic             cand_first,
  input  logic [3:0]       cand_column,
  input  logic             cand_close,
  input  logic [8:0]       cand_module,
  input  logic [2:0]       cand_type,
  input  logic             cand_overflow,
  input  logic [LANES*12-1:0] cand_stereo,

  output logic             slot_valid,
  input  logic             slot_ready,
  output logic [15:0]      slot_rows,
  output logic [63:0]      slot_columns,
  output logic [191:0]     slot_axial,
  output logic [191:0]     slot_stereo,
  output logic [103:0]     slot_records,
  output logic [15:0]      slot_mask,
  output logic [7:0]       slot_pruned,

  output logic             ev_pair_drops,
  output logic [8:0]       pair_drops_count,
  output logic             busy,
  output logic             prune_credit
);

  localparam int QUEUE = 3;

  // Column placement
  // Lane l of a row belongs to column c = f + l, or f + LANES + l in the second group, where f is the
  // module's first column. Lanes past the module's stereo count report 0, so no candidate falls past
  // column 15, and a check below holds that.
  function automatic logic [31:0] to_columns(input logic [31:0] lanes, input logic group, input logic [3:0] first);
    logic [31:0] moved;
    moved = group ? lanes << LANES : lanes;
    for (int b = 0; b < 4; b++) begin
      if (first[b]) begin
        moved = moved << (1 << b);
      end
    end
    return moved;
  endfunction

  logic [3:0]  rotation;
  logic [15:0] group_from;

  assign rotation = ({1'b0, cand_column} >= 5'(LANES)) ? 4'({1'b0, cand_column} - 5'(LANES)) : cand_column;
  assign group_from = 16'(to_columns(32'hffff, cand_group, cand_column));

  // Row bits
  logic [31:0] row_shifted;
  logic [15:0] row_bits;

  assign row_shifted = to_columns(32'(cand_bits), cand_group, cand_column);
  assign row_bits = row_shifted[15:0];

  // The second group of a row always follows the first in the next cycle, so one register of the
  // last row's bits and first-row flag serves every row of the buffer.
  logic [15:0] previous_bits;
  logic        previous_first;
  logic [15:0] row_value;
  logic        row_first;

  always_ff @(posedge clk) begin
    previous_bits <= row_bits;
    previous_first <= cand_first;
  end

  assign row_value = row_bits | (previous_bits & {16{cand_group}});
  assign row_first = cand_first | (previous_first & cand_group);

  // Build buffer rows
  logic [191:0] build_axial;
  logic [15:0]  build_mask;
  logic [15:0]  build_select;
  logic [4:0]   build_used;
  logic [255:0] build_candidates;

  for (genvar row = 0; row < 16; row++) begin : g_build_row
    logic        row_clk;
    logic [15:0] bits_q;
    logic [11:0] axial_q;
    logic        first_q;

    assign build_select[row] = cand_valid & (cand_row == 4'(row));

    spb_clock_gate u_row_gate (
      .clk(clk),
      .enable(build_select[row]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      bits_q <= row_value;
      axial_q <= cand_axial;
      first_q <= row_first;
    end

    // Rows past the slot's last one still hold an older slot's bits.
    assign build_candidates[16*row +: 16] = bits_q & {16{5'(row) < build_used}};
    assign build_axial[12*row +: 12] = axial_q;
    assign build_mask[row] = first_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_used <= 5'd0;
    end else if (cand_valid) begin
      build_used <= {1'b0, cand_row} + 5'd1;
    end else if (cand_close) begin
      build_used <= 5'd0;
    end
  end

  // Stereo centroids
  // Every row writes the centroids of its group from the group's first column onward. Columns past
  // the group are written again by the module's second group or by the modules after it, so the
  // last row of each module leaves its own columns right. After a rotation of the lanes by f mod
  // LANES, column c finds its lane at c mod LANES, which costs a third of a shifter onto 16 columns.
  logic [LANES-1:0][11:0] lane_stereo;
  logic [LANES-1:0][11:0] rotated;
  logic [LANES-1:0][11:0] rotate_step;
  logic [191:0]           build_stereo;

  assign lane_stereo = cand_stereo;

  always_comb begin
    rotated = lane_stereo;
    for (int b = 0; b < 4; b++) begin
      rotate_step = rotated;
      if (rotation[b]) begin
        for (int k = 0; k < LANES; k++) begin
          rotated[k] = rotate_step[(k + LANES - (1 << b) % LANES) % LANES];
        end
      end
    end
  end

  for (genvar column = 0; column < 16; column++) begin : g_build_stereo
    logic        column_clk;
    logic [11:0] stereo_q;

    spb_clock_gate u_column_gate (
      .clk(clk),
      .enable(cand_valid & group_from[column]),
      .test_enable(scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      stereo_q <= rotated[column % LANES];
    end

    assign build_stereo[12*column +: 12] = stereo_q;
  end

  // Module records
  // A record {OVERFLOW, type, module} is written at the module's first row.
  logic [3:0]   build_modules;
  logic [2:0]   record_index;
  logic [103:0] build_records;

  assign record_index = cand_close ? 3'd0 : build_modules[2:0];

  for (genvar index = 0; index < 8; index++) begin : g_record
    logic        record_clk;
    logic [12:0] record_q;

    spb_clock_gate u_record_gate (
      .clk(clk),
      .enable(cand_valid & cand_first & (record_index == 3'(index))),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= {cand_overflow, cand_type, cand_module};
    end

    assign build_records[13*index +: 13] = record_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_modules <= 4'd0;
    end else if (cand_valid && cand_first) begin
      build_modules <= {1'b0, record_index} + 4'd1;
    end else if (cand_close) begin
      build_modules <= 4'd0;
    end
  end

  // Queue stages
  // Index 0 is the build buffer, which a close moves on. A slot needs no more passes than it has
  // rows with candidates, because a pass that accepts no new pair changes nothing.
  logic [255:0] stage_matrix [QUEUE+1];
  logic [191:0] stage_axial [QUEUE+1];
  logic [191:0] stage_stereo [QUEUE+1];
  logic [103:0] stage_records [QUEUE+1];
  logic [15:0]  stage_mask [QUEUE+1];
  logic [1:0]   stage_passes [QUEUE+1];
  logic [QUEUE:0]   stage_valid;
  logic [QUEUE+1:1] stage_ready;
  logic [QUEUE:1]   stage_load;
  logic [15:0]  build_rows_used;
  logic [4:0]   build_rows_count;

  always_comb begin
    build_rows_count = '0;
    for (int i = 0; i < 16; i++) begin
      build_rows_used[i] = |build_candidates[16*i +: 16];
      build_rows_count = build_rows_count + 5'(build_rows_used[i]);
    end
  end

  assign stage_matrix[0] = build_candidates;
  assign stage_axial[0] = build_axial;
  assign stage_stereo[0] = build_stereo;
  assign stage_records[0] = build_records;
  assign stage_mask[0] = build_mask;
  assign stage_passes[0] = (build_rows_count > 5'd4) ? 2'd3 : (build_rows_count == 5'd0) ? 2'd0 : 2'(build_rows_count - 5'd1);
  assign stage_valid[0] = cand_close;

  for (genvar k = 1; k <= QUEUE; k++) begin : g_queue
    logic         stage_clk;
    logic         valid_q;
    logic [255:0] matrix_q;
    logic [191:0] axial_q;
    logic [191:0] stereo_q;
    logic [103:0] records_q;
    logic [15:0]  mask_q;
    logic [1:0]   passes_q;

    assign stage_ready[k] = ~valid_q | stage_ready[k+1];
    assign stage_load[k] = stage_valid[k-1] & stage_ready[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (stage_ready[k]) begin
        valid_q <= stage_valid[k-1];
      end
    end

    spb_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_load[k]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      matrix_q <= stage_matrix[k-1];
      axial_q <= stage_axial[k-1];
      stereo_q <= stage_stereo[k-1];
      records_q <= stage_records[k-1];
      mask_q <= stage_mask[k-1];
      passes_q <= stage_passes[k-1];
    end

    assign stage_valid[k] = valid_q;
    assign stage_matrix[k] = matrix_q;
    assign stage_axial[k] = axial_q;
    assign stage_stereo[k] = stereo_q;
    assign stage_records[k] = records_q;
    assign stage_mask[k] = mask_q;
    assign stage_passes[k] = passes_q;
  end

  // Pass stage
  // The first pass is taken on the way in. passes_left counts the passes still to come.
  logic         pass_valid;
  logic         pass_done;
  logic         pass_load;
  logic         pass_again;
  logic [1:0]   passes_left;
  logic [255:0] pass_input;
  logic [255:0] pass_output;
  logic [15:0]  pass_rows;
  logic [255:0] final_matrix;
  logic [15:0]  final_rows;
  logic [191:0] final_axial;
  logic [191:0] final_stereo;
  logic [103:0] final_records;
  logic [15:0]  final_mask;
  logic         pass_clk;
  logic         pass_info_clk;
  logic         result_ready;
  logic         pass_leaves;

  assign pass_done = passes_left == 2'd0;
  assign stage_ready[QUEUE+1] = ~pass_valid | (pass_done & result_ready);
  assign pass_load = stage_valid[QUEUE] & stage_ready[QUEUE+1];
  assign pass_again = pass_valid & ~pass_done;
  assign pass_leaves = pass_valid & pass_done & result_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prune_credit <= 1'b0;
    end else begin
      prune_credit <= pass_leaves;
    end
  end

  assign pass_input = pass_again ? final_matrix : stage_matrix[QUEUE];

  spb_prune_pass u_pass (
    .candidates(pass_input),
    .remaining(pass_output),
    .accepted_rows(pass_rows)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      passes_left <= '0;
    end else begin
      if (stage_ready[QUEUE+1]) begin
        pass_valid <= stage_valid[QUEUE];
      end
      if (pass_load) begin
        passes_left <= stage_passes[QUEUE];
      end else if (pass_again) begin
        passes_left <= passes_left - 2'd1;
      end
    end
  end

  spb_clock_gate u_pass_gate (
    .clk(clk),
    .enable(pass_load | pass_again),
    .test_enable(scan_en),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    final_matrix <= pass_output;
    final_rows <= pass_rows;
  end

  spb_clock_gate u_pass_info_gate (
    .clk(clk),
    .enable(pass_load),
    .test_enable(scan_en),
    .gated_clk(pass_info_clk)
  );

  always_ff @(posedge pass_info_clk) begin
    final_axial <= stage_axial[QUEUE];
    final_stereo <= stage_stereo[QUEUE];
    final_records <= stage_records[QUEUE];
    final_mask <= stage_mask[QUEUE];
  end

  // Accepted pairs
  // An accepted row holds only its pair, so the column number is the OR of the set positions.
  logic [63:0]  pass_columns;
  logic [255:0] leftovers;
  logic [15:0]  rows_left;
  logic         slot_left;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int b = 0; b < 4; b++) begin
        pass_columns[4*i+b] = 1'b0;
        for (int j = 0; j < 16; j++) begin
          if (j[b]) begin
            pass_columns[4*i+b] = pass_columns[4*i+b] | final_matrix[16*i+j];
          end
        end
      end
      leftovers[16*i +: 16] = final_matrix[16*i +: 16] & {16{~final_rows[i]}};
      rows_left[i] = |leftovers[16*i +: 16];
    end
  end

  assign slot_left = |rows_left;

  // PRUNED per module
  // Each row passes a one-hot module number on to the next, moved up by one at every first row.
  logic [7:0] row_module [16];
  logic [7:0] pass_pruned;

  assign row_module[0] = 8'd1;

  for (genvar i = 1; i < 16; i++) begin : g_row_module
    assign row_module[i] = final_mask[i] ? {row_module[i-1][6:0], 1'b0} : row_module[i-1];
  end

  always_comb begin
    pass_pruned = '0;
    for (int i = 0; i < 16; i++) begin
      pass_pruned = pass_pruned | (row_module[i] & {8{rows_left[i]}});
    end
  end

  // Result register
  logic result_valid;
  logic result_clk;

  assign result_ready = ~result_valid | slot_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (result_ready) begin
      result_valid <= pass_valid & pass_done;
    end
  end

  spb_clock_gate u_result_gate (
    .clk(clk),
    .enable(pass_leaves),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    slot_rows <= final_rows;
    slot_columns <= pass_columns;
    slot_axial <= final_axial;
    slot_stereo <= final_stereo;
    slot_records <= final_records;
    slot_mask <= final_mask;
    slot_pruned <= pass_pruned;
  end

  assign slot_valid = result_valid;

  // Dropped pairs
  // The count is taken in two steps, four rows at a time first, to keep a 256-input sum out of one
  // cycle.
  logic             drops_pending;
  logic [3:0][6:0]  group_drops;
  logic [3:0][6:0]  group_drops_q;
  logic [8:0]       drops_total;
  logic             group_drops_clk;
  logic             drops_total_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      group_drops[i] = '0;
      for (int j = 0; j < 64; j++) begin
        group_drops[i] = group_drops[i] + 7'(leftovers[64*i+j]);
      end
    end
  end

  spb_clock_gate u_group_drops_gate (
    .clk(clk),
    .enable(pass_leaves & slot_left),
    .test_enable(scan_en),
    .gated_clk(group_drops_clk)
  );

  always_ff @(posedge group_drops_clk) begin
    group_drops_q <= group_drops;
  end

  always_comb begin
    drops_total = '0;
    for (int i = 0; i < 4; i++) begin
      drops_total = drops_total + 9'(group_drops_q[i]);
    end
  end

  spb_clock_gate u_drops_total_gate (
    .clk(clk),
    .enable(drops_pending),
    .test_enable(scan_en),
    .gated_clk(drops_total_clk)
  );

  always_ff @(posedge drops_total_clk) begin
    pair_drops_count <= drops_total;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_pending <= 1'b0;
      ev_pair_drops <= 1'b0;
    end else begin
      drops_pending <= pass_leaves & slot_left;
      ev_pair_drops <= drops_pending;
    end
  end

  assign busy = (|stage_valid[QUEUE:1]) | pass_valid | result_valid | drops_pending | ev_pair_drops;

  // Checks stay quiet until the first reset, because the core reset comes from a flop and can
  // start high. The flop is only read by the checks, so synthesis removes it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A closed slot always finds the first queue stage free. That stage only stalls while the other
  // two queue stages and the pass stage hold a slot as well, which with the one in the build buffer
  // makes five, and the sequencer opens a slot only with one of its four credits. A credit comes
  // back when its slot leaves the pass stage. The result register and the pair issue behind it are
  // held by the pass stage's ready, so they need no credit.
  logic        check_first_group;
  logic [3:0]  check_row;

  always @(posedge clk) begin
    check_first_group <= cand_valid & ~cand_group;
    check_row <= cand_row;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(cand_valid && cand_group) || (check_first_group && (check_row == cand_row))) else $error("second group of a row not right after its first");
      assert (!cand_close || stage_ready[1]) else $error("closed slot found the first queue stage full");
      assert (!(cand_valid && cand_close) || (cand_first && (cand_row == 4'd0) && !cand_group)) else $error("slot close on a row that does not start it");
      assert (!cand_valid || cand_close || (5'(cand_row) == build_used - (cand_group ? 5'd1 : 5'd0))) else $error("slot row out of order or past row 15");
      assert (!cand_valid || (row_shifted[31:16] == 16'd0)) else $error("candidate bits past column 15 of the slot");
      assert (!(cand_valid && cand_first && !cand_close && (build_modules == 4'd8))) else $error("ninth module in a pruner slot");
    end
  end

endmodule
