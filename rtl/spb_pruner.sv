// Candidate matrix and ghost pruner. The lane results of a module are collected row by row in a
// build buffer. A complete module waits in four queue stages and then takes its passes in one
// pass stage, one pass a cycle, as many passes as it has rows with candidates and at most four.
// The pruned module moves on into a result register, which keeps only the accepted pairs, the
// centroids and the flags, so the pass stage is free for the next module while the pair issue
// still works on the one before. Each stage loads when it is empty or when its contents move on.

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
  input  logic             cand_last,
  input  logic [8:0]       cand_module,
  input  logic [2:0]       cand_type,
  input  logic             cand_overflow,
  input  logic [191:0]     cand_stereo,

  output logic             module_valid,
  input  logic             module_ready,
  output logic [15:0]      module_rows,
  output logic [63:0]      module_columns,
  output logic [191:0]     module_axial,
  output logic [191:0]     module_stereo,
  output logic [8:0]       module_number,
  output logic [2:0]       module_type,
  output logic             module_overflow,
  output logic             module_pruned,

  output logic             ev_pair_drops,
  output logic [8:0]       pair_drops_count,
  output logic             busy,
  output logic             prune_credit
);

  localparam int GROUPS = (16 + LANES - 1) / LANES;

  // Build buffer
  logic [255:0]          build_matrix;
  logic [191:0]          build_axial;
  logic [16*GROUPS-1:0]  build_select;
  logic [16*GROUPS-1:0]  build_written;
  logic [255:0]          build_candidates;
  logic [191:0]          build_stereo;
  logic [8:0]            build_module;
  logic [2:0]            build_type;
  logic                  build_overflow;
  logic                  build_full;
  logic                  build_close;
  logic                  build_info_clk;

  for (genvar row = 0; row < 16; row++) begin : g_build_row
    for (genvar group = 0; group < GROUPS; group++) begin : g_build_group
      localparam int FIRST = group * LANES;
      localparam int WIDTH = (16 - FIRST < LANES) ? 16 - FIRST : LANES;

      logic             row_clk;
      logic [WIDTH-1:0] bits_q;

      assign build_select[GROUPS*row+group] = cand_valid & (cand_row == 4'(row)) & (cand_group == 1'(group));

      spb_clock_gate u_row_gate (
        .clk(clk),
        .enable(build_select[GROUPS*row+group]),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      always_ff @(posedge row_clk) begin
        bits_q <= cand_bits[WIDTH-1:0];
      end

      assign build_matrix[16*row+FIRST +: WIDTH] = bits_q;

      if (group == 0) begin : g_axial
        logic [11:0] axial_q;

        always_ff @(posedge row_clk) begin
          axial_q <= cand_axial;
        end

        assign build_axial[12*row +: 12] = axial_q;
      end

      // Rows and groups that the module did not write still hold an older module's bits.
      for (genvar column = FIRST; column < FIRST + WIDTH; column++) begin : g_mask
        assign build_candidates[16*row+column] = build_matrix[16*row+column] & build_written[GROUPS*row+group];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_written <= '0;
    end else if (cand_valid) begin
      build_written <= (cand_first ? '0 : build_written) | build_select;
    end
  end

  assign build_close = cand_valid & cand_last;

  spb_clock_gate u_build_info_gate (
    .clk(clk),
    .enable(build_close),
    .test_enable(scan_en),
    .gated_clk(build_info_clk)
  );

  always_ff @(posedge build_info_clk) begin
    build_stereo <= cand_stereo;
    build_module <= cand_module;
    build_type <= cand_type;
    build_overflow <= cand_overflow;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_full <= 1'b0;
    end else begin
      build_full <= build_close;
    end
  end

  // Queue stages
  // Index 0 is the build buffer. A module needs no more passes than it has rows with candidates,
  // because a pass that accepts no new pair changes nothing.
  logic [255:0] stage_matrix [5];
  logic [191:0] stage_axial [5];
  logic [191:0] stage_stereo [5];
  logic [8:0]   stage_module [5];
  logic [2:0]   stage_type [5];
  logic [4:0]   stage_overflow;
  logic [1:0]   stage_passes [5];
  logic [4:0]   stage_valid;
  logic [5:1]   stage_ready;
  logic [4:1]   stage_load;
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
  assign stage_module[0] = build_module;
  assign stage_type[0] = build_type;
  assign stage_overflow[0] = build_overflow;
  assign stage_passes[0] = (build_rows_count > 5'd4) ? 2'd3 : (build_rows_count == 5'd0) ? 2'd0 : 2'(build_rows_count - 5'd1);
  assign stage_valid[0] = build_full;

  for (genvar k = 1; k <= 4; k++) begin : g_queue
    logic         stage_clk;
    logic         valid_q;
    logic [255:0] matrix_q;
    logic [191:0] axial_q;
    logic [191:0] stereo_q;
    logic [8:0]   module_q;
    logic [2:0]   type_q;
    logic         overflow_q;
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
      module_q <= stage_module[k-1];
      type_q <= stage_type[k-1];
      overflow_q <= stage_overflow[k-1];
      passes_q <= stage_passes[k-1];
    end

    assign stage_valid[k] = valid_q;
    assign stage_matrix[k] = matrix_q;
    assign stage_axial[k] = axial_q;
    assign stage_stereo[k] = stereo_q;
    assign stage_module[k] = module_q;
    assign stage_type[k] = type_q;
    assign stage_overflow[k] = overflow_q;
    assign stage_passes[k] = passes_q;
  end

  // Checks stay quiet until the first reset, because the core reset comes from a flop and can
  // start high. The flop is only read by the check, so synthesis removes it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A complete module always finds the first stage free. The first stage only stalls while the
  // four queue stages and the pass stage all hold a module, which with the one in the build buffer
  // makes six, and the sequencer starts a module only with one of its five credits. A credit comes
  // back when its module leaves the pass stage: the result register and the pair issue behind it
  // are held by the pass stage's ready, so only the build buffer, the queue and the pass stage
  // need credits. Returning it there keeps the alternating 8x8 / 1x1 stream at full rate.
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!build_full || stage_ready[1]);
    end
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
  logic [8:0]   final_module;
  logic [2:0]   final_type;
  logic         final_overflow;
  logic         pass_clk;
  logic         pass_info_clk;

  assign pass_done = passes_left == 2'd0;
  logic         result_ready;
  logic         pass_leaves;

  assign stage_ready[5] = ~pass_valid | (pass_done & result_ready);
  assign pass_load = stage_valid[4] & stage_ready[5];
  assign pass_again = pass_valid & ~pass_done;
  assign pass_leaves = pass_valid & pass_done & result_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prune_credit <= 1'b0;
    end else begin
      prune_credit <= pass_leaves;
    end
  end
  assign pass_input = pass_again ? final_matrix : stage_matrix[4];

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
      if (stage_ready[5]) begin
        pass_valid <= stage_valid[4];
      end
      if (pass_load) begin
        passes_left <= stage_passes[4];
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
    final_axial <= stage_axial[4];
    final_stereo <= stage_stereo[4];
    final_module <= stage_module[4];
    final_type <= stage_type[4];
    final_overflow <= stage_overflow[4];
  end

  // Accepted pairs
  // An accepted row holds only its pair, so the column number is the OR of the set positions.
  logic [63:0]  pass_columns;
  logic [255:0] leftovers;
  logic         pass_pruned;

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
    end
  end

  assign pass_pruned = |leftovers;

  // Result register
  logic result_valid;
  logic result_clk;

  assign result_ready = ~result_valid | module_ready;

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
    module_rows <= final_rows;
    module_columns <= pass_columns;
    module_axial <= final_axial;
    module_stereo <= final_stereo;
    module_number <= final_module;
    module_type <= final_type;
    module_overflow <= final_overflow;
    module_pruned <= pass_pruned;
  end

  assign module_valid = result_valid;

  // Dropped pairs
  // The count is taken in two steps, rows first, to keep a 256-input sum out of one cycle.
  logic             drops_pending;
  logic [15:0][4:0] row_drops;
  logic [15:0][4:0] row_drops_q;
  logic [8:0]       drops_total;
  logic             row_drops_clk;
  logic             drops_total_clk;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row_drops[i] = '0;
      for (int j = 0; j < 16; j++) begin
        row_drops[i] = row_drops[i] + 5'(leftovers[16*i+j]);
      end
    end
  end

  spb_clock_gate u_row_drops_gate (
    .clk(clk),
    .enable(pass_leaves & pass_pruned),
    .test_enable(scan_en),
    .gated_clk(row_drops_clk)
  );

  always_ff @(posedge row_drops_clk) begin
    row_drops_q <= row_drops;
  end

  always_comb begin
    drops_total = '0;
    for (int i = 0; i < 16; i++) begin
      drops_total = drops_total + 9'(row_drops_q[i]);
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
      drops_pending <= pass_leaves & pass_pruned;
      ev_pair_drops <= drops_pending;
    end
  end

  assign busy = build_full | (|stage_valid[4:1]) | pass_valid | result_valid | drops_pending | ev_pair_drops;

endmodule
