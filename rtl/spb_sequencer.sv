// Module sequencer
//
// The loader pairs the heads of the two descriptor FIFOs, drops the head that is behind, and copies
// the stereo clusters of each paired module into a lane bank, one read a cycle on port B of the
// stereo buffer. Modules with one or two stereo clusters take one of 12 two-entry banks. The others
// take one or two slots of LANES entries, one per group of LANES stereo clusters, from a ring of
// 32 / LANES + 4 slots. Both kinds are taken in module order. The comparator then reads the axial
// clusters one a cycle on port B of the axial buffer, A x ceil(S / LANES) rows per module, and each
// row passes the overlap lookup and the lanes to become a candidate row for the pruner. Both engines
// start the next module in the cycle after the last read of the previous one, so modules follow
// each other without an idle cycle.
//
// Every module starts in the comparator inside a pruner slot. It joins the open slot when its rows
// and columns fit beside the ones used and the slot holds fewer than eight modules, and otherwise
// opens a new slot with one of four pruner credits, which closes the open one. The open slot also
// closes after three cycles without an issued row. A close rides on the first row of the next slot
// or on a marker of its own, and every row carries its slot row, its module's first column and
// whether it starts the module.
//
// Read timing, counted from the edge t that loads a read address register: the SRAM reads at edge
// t+1 and its dout_q holds the word after edge t+2. A stereo word is written into its bank entry at
// edge t+3. An axial word loads the overlap address register at edge t+3, the table reads at t+4,
// the overlap dout_q holds the entry after t+5, the window register loads at t+6 and the candidate
// row at t+7. The lanes therefore read a bank between edges t+6 and t+7, which gives two rules. A
// module may start in the comparator when its load has at most four reads left, because its last
// entry is then written by edge t+6 of the first row. A bank is free again at edge t+3 of the last
// row, so the next load reads at t+4 and first writes at t+7, the edge at which the last row of the
// old module is registered. A module's ring slots are freed together at that edge. Stereo and axial
// slots are released with the last read of a module,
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
    output logic [3:0]         cand_column,
    output logic               cand_close,
    output logic [8:0]         cand_module,
    output logic [2:0]         cand_type,
    output logic               cand_overflow,
    output logic [LANES*12-1:0] cand_stereo,
    input  logic               prune_credit,

    output logic               ev_module,
    output logic               ev_mismatch,
    output logic               idle
);

  localparam int CREDITS = 4;
  localparam int SLOT_MODULES = 8;

  // Lane banks and module queue, sized so that the loader can run 12 comparator cycles ahead even
  // when every module ahead is 1 x 1, which a module of 16 stereo clusters needs. A narrow bank is
  // busy until the fourth cycle after its module's row, so in a run of 1 x 1 modules of any length
  // four banks belong to modules that the comparator has already taken: 16 narrow banks keep 12
  // modules ahead. The queue has one entry more than that lead, because a full queue takes a new
  // module only in the cycle after the comparator has taken its head. The ring holds two modules of
  // 16 stereo clusters and four short ones. Each size is the fewest with which the lane schedule
  // model keeps pace on all its streams.
  localparam int RING_SLOTS = 32 / LANES + 4;
  localparam int NARROW_BANKS = 16;
  localparam int DEPTH = 13;
  localparam int INDEX_BITS = $clog2(NARROW_BANKS);
  localparam int BANK_BITS = INDEX_BITS + 1;
  localparam int QUEUE_BITS = $clog2(DEPTH);
  localparam int RING_BITS = $clog2(RING_SLOTS + 1);

  // Bank numbers are {narrow, index}: ring slots 0 to RING_SLOTS - 1 and narrow banks.

  // loader state
  logic [3:0] load_left;
  logic [3:0] load_index;
  logic [3:0] load_position;
  logic [4:0] load_slot;
  logic [BANK_BITS-1:0] load_bank;
  logic [INDEX_BITS-1:0] ring_next;
  logic [RING_BITS-1:0] ring_used;
  logic [INDEX_BITS-1:0] narrow_next;
  logic [INDEX_BITS:0] narrow_used;

  // module queue between loader and comparator
  // Banks of each kind are taken in module order, so the comparator follows them with pointers of
  // its own and the queue keeps no bank number.
  logic       queue_compare [DEPTH];
  logic [4:0] queue_slot [DEPTH];
  logic [3:0] queue_last_row [DEPTH];
  logic [3:0] queue_last_column [DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0]   queue_count;

  // row pipeline, stage k holds the row whose axial read address was loaded k edges ago
  logic [6:0] row_valid;
  logic [6:0] row_close;
  logic [3:0] row_number [7];
  logic [3:0] row_column [7];
  logic       row_group [7];
  logic       row_first [7];
  logic       row_last [7];
  logic [BANK_BITS-1:0] row_bank [7];
  logic [BANK_BITS-1:0] row_read_bank;

  // head pairing
  logic [8:0] module_distance;
  logic       heads_valid;
  logic       heads_equal;
  logic       axial_behind;
  logic       stereo_behind;
  logic       heads_filled;
  logic       heads_narrow;
  logic       heads_two_groups;
  logic [RING_BITS-1:0] ring_need;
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
  logic       queue_pop;

  assign heads_valid = axial_desc_valid & stereo_desc_valid;
  assign module_distance = stereo_desc_module - axial_desc_module;
  assign heads_equal = module_distance == 9'd0;
  assign axial_behind = ~module_distance[8] & ~heads_equal;
  assign stereo_behind = module_distance[8];
  assign heads_filled = (axial_desc_count != 5'd0) & (stereo_desc_count != 5'd0);
  assign heads_narrow = stereo_desc_count <= 5'd2;
  assign heads_two_groups = stereo_desc_count > 5'(LANES);
  assign ring_need = heads_two_groups ? RING_BITS'(2) : RING_BITS'(1);
  assign bank_free = heads_narrow ? (narrow_used != (INDEX_BITS + 1)'(NARROW_BANKS)) : ({1'b0, ring_used} + {1'b0, ring_need} <= (RING_BITS + 1)'(RING_SLOTS));
  assign queue_free = queue_count != (QUEUE_BITS + 1)'(DEPTH);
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

  // Banks of each kind are taken in turn, by the loader and again by the comparator.
  function automatic logic [INDEX_BITS-1:0] next_bank(input logic [INDEX_BITS-1:0] bank, input int count);
    return (bank == INDEX_BITS'(count - 1)) ? '0 : bank + 1'b1;
  endfunction

  // loader
  logic       bank_done;
  logic       narrow_done;
  logic       ring_done;
  logic [RING_BITS-1:0] ring_freed;
  logic       narrow_take;
  logic       ring_take;
  logic [BANK_BITS-1:0] bank_take;
  logic [INDEX_BITS-1:0] ring_after;

  // The last row of a module of two groups reads its second slot, and both slots are freed with it.
  assign bank_done = row_valid[2] & row_last[2];
  assign narrow_done = bank_done & row_bank[2][INDEX_BITS];
  assign ring_done = bank_done & ~row_bank[2][INDEX_BITS];
  assign ring_freed = ring_done ? (row_group[2] ? RING_BITS'(2) : RING_BITS'(1)) : '0;
  assign narrow_take = start_load & heads_narrow;
  assign ring_take = start_load & ~heads_narrow;
  assign bank_take = heads_narrow ? {1'b1, narrow_next} : {1'b0, ring_next};
  assign ring_after = next_bank(ring_next, RING_SLOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_left <= 4'd0;
      load_index <= 4'd0;
      load_position <= 4'd0;
      load_slot <= 5'd0;
      load_bank <= '0;
      ring_next <= '0;
      ring_used <= '0;
      narrow_next <= '0;
      narrow_used <= '0;
      stereo_release <= 1'b0;
      ev_module <= 1'b0;
      ev_mismatch <= 1'b0;
    end else begin
      // a load of two groups moves on to the next ring slot after LANES entries
      if (start_load) begin
        load_left <= stereo_left[3:0];
        load_index <= 4'd1;
        load_position <= 4'd1;
        load_slot <= stereo_desc_slot;
        load_bank <= bank_take;
      end else if (!load_idle) begin
        load_left <= load_left - 4'd1;
        load_index <= load_index + 4'd1;
        if (load_position == 4'(LANES - 1)) begin
          load_position <= 4'd0;
          load_bank <= {1'b0, next_bank(load_bank[INDEX_BITS-1:0], RING_SLOTS)};
        end else begin
          load_position <= load_position + 4'd1;
        end
      end
      if (ring_take) begin
        ring_next <= heads_two_groups ? next_bank(ring_after, RING_SLOTS) : ring_after;
      end
      if (narrow_take) begin
        narrow_next <= next_bank(narrow_next, NARROW_BANKS);
      end
      ring_used <= ring_used + (ring_take ? ring_need : '0) - ring_freed;
      if (narrow_take && !narrow_done) begin
        narrow_used <= narrow_used + 1'b1;
      end else if (narrow_done && !narrow_take) begin
        narrow_used <= narrow_used - 1'b1;
      end
      stereo_release <= (start_load & (stereo_left == 5'd0)) | (load_left == 4'd1) | retire_module | drop_stereo;
      ev_module <= start_load | retire_module;
      ev_mismatch <= drop_axial | drop_stereo;
    end
  end

  // load pipeline and bank information
  logic [2:0] load_valid;
  logic [BANK_BITS-1:0] load_stage_bank [3];
  logic [3:0] load_stage_index [3];
  logic [8:0] load_stage_module [3];
  logic [4:0] load_stage_count [3];
  logic       load_stage_overflow [3];
  logic [8:0] bank_module [RING_SLOTS];
  logic [4:0] bank_count [RING_SLOTS];
  logic       bank_overflow [RING_SLOTS];
  logic [8:0] narrow_module [NARROW_BANKS];
  logic       narrow_pair [NARROW_BANKS];
  logic       narrow_overflow [NARROW_BANKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 3'd0;
    end else begin
      load_valid <= {load_valid[1:0], load_issue};
    end
  end

  always_ff @(posedge clk) begin
    load_stage_bank[0] <= start_load ? bank_take : load_bank;
    load_stage_index[0] <= start_load ? 4'd0 : load_position;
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
  // because the last rows of the bank's previous module read it until that edge. The second slot of
  // a module of two groups gets a copy that no row reads.
  for (genvar b = 0; b < RING_SLOTS; b++) begin : g_bank_info
    always_ff @(posedge clk) begin
      if (load_valid[2] && (load_stage_index[2] == 4'd0) && (load_stage_bank[2] == BANK_BITS'(b))) begin
        bank_module[b] <= load_stage_module[2];
        bank_count[b] <= load_stage_count[2];
        bank_overflow[b] <= load_stage_overflow[2];
      end
    end
  end

  for (genvar b = 0; b < NARROW_BANKS; b++) begin : g_narrow_info
    always_ff @(posedge clk) begin
      if (load_valid[2] && (load_stage_index[2] == 4'd0) && (load_stage_bank[2] == {1'b1, INDEX_BITS'(b)})) begin
        narrow_module[b] <= load_stage_module[2];
        narrow_pair[b] <= load_stage_count[2][1];
        narrow_overflow[b] <= load_stage_overflow[2];
      end
    end
  end

  // bank information of a row
  function automatic logic [8:0] module_of(input logic [BANK_BITS-1:0] bank);
    logic [8:0] number;
    number = bank_module[0];
    for (int b = 1; b < RING_SLOTS; b++) begin
      if (bank[INDEX_BITS-1:0] == INDEX_BITS'(b)) begin
        number = bank_module[b];
      end
    end
    if (bank[INDEX_BITS]) begin
      number = narrow_module[bank[INDEX_BITS-1:0]];
    end
    return number;
  endfunction

  function automatic logic [4:0] count_of(input logic [BANK_BITS-1:0] bank);
    logic [4:0] count;
    count = bank_count[0];
    for (int b = 1; b < RING_SLOTS; b++) begin
      if (bank[INDEX_BITS-1:0] == INDEX_BITS'(b)) begin
        count = bank_count[b];
      end
    end
    if (bank[INDEX_BITS]) begin
      count = {3'd0, narrow_pair[bank[INDEX_BITS-1:0]], ~narrow_pair[bank[INDEX_BITS-1:0]]};
    end
    return count;
  endfunction

  function automatic logic overflow_of(input logic [BANK_BITS-1:0] bank);
    logic overflow;
    overflow = bank_overflow[0];
    for (int b = 1; b < RING_SLOTS; b++) begin
      if (bank[INDEX_BITS-1:0] == INDEX_BITS'(b)) begin
        overflow = bank_overflow[b];
      end
    end
    if (bank[INDEX_BITS]) begin
      overflow = narrow_overflow[bank[INDEX_BITS-1:0]];
    end
    return overflow;
  endfunction

  logic [8:0] lookup_module;
  logic [8:0] row_module;
  logic [4:0] row_count;
  logic       row_overflow;

  assign lookup_module = module_of(row_bank[2]);
  assign row_module = module_of(row_bank[6]);
  assign row_count = count_of(row_bank[6]);
  assign row_overflow = overflow_of(row_bank[6]);

  // module queue
  function automatic logic [QUEUE_BITS-1:0] next_entry(input logic [QUEUE_BITS-1:0] entry);
    return (entry == QUEUE_BITS'(DEPTH - 1)) ? '0 : entry + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_compare[queue_write] <= start_load;
      queue_slot[queue_write] <= axial_desc_slot;
      queue_last_row[queue_write] <= 4'(axial_desc_count - 5'd1);
      queue_last_column[queue_write] <= 4'(stereo_desc_count - 5'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= next_entry(queue_write);
      end
      if (queue_pop) begin
        queue_read <= next_entry(queue_read);
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // comparator state
  logic       compare_busy;
  logic [3:0] compare_row;
  logic [3:0] compare_slot_row;
  logic [3:0] compare_column;
  logic       compare_group;
  logic [3:0] compare_last_row;
  logic       compare_two_groups;
  logic [4:0] compare_slot;
  logic [BANK_BITS-1:0] compare_bank;
  logic [INDEX_BITS-1:0] compare_ring_next;
  logic [INDEX_BITS-1:0] compare_narrow_next;
  logic [2:0] credits;

  // open pruner slot
  logic       slot_open;
  logic [4:0] slot_rows;
  logic [4:0] slot_columns;
  logic [3:0] slot_modules;

  // comparator start
  logic       queue_valid;
  logic       head_compare;
  logic       head_loaded;
  logic [3:0] head_last_row;
  logic [3:0] head_last_column;
  logic       head_two_groups;
  logic       slot_joins;
  logic       slot_new;
  logic       idle_close;
  logic       slot_close;
  logic       start_compare;
  logic       retire_axial;
  logic       axial_issue;
  logic [3:0] issue_row;
  logic [3:0] issue_slot_row;
  logic [3:0] issue_column;
  logic       issue_group;
  logic [3:0] issue_last_row;
  logic       issue_two_groups;
  logic [4:0] issue_slot;
  logic [BANK_BITS-1:0] issue_bank;
  logic       issue_last;

  // With two or more queued modules the head is fully loaded. A single queued module may be the
  // one still loading.
  assign queue_valid = queue_count != '0;
  assign head_compare = queue_compare[queue_read];
  assign head_loaded = (queue_count >= (QUEUE_BITS + 1)'(2)) | (load_left <= 4'd4);
  assign head_last_row = queue_last_row[queue_read];
  assign head_last_column = queue_last_column[queue_read];
  assign head_two_groups = {1'b0, head_last_column} >= 5'(LANES);

  // Slot packing
  // The sums stay within five bits, since both sides are at most 16 and 15.
  assign slot_joins = slot_open & (slot_rows + {1'b0, head_last_row} <= 5'd15) & (slot_columns + {1'b0, head_last_column} <= 5'd15) & (slot_modules != 4'(SLOT_MODULES));
  assign start_compare = ~compare_busy & queue_valid & head_compare & head_loaded & (slot_joins | (credits != 3'd0));
  assign slot_new = start_compare & ~slot_joins;
  assign idle_close = slot_open & ~axial_issue & (row_valid[1:0] == 2'd0);
  assign slot_close = (slot_new & slot_open) | idle_close;

  assign retire_axial = ~compare_busy & queue_valid & ~head_compare;
  assign queue_pop = start_compare | retire_axial;
  assign axial_issue = start_compare | compare_busy;

  assign issue_row = compare_busy ? compare_row : 4'd0;
  assign issue_slot_row = compare_busy ? compare_slot_row : (slot_joins ? slot_rows[3:0] : 4'd0);
  assign issue_column = compare_busy ? compare_column : (slot_joins ? slot_columns[3:0] : 4'd0);
  assign issue_group = compare_busy & compare_group;
  assign issue_last_row = compare_busy ? compare_last_row : head_last_row;
  assign issue_two_groups = compare_busy ? compare_two_groups : head_two_groups;
  assign issue_slot = compare_busy ? compare_slot : queue_slot[queue_read];
  assign issue_bank = compare_busy ? compare_bank : ((head_last_column <= 4'd1) ? {1'b1, compare_narrow_next} : {1'b0, compare_ring_next});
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
      compare_slot_row <= 4'd0;
      compare_column <= 4'd0;
      compare_group <= 1'b0;
      compare_last_row <= 4'd0;
      compare_two_groups <= 1'b0;
      compare_slot <= 5'd0;
      compare_bank <= '0;
      compare_ring_next <= '0;
      compare_narrow_next <= '0;
      axial_release <= 1'b0;
    end else begin
      compare_busy <= axial_issue & ~issue_last;
      if (axial_issue) begin
        if (issue_two_groups && !issue_group) begin
          compare_group <= 1'b1;
          compare_row <= issue_row;
          compare_slot_row <= issue_slot_row;
        end else begin
          compare_group <= 1'b0;
          compare_row <= issue_row + 4'd1;
          compare_slot_row <= issue_slot_row + 4'd1;
        end
      end
      if (start_compare) begin
        compare_column <= issue_column;
        compare_last_row <= issue_last_row;
        compare_two_groups <= issue_two_groups;
        compare_slot <= issue_slot;
        compare_bank <= issue_bank;
        if (issue_bank[INDEX_BITS]) begin
          compare_narrow_next <= next_bank(compare_narrow_next, NARROW_BANKS);
        end else if (issue_two_groups) begin
          compare_ring_next <= next_bank(next_bank(compare_ring_next, RING_SLOTS), RING_SLOTS);
        end else begin
          compare_ring_next <= next_bank(compare_ring_next, RING_SLOTS);
        end
      end
      axial_release <= retire_axial | (axial_issue & issue_last);
    end
  end

  // pruner slot and credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
      slot_rows <= 5'd0;
      slot_columns <= 5'd0;
      slot_modules <= 4'd0;
      credits <= 3'(CREDITS);
    end else begin
      if (start_compare) begin
        slot_open <= 1'b1;
        slot_rows <= (slot_joins ? slot_rows : 5'd0) + {1'b0, head_last_row} + 5'd1;
        slot_columns <= (slot_joins ? slot_columns : 5'd0) + {1'b0, head_last_column} + 5'd1;
        slot_modules <= (slot_joins ? slot_modules : 4'd0) + 4'd1;
      end else if (idle_close) begin
        slot_open <= 1'b0;
      end
      if (slot_new && !prune_credit) begin
        credits <= credits - 3'd1;
      end else if (prune_credit && !slot_new) begin
        credits <= credits + 3'd1;
      end
    end
  end

  // row pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 7'd0;
      row_close <= 7'd0;
      for (int k = 0; k < 7; k++) begin
        row_number[k] <= 4'd0;
        row_column[k] <= 4'd0;
        row_group[k] <= 1'b0;
        row_first[k] <= 1'b0;
        row_last[k] <= 1'b0;
        row_bank[k] <= '0;
      end
      row_read_bank <= '0;
    end else begin
      row_valid <= {row_valid[5:0], axial_issue};
      row_close <= {row_close[5:0], slot_close};
      row_number[0] <= issue_slot_row;
      row_column[0] <= issue_column;
      row_group[0] <= issue_group;
      row_first[0] <= axial_issue & (issue_row == 4'd0) & ~issue_group;
      row_last[0] <= axial_issue & issue_last;
      row_bank[0] <= issue_bank;
      for (int k = 1; k < 7; k++) begin
        row_number[k] <= row_number[k-1];
        row_column[k] <= row_column[k-1];
        row_group[k] <= row_group[k-1];
        row_first[k] <= row_first[k-1];
        row_last[k] <= row_last[k-1];
        row_bank[k] <= row_bank[k-1];
      end
      row_read_bank <= row_bank[5];
      if (row_group[5] && !row_bank[5][INDEX_BITS]) begin
        row_read_bank <= {1'b0, next_bank(row_bank[5][INDEX_BITS-1:0], RING_SLOTS)};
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
      .lookup_module     (lookup_module),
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
      .LANES       (LANES),
      .RING_SLOTS  (RING_SLOTS),
      .NARROW_BANKS(NARROW_BANKS),
      .INDEX_BITS  (INDEX_BITS)
  ) u_lanes (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .load_valid        (load_valid[2]),
      .load_bank         (load_stage_bank[2]),
      .load_index        (load_stage_index[2]),
      .load_data         (stereo_rd_dout_q[19:0]),
      .row_valid         (row_valid[6]),
      .row_bank          (row_read_bank),
      .row_group         (row_group[6]),
      .row_count         (row_count),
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
      cand_column <= 4'd0;
      cand_close <= 1'b0;
    end else begin
      cand_valid <= row_valid[6];
      cand_row <= row_number[6];
      cand_group <= row_group[6];
      cand_first <= row_first[6];
      cand_column <= row_column[6];
      cand_close <= row_close[6];
    end
  end

  always_ff @(posedge clk) begin
    cand_axial <= window_axial;
    cand_type <= window_type;
    cand_module <= row_module;
    cand_overflow <= row_overflow;
  end

  // status
  assign idle = load_idle & ~queue_valid & ~compare_busy & ~slot_open & (load_valid == 3'd0) & (row_valid == 7'd0) & (row_close == 7'd0) & ~cand_valid & ~cand_close & ~stereo_release & ~axial_release;

  // Checks stay quiet until the first reset, because the core reset comes from a flop and can
  // start high. The flop is only read by the checks, so synthesis removes it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The idle count and the fit sums are kept apart from the logic they check. Only the checks read
  // them, so synthesis removes them too.
  logic [1:0] check_idle;
  logic       check_reset;
  logic [5:0] check_rows;
  logic [5:0] check_columns;
  logic       check_no_fit;
  logic       check_idle_limit;
  logic [BANK_BITS-1:0] check_bank [DEPTH];

  always @(posedge clk) begin
    if (queue_push) begin
      check_bank[queue_write] <= bank_take;
    end
  end

  always @(posedge clk) begin
    check_reset <= !rst_n;
    if (!rst_n || axial_issue) begin
      check_idle <= 2'd0;
    end else if (check_idle != 2'd3) begin
      check_idle <= check_idle + 2'd1;
    end
  end

  assign check_rows = {1'b0, slot_rows} + {2'b00, head_last_row} + 6'd1;
  assign check_columns = {1'b0, slot_columns} + {2'b00, head_last_column} + 6'd1;
  assign check_no_fit = (check_rows > 6'd16) | (check_columns > 6'd16) | (slot_modules == 4'(SLOT_MODULES));
  assign check_idle_limit = slot_open & ~axial_issue & (check_idle >= 2'd2);

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (credits <= 3'(CREDITS)) else $error("more pruner credits than slots");
      assert (!(prune_credit && (credits == 3'(CREDITS)))) else $error("pruner credit beyond the limit");
      assert (!(slot_new && (credits == 3'd0))) else $error("slot opened without a pruner credit");
      assert (!(queue_push && (queue_count == (QUEUE_BITS + 1)'(DEPTH)))) else $error("module queue overflow");
      assert (!start_compare || (issue_bank == check_bank[queue_read])) else $error("comparator bank differs from the one loaded");
      assert (ring_used >= ring_freed) else $error("ring slot freed twice");
      assert (!(ring_take && ({1'b0, ring_used} + {1'b0, ring_need} > (RING_BITS + 1)'(RING_SLOTS)))) else $error("ring slot taken with none free");
      assert (!(narrow_done && (narrow_used == '0))) else $error("narrow lane bank freed twice");
      assert (!(narrow_take && (narrow_used == (INDEX_BITS + 1)'(NARROW_BANKS)))) else $error("narrow lane bank taken with none free");
      assert (!slot_open || ((slot_rows <= 5'd16) && (slot_columns <= 5'd16) && (slot_modules >= 4'd1) && (slot_modules <= 4'(SLOT_MODULES)))) else $error("pruner slot beyond 16 rows, 16 columns or 8 modules");
      assert (!(start_compare && slot_open && (slot_joins == check_no_fit))) else $error("module joined a slot it does not fit, or left one it fits");
      assert (slot_close == ((start_compare && slot_open && check_no_fit) || check_idle_limit)) else $error("slot closed without a reason, or kept open past one");
      if (check_reset) begin
        assert ((credits == 3'(CREDITS)) && !slot_open && (row_valid == 7'd0) && (row_close == 7'd0) && !cand_valid && !cand_close) else $error("pruner credits, slot or row pipeline not clear after reset");
      end
    end
  end

endmodule
