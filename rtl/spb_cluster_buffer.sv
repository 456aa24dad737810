// Cluster buffer of one input side
//
// The buffer takes one cluster word a cycle through an input register and a skid register, parses
// it into modules and writes the clusters into port A of its two-port SRAM. The SRAM holds 32 slots
// of 16 clusters (address {slot, index}), which are allocated when a module opens and freed by the
// sequencer in the same order. Every module that closes pushes a descriptor into a 32-entry FIFO
// whose entry number is the slot number, so the head descriptor also names its slot.
module spb_cluster_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,

    input  logic [31:0] in_data,
    input  logic        in_valid,
    output logic        in_ready,

    output logic        wr_men,
    output logic        wr_wen,
    output logic        wr_ren,
    output logic [8:0]  wr_addr,
    output logic [31:0] wr_din,
    output logic [31:0] wr_bm,

    output logic        desc_valid,
    output logic [8:0]  desc_module,
    output logic [4:0]  desc_count,
    output logic        desc_overflow,
    output logic [4:0]  desc_slot,
    input  logic        desc_pop,
    input  logic        slot_release,

    output logic        ev_overflow,
    output logic        ev_protocol_error,
    output logic        empty
);

  // input and skid registers
  logic        hold_valid;
  logic [31:0] hold_data;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        take;
  logic        consume;
  logic        hold_load;
  logic        skid_load;
  logic        hold_valid_next;
  logic        skid_valid_next;
  logic        hold_clk;
  logic        skid_clk;

  assign take = in_valid & in_ready;
  assign hold_load = ~hold_valid | consume;
  assign skid_load = take & ~hold_load;
  assign hold_valid_next = hold_load ? (skid_valid | take) : 1'b1;
  assign skid_valid_next = hold_load ? (skid_valid & take) : (skid_valid | take);

  spb_clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (hold_load),
      .test_enable(scan_en),
      .gated_clk  (hold_clk)
  );

  spb_clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (skid_load),
      .test_enable(scan_en),
      .gated_clk  (skid_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // The ready is registered, so it may only be high while the skid register is free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= enable & ~skid_valid_next;
    end
  end

  // word fields
  logic [7:0] word_charge;
  logic [9:0] word_module;
  logic       word_start;
  logic       word_end;
  logic       empty_word;

  assign word_charge = hold_data[19:12];
  assign word_module = hold_data[29:20];
  assign word_start = hold_data[30];
  assign word_end = hold_data[31];
  assign empty_word = word_start & word_end & (word_charge == 8'd0);

  // slot pointers, one wrap bit each
  logic [5:0] write_pointer;
  logic [5:0] free_pointer;
  logic [5:0] read_pointer;
  logic       slots_full;

  assign slots_full = (write_pointer[5] != free_pointer[5]) && (write_pointer[4:0] == free_pointer[4:0]);

  // open module
  logic       module_open;
  logic [8:0] module_number;
  logic [4:0] module_count;
  logic       module_overflow;

  // word decode
  logic       drop_open;
  logic       bad_start;
  logic       open_start;
  logic       store;
  logic       close;
  logic [3:0] store_index;
  logic [4:0] count_next;
  logic       overflow_next;
  logic [8:0] close_module;

  // A start word inside an open module is taken in two cycles: the first drops the open module
  // (its slot is reused) and the second handles the word as a fresh start, so a bad module number
  // there counts as a second error.
  always_comb begin
    consume = 1'b0;
    drop_open = 1'b0;
    bad_start = 1'b0;
    open_start = 1'b0;
    store = 1'b0;
    close = 1'b0;
    if (hold_valid) begin
      if (module_open) begin
        if (word_start) begin
          drop_open = 1'b1;
        end else begin
          consume = 1'b1;
          store = ~module_count[4];
          close = word_end;
        end
      end else if (word_start) begin
        if (word_module[9]) begin
          consume = 1'b1;
          bad_start = 1'b1;
        end else if (!slots_full) begin
          consume = 1'b1;
          open_start = 1'b1;
          store = ~empty_word;
          close = word_end;
        end
      end else begin
        consume = 1'b1;
      end
    end
  end

  assign store_index = module_open ? module_count[3:0] : 4'd0;
  assign count_next = (module_open ? module_count : 5'd0) + {4'd0, store};
  assign overflow_next = module_open & (module_overflow | module_count[4]);
  assign close_module = module_open ? module_number : word_module[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      module_open <= 1'b0;
      module_number <= 9'd0;
      module_count <= 5'd0;
      module_overflow <= 1'b0;
    end else begin
      if (drop_open || close) begin
        module_open <= 1'b0;
      end else if (open_start) begin
        module_open <= 1'b1;
        module_number <= word_module[8:0];
      end
      if (consume) begin
        module_count <= count_next;
        module_overflow <= overflow_next;
      end
    end
  end

  // port A write
  logic write_clk;

  spb_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (store),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr <= {write_pointer[4:0], store_index};
    wr_din  <= hold_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_men <= 1'b0;
      wr_wen <= 1'b0;
    end else begin
      wr_men <= store;
      wr_wen <= store;
    end
  end

  assign wr_ren = 1'b0;
  assign wr_bm = '1;

  // descriptor FIFO, entry number = slot number
  logic [31:0][14:0] desc_entry;
  logic [14:0] desc_write;

  assign desc_write = {close_module, count_next, overflow_next};

  for (genvar i = 0; i < 32; i++) begin : g_desc
    logic entry_clk;
    logic [14:0] value;

    assign desc_entry[i] = value;

    spb_clock_gate u_gate (
        .clk        (clk),
        .enable     (close && (write_pointer[4:0] == 5'(i))),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= desc_write;
    end
  end

  logic [14:0] head_entry;

  assign head_entry = desc_entry[read_pointer[4:0]];
  assign desc_valid = write_pointer != read_pointer;
  assign desc_slot = read_pointer[4:0];
  assign desc_module = head_entry[14:6];
  assign desc_count = head_entry[5:1];
  assign desc_overflow = head_entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      free_pointer <= 6'd0;
      read_pointer <= 6'd0;
    end else begin
      if (close) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (desc_pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (slot_release) begin
        free_pointer <= free_pointer + 6'd1;
      end
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overflow <= 1'b0;
      ev_protocol_error <= 1'b0;
    end else begin
      ev_overflow <= close & overflow_next;
      ev_protocol_error <= drop_open | bad_start;
    end
  end

  assign empty = ~module_open & ~hold_valid & (write_pointer == free_pointer);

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
      assert (!(desc_pop && !desc_valid)) else $error("descriptor popped while empty");
      assert (!(slot_release && (free_pointer == read_pointer))) else $error("slot released before its descriptor");
      assert (!(take && skid_valid && !consume)) else $error("input word lost");
    end
  end

endmodule
