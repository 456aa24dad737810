// Gunnlod-SPB, stereo space-point builder for one group of 512 double-sided strip modules. Axial
// and stereo clusters fill two cluster buffers, the sequencer pairs each module's clusters through
// the overlap table and the comparator lanes, the pruner removes ghost pairs, and the rotation
// array turns every accepted pair into a global point for the point FIFO. Control sits on its own
// APB clock, and the BIST port reaches the six SRAMs from the block pins.

module gunnlod_spb #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] axial_data,
  input  logic        axial_valid,
  output logic        axial_ready,
  input  logic [31:0] stereo_data,
  input  logic        stereo_valid,
  output logic        stereo_ready,

  output logic [63:0] point_data,
  output logic        point_valid,
  input  logic        point_ready,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  // pprot is ignored, and scan_in is connected when the chains are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        bist_en,
  input  logic [7:0]  bist_men,
  input  logic [7:0]  bist_wen,
  input  logic [7:0]  bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,

  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0] scan_out
);

  assign scan_out = 17'd0;

  // resets
  logic core_rst_n;
  logic port_rst_n;
  logic apb_rst_n;
  logic bist_hold;
  logic bist_active;

  spb_core_reset u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_hold(bist_hold),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n)
  );

  spb_reset_sync u_apb_reset (
    .clk(pclk),
    .async_rst_n(presetn),
    .test_mode(test_mode),
    .sync_rst_n(apb_rst_n)
  );

  // control
  logic        req;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        req_write;
  logic        ack;
  logic        busy;
  logic        core_ready;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  logic        enable;
  logic [3:0]  threshold;
  logic [69:0] bounds;
  logic [63:0] kconst;
  logic        tbl_overlap_req;
  logic [2:0]  tbl_bank_req;
  logic        tbl_we;
  logic [8:0]  tbl_addr;
  logic [63:0] tbl_wdata;
  logic [63:0] tbl_bm;

  spb_apb_slave u_apb_slave (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .scan_en(scan_en),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .req(req),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .req_write(req_write),
    .ack(ack),
    .busy(busy),
    .core_ready(core_ready),
    .rsp_rdata(rsp_rdata),
    .rsp_error(rsp_error)
  );

  // SRAM bundles
  logic        axial_wr_men;
  logic        axial_wr_wen;
  logic        axial_wr_ren;
  logic [8:0]  axial_wr_addr;
  logic [31:0] axial_wr_din;
  logic [31:0] axial_wr_bm;
  logic [31:0] axial_wr_dout_q;
  logic        axial_rd_men;
  logic        axial_rd_wen;
  logic        axial_rd_ren;
  logic [8:0]  axial_rd_addr;
  logic [31:0] axial_rd_din;
  logic [31:0] axial_rd_bm;
  logic [31:0] axial_rd_dout_q;

  logic        stereo_wr_men;
  logic        stereo_wr_wen;
  logic        stereo_wr_ren;
  logic [8:0]  stereo_wr_addr;
  logic [31:0] stereo_wr_din;
  logic [31:0] stereo_wr_bm;
  logic [31:0] stereo_wr_dout_q;
  logic        stereo_rd_men;
  logic        stereo_rd_wen;
  logic        stereo_rd_ren;
  logic [8:0]  stereo_rd_addr;
  logic [31:0] stereo_rd_din;
  logic [31:0] stereo_rd_bm;
  logic [31:0] stereo_rd_dout_q;

  logic        overlap_men;
  logic        overlap_wen;
  logic        overlap_ren;
  logic [8:0]  overlap_addr;
  logic [31:0] overlap_din;
  logic [31:0] overlap_bm;
  logic [31:0] overlap_dout_q;

  logic        bank_x_men;
  logic        bank_x_wen;
  logic        bank_x_ren;
  logic [8:0]  bank_x_addr;
  logic [63:0] bank_x_din;
  logic [63:0] bank_x_bm;
  logic [63:0] bank_x_dout_q;
  logic        bank_y_men;
  logic        bank_y_wen;
  logic        bank_y_ren;
  logic [8:0]  bank_y_addr;
  logic [63:0] bank_y_din;
  logic [63:0] bank_y_bm;
  logic [63:0] bank_y_dout_q;
  logic        bank_z_men;
  logic        bank_z_wen;
  logic        bank_z_ren;
  logic [8:0]  bank_z_addr;
  logic [63:0] bank_z_din;
  logic [63:0] bank_z_bm;
  logic [63:0] bank_z_dout_q;

  // BIST port
  logic        sram_bist_en;
  logic [7:0]  sram_bist_men;
  logic [7:0]  sram_bist_wen;
  logic [7:0]  sram_bist_ren;
  logic [8:0]  sram_bist_addr;
  logic [63:0] sram_bist_din;
  logic [63:0] sram_bist_bm;

  spb_bist_port u_bist_port (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(bist_dout),
    .sram_bist_en(sram_bist_en),
    .sram_men(sram_bist_men),
    .sram_wen(sram_bist_wen),
    .sram_ren(sram_bist_ren),
    .sram_addr(sram_bist_addr),
    .sram_din(sram_bist_din),
    .sram_bm(sram_bist_bm),
    .axial_a_dout_q(axial_wr_dout_q),
    .axial_b_dout_q(axial_rd_dout_q),
    .stereo_a_dout_q(stereo_wr_dout_q),
    .stereo_b_dout_q(stereo_rd_dout_q),
    .overlap_dout_q(overlap_dout_q),
    .bank_x_dout_q(bank_x_dout_q),
    .bank_y_dout_q(bank_y_dout_q),
    .bank_z_dout_q(bank_z_dout_q),
    .bist_hold(bist_hold),
    .bist_active(bist_active)
  );

  // SRAMs
  spb_sram_2p512x32 u_axial_sram (
    .clk(clk),
    .scan_en(scan_en),
    .a_men(axial_wr_men),
    .a_wen(axial_wr_wen),
    .a_ren(axial_wr_ren),
    .a_addr(axial_wr_addr),
    .a_din(axial_wr_din),
    .a_bm(axial_wr_bm),
    .a_dout_q(axial_wr_dout_q),
    .b_men(axial_rd_men),
    .b_wen(axial_rd_wen),
    .b_ren(axial_rd_ren),
    .b_addr(axial_rd_addr),
    .b_din(axial_rd_din),
    .b_bm(axial_rd_bm),
    .b_dout_q(axial_rd_dout_q),
    .bist_en(sram_bist_en),
    .a_bist_men(sram_bist_men[0]),
    .a_bist_wen(sram_bist_wen[0]),
    .a_bist_ren(sram_bist_ren[0]),
    .b_bist_men(sram_bist_men[1]),
    .b_bist_wen(sram_bist_wen[1]),
    .b_bist_ren(sram_bist_ren[1]),
    .bist_addr(sram_bist_addr),
    .bist_din(sram_bist_din[31:0]),
    .bist_bm(sram_bist_bm[31:0])
  );

  spb_sram_2p512x32 u_stereo_sram (
    .clk(clk),
    .scan_en(scan_en),
    .a_men(stereo_wr_men),
    .a_wen(stereo_wr_wen),
    .a_ren(stereo_wr_ren),
    .a_addr(stereo_wr_addr),
    .a_din(stereo_wr_din),
    .a_bm(stereo_wr_bm),
    .a_dout_q(stereo_wr_dout_q),
    .b_men(stereo_rd_men),
    .b_wen(stereo_rd_wen),
    .b_ren(stereo_rd_ren),
    .b_addr(stereo_rd_addr),
    .b_din(stereo_rd_din),
    .b_bm(stereo_rd_bm),
    .b_dout_q(stereo_rd_dout_q),
    .bist_en(sram_bist_en),
    .a_bist_men(sram_bist_men[2]),
    .a_bist_wen(sram_bist_wen[2]),
    .a_bist_ren(sram_bist_ren[2]),
    .b_bist_men(sram_bist_men[3]),
    .b_bist_wen(sram_bist_wen[3]),
    .b_bist_ren(sram_bist_ren[3]),
    .bist_addr(sram_bist_addr),
    .bist_din(sram_bist_din[31:0]),
    .bist_bm(sram_bist_bm[31:0])
  );

  spb_sram_1p512x32 u_overlap_sram (
    .clk(clk),
    .scan_en(scan_en),
    .men(overlap_men),
    .wen(overlap_wen),
    .ren(overlap_ren),
    .addr(overlap_addr),
    .din(overlap_din),
    .bm(overlap_bm),
    .dout_q(overlap_dout_q),
    .bist_en(sram_bist_en),
    .bist_men(sram_bist_men[4]),
    .bist_wen(sram_bist_wen[4]),
    .bist_ren(sram_bist_ren[4]),
    .bist_addr(sram_bist_addr),
    .bist_din(sram_bist_din[31:0]),
    .bist_bm(sram_bist_bm[31:0])
  );

  spb_sram_1p512x64 u_bank_x_sram (
    .clk(clk),
    .scan_en(scan_en),
    .men(bank_x_men),
    .wen(bank_x_wen),
    .ren(bank_x_ren),
    .addr(bank_x_addr),
    .din(bank_x_din),
    .bm(bank_x_bm),
    .dout_q(bank_x_dout_q),
    .bist_en(sram_bist_en),
    .bist_men(sram_bist_men[5]),
    .bist_wen(sram_bist_wen[5]),
    .bist_ren(sram_bist_ren[5]),
    .bist_addr(sram_bist_addr),
    .bist_din(sram_bist_din),
    .bist_bm(sram_bist_bm)
  );

  spb_sram_1p512x64 u_bank_y_sram (
    .clk(clk),
    .scan_en(scan_en),
    .men(bank_y_men),
    .wen(bank_y_wen),
    .ren(bank_y_ren),
    .addr(bank_y_addr),
    .din(bank_y_din),
    .bm(bank_y_bm),
    .dout_q(bank_y_dout_q),
    .bist_en(sram_bist_en),
    .bist_men(sram_bist_men[6]),
    .bist_wen(sram_bist_wen[6]),
    .bist_ren(sram_bist_ren[6]),
    .bist_addr(sram_bist_addr),
    .bist_din(sram_bist_din),
    .bist_bm(sram_bist_bm)
  );

  spb_sram_1p512x64 u_bank_z_sram (
    .clk(clk),
    .scan_en(scan_en),
    .men(bank_z_men),
    .wen(bank_z_wen),
    .ren(bank_z_ren),
    .addr(bank_z_addr),
    .din(bank_z_din),
    .bm(bank_z_bm),
    .dout_q(bank_z_dout_q),
    .bist_en(sram_bist_en),
    .bist_men(sram_bist_men[7]),
    .bist_wen(sram_bist_wen[7]),
    .bist_ren(sram_bist_ren[7]),
    .bist_addr(sram_bist_addr),
    .bist_din(sram_bist_din),
    .bist_bm(sram_bist_bm)
  );

  // cluster buffers
  logic       axial_desc_valid;
  logic [8:0] axial_desc_module;
  logic [4:0] axial_desc_count;
  logic       axial_desc_overflow;
  logic [4:0] axial_desc_slot;
  logic       axial_desc_pop;
  logic       axial_release;
  logic       axial_ev_overflow;
  logic       axial_ev_protocol_error;
  logic       axial_empty;

  logic       stereo_desc_valid;
  logic [8:0] stereo_desc_module;
  logic [4:0] stereo_desc_count;
  logic       stereo_desc_overflow;
  logic [4:0] stereo_desc_slot;
  logic       stereo_desc_pop;
  logic       stereo_release;
  logic       stereo_ev_overflow;
  logic       stereo_ev_protocol_error;
  logic       stereo_empty;

  spb_cluster_buffer u_axial_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .in_data(axial_data),
    .in_valid(axial_valid),
    .in_ready(axial_ready),
    .wr_men(axial_wr_men),
    .wr_wen(axial_wr_wen),
    .wr_ren(axial_wr_ren),
    .wr_addr(axial_wr_addr),
    .wr_din(axial_wr_din),
    .wr_bm(axial_wr_bm),
    .desc_valid(axial_desc_valid),
    .desc_module(axial_desc_module),
    .desc_count(axial_desc_count),
    .desc_overflow(axial_desc_overflow),
    .desc_slot(axial_desc_slot),
    .desc_pop(axial_desc_pop),
    .slot_release(axial_release),
    .ev_overflow(axial_ev_overflow),
    .ev_protocol_error(axial_ev_protocol_error),
    .empty(axial_empty)
  );

  spb_cluster_buffer u_stereo_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .in_data(stereo_data),
    .in_valid(stereo_valid),
    .in_ready(stereo_ready),
    .wr_men(stereo_wr_men),
    .wr_wen(stereo_wr_wen),
    .wr_ren(stereo_wr_ren),
    .wr_addr(stereo_wr_addr),
    .wr_din(stereo_wr_din),
    .wr_bm(stereo_wr_bm),
    .desc_valid(stereo_desc_valid),
    .desc_module(stereo_desc_module),
    .desc_count(stereo_desc_count),
    .desc_overflow(stereo_desc_overflow),
    .desc_slot(stereo_desc_slot),
    .desc_pop(stereo_desc_pop),
    .slot_release(stereo_release),
    .ev_overflow(stereo_ev_overflow),
    .ev_protocol_error(stereo_ev_protocol_error),
    .empty(stereo_empty)
  );

  // sequencer, overlap lookup and lanes
  logic             cand_valid;
  logic [3:0]       cand_row;
  logic             cand_group;
  logic [LANES-1:0] cand_bits;
  logic [11:0]      cand_axial;
  logic             cand_first;
  logic [3:0]       cand_column;
  logic             cand_close;
  logic [8:0]       cand_module;
  logic [2:0]       cand_type;
  logic             cand_overflow;
  logic [LANES*12-1:0] cand_stereo;
  logic             prune_credit;
  logic             ev_module;
  logic             ev_mismatch;
  logic             seq_idle;

  spb_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .threshold(threshold),
    .bounds(bounds),
    .axial_desc_valid(axial_desc_valid),
    .axial_desc_module(axial_desc_module),
    .axial_desc_count(axial_desc_count),
    .axial_desc_overflow(axial_desc_overflow),
    .axial_desc_slot(axial_desc_slot),
    .axial_desc_pop(axial_desc_pop),
    .axial_release(axial_release),
    .stereo_desc_valid(stereo_desc_valid),
    .stereo_desc_module(stereo_desc_module),
    .stereo_desc_count(stereo_desc_count),
    .stereo_desc_overflow(stereo_desc_overflow),
    .stereo_desc_slot(stereo_desc_slot),
    .stereo_desc_pop(stereo_desc_pop),
    .stereo_release(stereo_release),
    .axial_rd_men(axial_rd_men),
    .axial_rd_wen(axial_rd_wen),
    .axial_rd_ren(axial_rd_ren),
    .axial_rd_addr(axial_rd_addr),
    .axial_rd_din(axial_rd_din),
    .axial_rd_bm(axial_rd_bm),
    .axial_rd_dout_q(axial_rd_dout_q),
    .stereo_rd_men(stereo_rd_men),
    .stereo_rd_wen(stereo_rd_wen),
    .stereo_rd_ren(stereo_rd_ren),
    .stereo_rd_addr(stereo_rd_addr),
    .stereo_rd_din(stereo_rd_din),
    .stereo_rd_bm(stereo_rd_bm),
    .stereo_rd_dout_q(stereo_rd_dout_q),
    .overlap_men(overlap_men),
    .overlap_wen(overlap_wen),
    .overlap_ren(overlap_ren),
    .overlap_addr(overlap_addr),
    .overlap_din(overlap_din),
    .overlap_bm(overlap_bm),
    .overlap_dout_q(overlap_dout_q),
    .tbl_overlap_req(tbl_overlap_req),
    .tbl_we(tbl_we),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata[31:0]),
    .tbl_bm(tbl_bm[31:0]),
    .cand_valid(cand_valid),
    .cand_row(cand_row),
    .cand_group(cand_group),
    .cand_bits(cand_bits),
    .cand_axial(cand_axial),
    .cand_first(cand_first),
    .cand_column(cand_column),
    .cand_close(cand_close),
    .cand_module(cand_module),
    .cand_type(cand_type),
    .cand_overflow(cand_overflow),
    .cand_stereo(cand_stereo),
    .prune_credit(prune_credit),
    .ev_module(ev_module),
    .ev_mismatch(ev_mismatch),
    .idle(seq_idle)
  );

  // pruner
  logic         slot_valid;
  logic         slot_ready;
  logic [15:0]  slot_rows;
  logic [63:0]  slot_columns;
  logic [191:0] slot_axial;
  logic [191:0] slot_stereo;
  logic [103:0] slot_records;
  logic [15:0]  slot_mask;
  logic [7:0]   slot_pruned;
  logic         ev_pair_drops;
  logic [8:0]   pair_drops_count;
  logic         pruner_busy;

  spb_pruner #(
    .LANES(LANES)
  ) u_pruner (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cand_valid(cand_valid),
    .cand_row(cand_row),
    .cand_group(cand_group),
    .cand_bits(cand_bits),
    .cand_axial(cand_axial),
    .cand_first(cand_first),
    .cand_column(cand_column),
    .cand_close(cand_close),
    .cand_module(cand_module),
    .cand_type(cand_type),
    .cand_overflow(cand_overflow),
    .cand_stereo(cand_stereo),
    .slot_valid(slot_valid),
    .slot_ready(slot_ready),
    .slot_rows(slot_rows),
    .slot_columns(slot_columns),
    .slot_axial(slot_axial),
    .slot_stereo(slot_stereo),
    .slot_records(slot_records),
    .slot_mask(slot_mask),
    .slot_pruned(slot_pruned),
    .ev_pair_drops(ev_pair_drops),
    .pair_drops_count(pair_drops_count),
    .prune_credit(prune_credit),
    .busy(pruner_busy)
  );

  // pair issue and crossing
  logic        credit_return;
  logic        read_valid;
  logic [8:0]  read_module;
  logic        crossing_valid;
  logic [15:0] crossing_u;
  logic [15:0] crossing_v;
  logic        crossing_last;
  logic        crossing_overflow;
  logic        crossing_pruned;
  logic        crossing_saturated;
  logic        issue_busy;

  spb_pair_issue u_pair_issue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_valid(slot_valid),
    .slot_ready(slot_ready),
    .slot_rows(slot_rows),
    .slot_columns(slot_columns),
    .slot_axial(slot_axial),
    .slot_stereo(slot_stereo),
    .slot_records(slot_records),
    .slot_mask(slot_mask),
    .slot_pruned(slot_pruned),
    .kconst(kconst),
    .credit_return(credit_return),
    .read_valid(read_valid),
    .read_module(read_module),
    .crossing_valid(crossing_valid),
    .crossing_u(crossing_u),
    .crossing_v(crossing_v),
    .crossing_last(crossing_last),
    .crossing_overflow(crossing_overflow),
    .crossing_pruned(crossing_pruned),
    .crossing_saturated(crossing_saturated),
    .pruner_busy(pruner_busy),
    .busy(issue_busy)
  );

  // rotation array
  logic        result_valid;
  logic [63:0] result_data;
  logic        ev_point;
  logic        ev_saturated;
  logic        back_idle;

  spb_rotation u_rotation (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_module(read_module),
    .crossing_valid(crossing_valid),
    .crossing_u(crossing_u),
    .crossing_v(crossing_v),
    .crossing_last(crossing_last),
    .crossing_overflow(crossing_overflow),
    .crossing_pruned(crossing_pruned),
    .crossing_saturated(crossing_saturated),
    .tbl_bank_req(tbl_bank_req),
    .tbl_we(tbl_we),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_bm(tbl_bm),
    .bank_x_men(bank_x_men),
    .bank_x_wen(bank_x_wen),
    .bank_x_ren(bank_x_ren),
    .bank_x_addr(bank_x_addr),
    .bank_x_din(bank_x_din),
    .bank_x_bm(bank_x_bm),
    .bank_x_dout_q(bank_x_dout_q),
    .bank_y_men(bank_y_men),
    .bank_y_wen(bank_y_wen),
    .bank_y_ren(bank_y_ren),
    .bank_y_addr(bank_y_addr),
    .bank_y_din(bank_y_din),
    .bank_y_bm(bank_y_bm),
    .bank_y_dout_q(bank_y_dout_q),
    .bank_z_men(bank_z_men),
    .bank_z_wen(bank_z_wen),
    .bank_z_ren(bank_z_ren),
    .bank_z_addr(bank_z_addr),
    .bank_z_din(bank_z_din),
    .bank_z_bm(bank_z_bm),
    .bank_z_dout_q(bank_z_dout_q),
    .result_valid(result_valid),
    .result_data(result_data),
    .ev_point(ev_point),
    .ev_saturated(ev_saturated),
    .issue_busy(issue_busy),
    .back_idle(back_idle)
  );

  // point FIFO
  spb_point_fifo u_point_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_valid(result_valid),
    .write_data(result_data),
    .point_valid(point_valid),
    .point_data(point_data),
    .point_ready(point_ready),
    .credit_return(credit_return)
  );

  // control registers, counters and table access
  spb_control u_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .req(req),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .req_write(req_write),
    .ack(ack),
    .busy(busy),
    .core_ready(core_ready),
    .rsp_rdata(rsp_rdata),
    .rsp_error(rsp_error),
    .enable(enable),
    .threshold(threshold),
    .bounds(bounds),
    .kconst(kconst),
    .tbl_overlap_req(tbl_overlap_req),
    .tbl_bank_req(tbl_bank_req),
    .tbl_we(tbl_we),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_bm(tbl_bm),
    .overlap_dout_q(overlap_dout_q),
    .bank_x_dout_q(bank_x_dout_q),
    .bank_y_dout_q(bank_y_dout_q),
    .bank_z_dout_q(bank_z_dout_q),
    .ev_point(ev_point),
    .ev_saturated(ev_saturated),
    .ev_module(ev_module),
    .ev_mismatch(ev_mismatch),
    .ev_pair_drops(ev_pair_drops),
    .pair_drops_count(pair_drops_count),
    .axial_ev_overflow(axial_ev_overflow),
    .stereo_ev_overflow(stereo_ev_overflow),
    .axial_ev_protocol_error(axial_ev_protocol_error),
    .stereo_ev_protocol_error(stereo_ev_protocol_error),
    .seq_idle(seq_idle),
    .back_idle(back_idle),
    .axial_empty(axial_empty),
    .stereo_empty(stereo_empty),
    .bist_active(bist_active)
  );

  // Checks stay quiet until the first reset, because the port reset comes from a flop and can
  // start high. They follow the port reset rather than the core reset, which BIST holds low. The
  // flop is only read by the checks, so synthesis removes it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!port_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // SRAM enable checks: the functional memory enables stay low while BIST_EN is high at the
  // macros and in the cycle on each side of every BIST_EN change.
  logic functional_men;
  logic bist_en_last;
  logic functional_men_last;

  assign functional_men = axial_wr_men | axial_rd_men | stereo_wr_men | stereo_rd_men | overlap_men | bank_x_men | bank_y_men | bank_z_men;

  // The history flops take the port reset too. After a random start the port reset can pulse
  // before the core reset does, and the first check after it would otherwise compare with a value
  // from before the reset.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      bist_en_last <= 1'b0;
      functional_men_last <= 1'b0;
    end else begin
      bist_en_last <= sram_bist_en;
      functional_men_last <= functional_men;
    end
  end

  always @(posedge clk) begin
    if (port_rst_n && reset_seen) begin
      assert (!(sram_bist_en && functional_men));
      if (sram_bist_en != bist_en_last) begin
        assert (!functional_men && !functional_men_last);
      end
    end
  end

endmodule
