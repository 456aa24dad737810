// Module sequencer
//
// The loader pairs the heads of the two descriptor FIFOs, drops the head that is behind, and copies
// the stereo clusters of each paired module into one of three lane banks, one read a cycle on port B
// of the stereo buffer. The comparator then reads the axial clusters one a cycle on port B of the
// axial buffer, A x ceil(S / LANES) rows per module, and each row passes the overlap lookup and the
// lanes to become a candidate row for the pruner. Both engines start the next module in the cycle
// after the last read of the previous one, so modules follow each other without an idle cycle.
//
// Read timing, counted from the edge t that loads a read address register: the SRAM reads at edge
// t+1 and its dout_q holds the word after edge t+2. A stereo word is written into its bank entry at
// edge t+3. An axial word loads the overlap address register at edge t+3, the table reads at t+4,
// the overlap dout_q holds the entry after t+5, the window register loads at t+6 and the candidate
// row at t+7. The lanes therefore read a bank between edges t+6 and t+7, which gives two rules. A
// module may start in the comparator when its load has at most four reads left, because its last
// entry is then written by edge t+6 of the first row. A bank is free again at edge t+3 of the last
// row, so the next load reads at t+4 and first writes at t+7, the edge at which the last row of the
// old module is registered. Stereo and axial slots are released with the last read of a module,
// and empty or dropped modules release their slots in the same order through the two engines.
module spb_sequencer #(
    parameter int LANES = 16,
    localparam int COPIES = (LANES + 3) / 4
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               enable,
    input  logic [3:0]         threshold,
    input  logic [69:0]        bounds,

    input  logic               axial_desc_valid,
    input  logic [8:0]         axial_desc_module,
    input  logic [4:0]         axial_desc_count,
    input  logic               axial_desc_overflow,
    input  logic [4:0]         axial_desc_slot,
    output logic               axial_desc_pop,
    output logic               axial_release,

    input  logic               stereo_desc_valid,
    input  logic [8:0]         stereo_desc_module,
    input  logic [4:0]         stereo_desc_count,
    input  logic               stereo_desc_overflow,
    input  logic [4:0]         stereo_desc_slot,
    output logic               stereo_desc_pop,
    output logic               stereo_release,

    output logic               axial_rd_men,
    output logic               axial_rd_wen,
    output logic               axial_rd_ren,
    output logic [8:0]         axial_rd_addr,
    output logic [31:0]        axial_rd_din,
    output logic [31:0]        axial_rd_bm,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]        axial_rd_dout_q,
    // verilator lint_on UNUSEDSIGNAL

    output logic               stereo_rd_men,
    output logic               stereo_rd_wen,
    output logic               stereo_rd_ren,
    output logic [8:0]         stereo_rd_addr,
    output logic [31:0]        stereo_rd_din,
    output logic [31:0]        stereo_rd_bm,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]        stereo_rd_dout_q,
    // verilator lint_on UNUSEDSIGNAL

    output logic               overlap_men,
    output logic               overlap_wen,
    output logic               overlap_ren,
    output logic [8:0]         overlap_addr,
    output logic [31:0]        overlap_din,
    output logic [31:0]        overlap_bm,
    input  logic [31:0]        overlap_dout_q,

    input  logic               tbl_overlap_req,
    input  logic               tbl_we,
    input  logic [8:0]         tbl_addr,
    input  logic [31:0]        tbl_wdata,
    input  logic [31:0]        tbl_bm,

    output logic               cand_valid,
    output logic [3:0]         cand_row,
    output logic               cand_group,
    output logic [LANES-1:0]   cand_bits,
    output logic [11:0]        cand_axial,
    output logic               cand_first,
    output logic               cand_last,
    output logic [8:0]         cand_module,
    output logic [2:0]         cand_type,
    output logic               cand_overflow,
    output logic [191:0]       cand_stereo,
    input  logic               prune_credit,

    output logic               ev_module,
    output logic               ev_mismatch,
    output logic               idle
);

  localparam int CREDITS = 5;
  localparam int DEPTH = 4;

  // loader state
  logic [3:0] load_left;
  logic [3:0] load_index;
  logic [4:0] load_slot;
  logic [1:0] load_bank;
  logic [1:0] bank_next;
  logic [1:0] banks_used;

  // module queue between loader and comparator
  logic       queue_compare [DEPTH];
  logic [4:0] queue_slot [DEPTH];
  logic [3:0] queue_last_row [DEPTH];
  logic       queue_two_groups [DEPTH];
  logic [1:0] queue_bank [DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;

  // row pipeline, stage k holds the row whose axial read address was loaded k edges ago
  logic [6:0] row_valid;
  logic [3:0] row_number [7];
  logic       row_group [7];
  logic       row_first [7];
  logic       row_last [7];
  logic [1:0] row_bank [7];

  // head pairing
  logic [8:0] module_distance;
  logic       heads_valid;
  logic       heads_equal;
  logic       axial_behind;
  logic       stereo_behind;
  logic       heads_filled;
  logic       bank_free;
  logic       queue_free;
  logic       load_idle;
  logic       decide;
  logic       start_load;
  logic       retire_module;
  logic       drop_axial;
  logic       drop_stereo;
  logic       load_issue;
  logic       queue_push;

  assign heads_valid = axial_desc_valid & stereo_desc_valid;
  assign module_distance = stereo_desc_module - axial_desc_module;
  assign heads_equal = module_distance == 9'd0;
  assign axial_behind = ~module_distance[8] & ~heads_equal;
  assign stereo_behind = module_distance[8];
  assign heads_filled = (axial_desc_count != 5'd0) & (stereo_desc_count != 5'd0);
  assign bank_free = banks_used != 2'd3;
  assign queue_free = queue_count != 3'(DEPTH);
  assign load_idle = load_left == 4'd0;
  assign decide = enable & load_idle & heads_valid;
  assign start_load = decide & heads_equal & heads_filled & bank_free & queue_free;
  assign retire_module = decide & heads_equal & ~heads_filled & queue_free;
  assign drop_axial = decide & axial_behind & queue_free;
  assign drop_stereo = decide & stereo_behind;
  assign load_issue = start_load | ~load_idle;
  assign queue_push = start_load | retire_module | drop_axial;

  assign axial_desc_pop = start_load | retire_module | drop_axial;
  assign stereo_desc_pop = start_load | retire_module | drop_stereo;

  // stereo reads
  logic [4:0] stereo_left;

  assign stereo_left = stereo_desc_count - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stereo_rd_men <= 1'b0;
      stereo_rd_ren <= 1'b0;
    end else begin
      stereo_rd_men <= load_issue;
      stereo_rd_ren <= load_issue;
    end
  end

  always_ff @(posedge clk) begin
    stereo_rd_addr <= start_load ? {stereo_desc_slot, 4'd0} : {load_slot, load_index};
  end

  assign stereo_rd_wen = 1'b0;
  assign stereo_rd_din = '0;
  assign stereo_rd_bm = '0;

  // loader
  logic bank_done;

  assign bank_done = row_valid[2] & row_last[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_left <= 4'd0;
      load_index <= 4'd0;
      load_slot <= 5'd0;
      load_bank <= 2'd0;
      bank_next <= 2'd0;
      banks_used <= 2'd0;
      stereo_release <= 1'b0;
      ev_module <= 1'b0;
      ev_mismatch <= 1'b0;
    end else begin
      if (start_load) begin
        load_left <= stereo_left[3:0];
        load_index <= 4'd1;
        load_slot <= stereo_desc_slot;
        load_bank <= bank_next;
        bank_next <= (bank_next == 2'd2) ? 2'd0 : bank_next + 2'd1;
      end else if (!load_idle) begin
        load_left <= load_left - 4'd1;
        load_index <= load_index + 4'd1;
      end
      if (start_load && !bank_done) begin
        banks_used <= banks_used + 2'd1;
      end else if (bank_done && !start_load) begin
        banks_used <= banks_used - 2'd1;
      end
      stereo_release <= (start_load & (stereo_left == 5'd0)) | (load_left == 4'd1) | retire_module | drop_stereo;
      ev_module <= start_load | retire_module;
      ev_mismatch <= drop_axial | drop_stereo;
    end
  end

  // load pipeline and bank information
  logic [2:0] load_valid;
  logic [1:0] load_stage_bank [3];
  logic [3:0] load_stage_index [3];
  logic [8:0] load_stage_module [3];
  logic [4:0] load_stage_count [3];
  logic       load_stage_overflow [3];
  logic [8:0] bank_module [3];
  logic [4:0] bank_count [3];
  logic       bank_overflow [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 3'd0;
    end else begin
      load_valid <= {load_valid[1:0], load_issue};
    end
  end

  always_ff @(posedge clk) begin
    load_stage_bank[0] <= start_load ? bank_next : load_bank;
    load_stage_index[0] <= start_load ? 4'd0 : load_index;
    load_stage_module[0] <= axial_desc_module;
    load_stage_count[0] <= stereo_desc_count;
    load_stage_overflow[0] <= axial_desc_overflow | stereo_desc_overflow;
    for (int k = 1; k < 3; k++) begin
      load_stage_bank[k] <= load_stage_bank[k-1];
      load_stage_index[k] <= load_stage_index[k-1];
      load_stage_module[k] <= load_stage_module[k-1];
      load_stage_count[k] <= load_stage_count[k-1];
      load_stage_overflow[k] <= load_stage_overflow[k-1];
    end
  end

  // The module's information is written with its first bank entry, not at the start of the load,
  // because the last rows of the bank's previous module read it until that edge.
  for (genvar b = 0; b < 3; b++) begin : g_bank_info
    always_ff @(posedge clk) begin
      if (load_valid[2] && (load_stage_index[2] == 4'd0) && (load_stage_bank[2] == 2'(b))) begin
        bank_module[b] <= load_stage_module[2];
        bank_count[b] <= load_stage_count[2];
        bank_overflow[b] <= load_stage_overflow[2];
      end
    end
  end

  // module queue
  logic queue_pop;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_compare[queue_write] <= start_load;
      queue_slot[queue_write] <= axial_desc_slot;
      queue_last_row[queue_write] <= 4'(axial_desc_count - 5'd1);
      queue_two_groups[queue_write] <= stereo_desc_count > 5'(LANES);
      queue_bank[queue_write] <= bank_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // comparator state
  logic       compare_busy;
  logic [3:0] compare_row;
  logic       compare_group;
  logic [3:0] compare_last_row;
  logic       compare_two_groups;
  logic [4:0] compare_slot;
  logic [1:0] compare_bank;
  logic [2:0] credits;

  // comparator start
  logic       queue_valid;
  logic       head_compare;
  logic       head_loaded;
  logic       start_compare;
  logic       retire_axial;
  logic       axial_issue;
  logic [3:0] issue_row;
  logic       issue_group;
  logic [3:0] issue_last_row;
  logic       issue_two_groups;
  logic [4:0] issue_slot;
  logic [1:0] issue_bank;
  logic       issue_last;

  // With two or more queued modules the head is fully loaded. A single queued module may be the
  // one still loading.
  assign queue_valid = queue_count != 3'd0;
  assign head_compare = queue_compare[queue_read];
  assign head_loaded = (queue_count >= 3'd2) | (load_left <= 4'd4);
  assign start_compare = ~compare_busy & queue_valid & head_compare & head_loaded & (credits != 3'd0);
  assign retire_axial = ~compare_busy & queue_valid & ~head_compare;
  assign queue_pop = start_compare | retire_axial;
  assign axial_issue = start_compare | compare_busy;

  assign issue_row = compare_busy ? compare_row : 4'd0;
  assign issue_group = compare_busy & compare_group;
  assign issue_last_row = compare_busy ? compare_last_row : queue_last_row[queue_read];
  assign issue_two_groups = compare_busy ? compare_two_groups : queue_two_groups[queue_read];
  assign issue_slot = compare_busy ? compare_slot : queue_slot[queue_read];
  assign issue_bank = compare_busy ? compare_bank : queue_bank[queue_read];
  assign issue_last = (issue_row == issue_last_row) & (issue_group == issue_two_groups);

  // axial reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axial_rd_men <= 1'b0;
      axial_rd_ren <= 1'b0;
    end else begin
      axial_rd_men <= axial_issue;
      axial_rd_ren <= axial_issue;
    end
  end

  always_ff @(posedge clk) begin
    axial_rd_addr <= {issue_slot, issue_row};
  end

  assign axial_rd_wen = 1'b0;
  assign axial_rd_din = '0;
  assign axial_rd_bm = '0;

  // comparator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_busy <= 1'b0;
      compare_row <= 4'd0;
      compare_group <= 1'b0;
      compare_last_row <= 4'd0;
      compare_two_groups <= 1'b0;
      compare_slot <= 5'd0;
      compare_bank <= 2'd0;
      credits <= 3'(CREDITS);
      axial_release <= 1'b0;
    end else begin
      compare_busy <= axial_issue & ~issue_last;
      if (axial_issue) begin
        if (issue_two_groups && !issue_group) begin
          compare_group <= 1'b1;
          compare_row <= issue_row;
        end else begin
          compare_group <= 1'b0;
          compare_row <= issue_row + 4'd1;
        end
      end
      if (start_compare) begin
        compare_last_row <= issue_last_row;
        compare_two_groups <= issue_two_groups;
        compare_slot <= issue_slot;
        compare_bank <= issue_bank;
      end
      if (start_compare && !prune_credit) begin
        credits <= credits - 3'd1;
      end else if (prune_credit && !start_compare) begin
        credits <= credits + 3'd1;
      end
      axial_release <= retire_axial | (axial_issue & issue_last);
    end
  end

  // row pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 7'd0;
      for (int k = 0; k < 7; k++) begin
        row_number[k] <= 4'd0;
        row_group[k] <= 1'b0;
        row_first[k] <= 1'b0;
        row_last[k] <= 1'b0;
        row_bank[k] <= 2'd0;
      end
    end else begin
      row_valid <= {row_valid[5:0], axial_issue};
      row_number[0] <= issue_row;
      row_group[0] <= issue_group;
      row_first[0] <= axial_issue & (issue_row == 4'd0) & ~issue_group;
      row_last[0] <= axial_issue & issue_last;
      row_bank[0] <= issue_bank;
      for (int k = 1; k < 7; k++) begin
        row_number[k] <= row_number[k-1];
        row_group[k] <= row_group[k-1];
        row_first[k] <= row_first[k-1];
        row_last[k] <= row_last[k-1];
        row_bank[k] <= row_bank[k-1];
      end
    end
  end

  // overlap lookup
  logic [COPIES*12-1:0] window_low;
  logic [COPIES*12-1:0] window_high;
  logic [COPIES-1:0]    window_empty;
  logic [COPIES*8-1:0]  window_charge_low;
  logic [COPIES*8-1:0]  window_charge_high;
  logic [11:0]          window_axial;
  logic [2:0]           window_type;

  spb_overlap_lookup #(
      .COPIES(COPIES)
  ) u_overlap_lookup (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .threshold         (threshold),
      .bounds            (bounds),
      .tbl_overlap_req   (tbl_overlap_req),
      .tbl_we            (tbl_we),
      .tbl_addr          (tbl_addr),
      .tbl_wdata         (tbl_wdata),
      .tbl_bm            (tbl_bm),
      .overlap_men       (overlap_men),
      .overlap_wen       (overlap_wen),
      .overlap_ren       (overlap_ren),
      .overlap_addr      (overlap_addr),
      .overlap_din       (overlap_din),
      .overlap_bm        (overlap_bm),
      .overlap_dout_q    (overlap_dout_q),
      .lookup_valid      (row_valid[2]),
      .lookup_module     (bank_module[row_bank[2]]),
      .axial_word        (axial_rd_dout_q[19:0]),
      .window_low        (window_low),
      .window_high       (window_high),
      .window_empty      (window_empty),
      .window_charge_low (window_charge_low),
      .window_charge_high(window_charge_high),
      .window_axial      (window_axial),
      .window_type       (window_type)
  );

  // lanes
  spb_lanes #(
      .LANES(LANES)
  ) u_lanes (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .load_valid        (load_valid[2]),
      .load_bank         (load_stage_bank[2]),
      .load_index        (load_stage_index[2]),
      .load_data         (stereo_rd_dout_q[19:0]),
      .row_valid         (row_valid[6]),
      .row_last          (row_last[6]),
      .row_bank          (row_bank[6]),
      .row_group         (row_group[6]),
      .row_count         (bank_count[row_bank[6]]),
      .window_low        (window_low),
      .window_high       (window_high),
      .window_empty      (window_empty),
      .window_charge_low (window_charge_low),
      .window_charge_high(window_charge_high),
      .cand_bits         (cand_bits),
      .cand_stereo       (cand_stereo)
  );

  // candidate row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_row <= 4'd0;
      cand_group <= 1'b0;
      cand_first <= 1'b0;
      cand_last <= 1'b0;
    end else begin
      cand_valid <= row_valid[6];
      cand_row <= row_number[6];
      cand_group <= row_group[6];
      cand_first <= row_first[6];
      cand_last <= row_last[6];
    end
  end

  always_ff @(posedge clk) begin
    cand_axial <= window_axial;
    cand_type <= window_type;
    cand_module <= bank_module[row_bank[6]];
    cand_overflow <= bank_overflow[row_bank[6]];
  end

  // status
  assign idle = load_idle & ~queue_valid & ~compare_busy & (load_valid == 3'd0) & (row_valid == 7'd0) & ~cand_valid & ~stereo_release & ~axial_release;

  // Checks stay quiet until the first reset, because the core reset comes from a flop and can
  // start high. The flop is only read by the checks, so synthesis removes it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(prune_credit && (credits == 3'(CREDITS)))) else $error("pruner credit beyond the limit");
      assert (!(queue_push && (queue_count == 3'(DEPTH)))) else $error("module queue overflow");
      assert (!(bank_done && (banks_used == 2'd0))) else $error("lane bank freed twice");
    end
  end

endmodule
