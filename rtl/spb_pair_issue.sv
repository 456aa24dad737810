// Pair issue and crossing. A pruned slot waits in the holding register while its accepted pairs
// move, lowest row first, into the pair register with their centroids Ca and Cs and, from the record
// of the row's module, the module number, K[type] and the flags. A pair is issued only with a point
// FIFO credit and then never stalls: the difference Cs - Ca, the product with K[type] and the
// saturated v each take one register on the way to the crossing register.

module spb_pair_issue (
  input  logic         clk,
  // verilator lint_off SYNCASYNCNET
  input  logic         rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic         scan_en,

  input  logic         slot_valid,
  output logic         slot_ready,
  input  logic [15:0]  slot_rows,
  input  logic [63:0]  slot_columns,
  input  logic [191:0] slot_axial,
  input  logic [191:0] slot_stereo,
  input  logic [103:0] slot_records,
  input  logic [15:0]  slot_mask,
  input  logic [7:0]   slot_pruned,

  input  logic [63:0]  kconst,
  input  logic         credit_return,

  output logic         read_valid,
  output logic [8:0]   read_module,

  output logic         crossing_valid,
  output logic [15:0]  crossing_u,
  output logic [15:0]  crossing_v,
  output logic         crossing_last,
  output logic         crossing_overflow,
  output logic         crossing_pruned,
  output logic         crossing_saturated,

  input  logic         pruner_busy,
  output logic         busy
);

  localparam logic [4:0] FIFO_ENTRIES = 5'd16;

  // Holding register
  // The lowest row left is kept as a one-hot register beside the rows, and its module as an index,
  // so the priority pick and the module count stay out of the path through the multiplexers. The
  // index is counted for the incoming slot and for the rows left, and the ready only selects.
  logic         holding_valid;
  logic [15:0]  holding_rows;
  logic [15:0]  holding_first;
  logic [2:0]   holding_index;
  logic [63:0]  holding_columns;
  logic [191:0] holding_axial;
  logic [191:0] holding_stereo;
  logic [103:0] holding_records;
  logic [15:0]  holding_mask;
  logic [7:0]   holding_pruned;
  logic         holding_load;
  logic         holding_done;
  logic         holding_clk;
  logic         rows_clk;

  logic [15:0]  other_rows;
  logic [15:0]  rows_next;
  logic [2:0]   slot_index;
  logic [2:0]   other_index;
  logic         take;
  logic         pair_free;

  // The module of a row is the number of first rows after row 0 up to it. The rows below the
  // lowest one set are those under no set row, and the count is summed as a tree.
  function automatic logic [2:0] module_index(input logic [15:0] rows, input logic [15:0] mask);
    logic [15:0]     counted;
    logic [7:0][2:0] pairs;
    logic [3:0][2:0] quads;
    counted[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      counted[i] = mask[i] & ~(|(rows & 16'((17'd1 << i) - 17'd1)));
    end
    for (int i = 0; i < 8; i++) begin
      pairs[i] = 3'(counted[2*i]) + 3'(counted[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = pairs[2*i] + pairs[2*i+1];
    end
    return (quads[0] + quads[1]) + (quads[2] + quads[3]);
  endfunction

  assign other_rows = holding_rows & ~holding_first;
  assign slot_index = module_index(slot_rows, slot_mask);
  assign other_index = module_index(other_rows, holding_mask);
  assign take = holding_valid & (|holding_rows) & pair_free;
  assign holding_done = holding_valid & (~(|holding_rows) | (take & ~(|other_rows)));
  assign slot_ready = ~holding_valid | holding_done;
  assign holding_load = slot_valid & slot_ready;
  assign rows_next = holding_load ? slot_rows : other_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_valid <= 1'b0;
    end else begin
      if (slot_ready) begin
        holding_valid <= slot_valid;
      end
    end
  end

  spb_clock_gate u_holding_gate (
    .clk(clk),
    .enable(holding_load),
    .test_enable(scan_en),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_columns <= slot_columns;
    holding_axial <= slot_axial;
    holding_stereo <= slot_stereo;
    holding_records <= slot_records;
    holding_mask <= slot_mask;
    holding_pruned <= slot_pruned;
  end

  spb_clock_gate u_rows_gate (
    .clk(clk),
    .enable(holding_load | take),
    .test_enable(scan_en),
    .gated_clk(rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    holding_rows <= rows_next;
    holding_first <= rows_next & (~rows_next + 16'd1);
    holding_index <= holding_load ? slot_index : other_index;
  end

  // Pair selection
  logic [11:0] next_axial;
  logic [3:0]  next_column;
  logic [12:0] next_record;
  logic        next_last;

  always_comb begin
    next_axial = '0;
    next_column = '0;
    for (int i = 0; i < 16; i++) begin
      next_axial = next_axial | (holding_axial[12*i +: 12] & {12{holding_first[i]}});
      next_column = next_column | (holding_columns[4*i +: 4] & {4{holding_first[i]}});
    end
  end

  assign next_record = holding_records[13*holding_index +: 13];
  assign next_last = ~(|other_rows) | (other_index != holding_index);

  // Pair register
  logic        pair_valid;
  logic [11:0] pair_axial;
  logic [11:0] pair_stereo;
  logic [7:0]  pair_constant;
  logic [8:0]  pair_module;
  logic        pair_last;
  logic        pair_overflow;
  logic        pair_pruned;
  logic        pair_clk;
  logic        issue;

  assign pair_free = ~pair_valid | issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (pair_free) begin
      pair_valid <= take;
    end
  end

  spb_clock_gate u_pair_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_axial <= next_axial;
    pair_stereo <= holding_stereo[12*next_column +: 12];
    pair_constant <= kconst[8*next_record[11:9] +: 8];
    pair_module <= next_record[8:0];
    pair_last <= next_last;
    pair_overflow <= next_record[12];
    pair_pruned <= holding_pruned[holding_index];
  end

  // Point FIFO credits
  // An entry is reserved when its pair is issued and comes back one cycle after the pop. The loop
  // from issue to returned credit is 13 cycles, so 16 entries keep one pair a cycle going.
  logic [4:0] credits;

  assign issue = pair_valid & (|credits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= FIFO_ENTRIES;
    end else if (issue != credit_return) begin
      credits <= issue ? credits - 5'd1 : credits + 5'd1;
    end
  end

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
      assert (credits <= FIFO_ENTRIES);
      assert (!credit_return || (credits != FIFO_ENTRIES) || issue);
    end
  end

  // Difference register
  logic        difference_valid;
  logic [11:0] difference_axial;
  logic [12:0] difference;
  logic [7:0]  difference_constant;
  logic [8:0]  difference_module;
  logic [2:0]  difference_flags;
  logic        difference_clk;

  spb_clock_gate u_difference_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_axial <= pair_axial;
    difference <= {1'b0, pair_stereo} - {1'b0, pair_axial};
    difference_constant <= pair_constant;
    difference_module <= pair_module;
    difference_flags <= {pair_pruned, pair_overflow, pair_last};
  end

  // Product register
  logic               product_valid;
  logic [11:0]        product_axial;
  logic signed [21:0] product;
  logic [8:0]         product_module;
  logic [2:0]         product_flags;
  logic               product_clk;

  spb_clock_gate u_product_gate (
    .clk(clk),
    .enable(difference_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_axial <= difference_axial;
    product <= $signed(difference) * $signed({1'b0, difference_constant});
    product_module <= difference_module;
    product_flags <= difference_flags;
  end

  // The bank addresses load at the same edge as the crossing register.
  assign read_valid = product_valid;
  assign read_module = product_module;

  // Crossing
  logic clipped;
  logic crossing_clk;

  assign clipped = (product[21:15] != {7{product[15]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      product_valid <= 1'b0;
      crossing_valid <= 1'b0;
    end else begin
      difference_valid <= issue;
      product_valid <= difference_valid;
      crossing_valid <= product_valid;
    end
  end

  spb_clock_gate u_crossing_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(crossing_clk)
  );

  // u = (Ca - 2048) x 8, where Ca - 2048 is Ca with its top bit inverted
  always_ff @(posedge crossing_clk) begin
    crossing_u <= {~product_axial[11], ~product_axial[11], product_axial[10:0], 3'b000};
    if (clipped) begin
      crossing_v <= product[21] ? 16'h8000 : 16'h7fff;
    end else begin
      crossing_v <= product[15:0];
    end
    crossing_last <= product_flags[0];
    crossing_overflow <= product_flags[1];
    crossing_pruned <= product_flags[2];
    crossing_saturated <= clipped;
  end

  assign busy = pruner_busy | holding_valid | pair_valid | difference_valid | product_valid | crossing_valid;

endmodule
