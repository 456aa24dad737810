// Point FIFO of 16 words. The oldest word sits in the head register, so point_valid and point_data
// come straight from flops, and up to 15 more wait in a circular buffer that refills the head after
// each pop. A word meets an empty FIFO by going straight into the head register. Each pop is
// returned to the pair issue as a registered credit.

module spb_point_fifo (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [63:0] write_data,

  output logic        point_valid,
  output logic [63:0] point_data,
  input  logic        point_ready,

  output logic        credit_return
);

  localparam int DEPTH = 15;
  localparam logic [3:0] LAST_ENTRY = 4'(DEPTH - 1);

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  stored;
  logic [63:0] storage [DEPTH];
  logic        head_free;
  logic        from_storage;
  logic        from_input;
  logic        storage_write;
  logic        head_clk;

  assign head_free = ~point_valid | point_ready;
  assign from_storage = head_free & (stored != 4'd0);
  assign from_input = head_free & (stored == 4'd0) & write_valid;
  assign storage_write = write_valid & ~from_input;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      credit_return <= 1'b0;
    end else begin
      point_valid <= ~head_free | from_storage | from_input;
      if (storage_write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? 4'd0 : write_pointer + 4'd1;
      end
      if (from_storage) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? 4'd0 : read_pointer + 4'd1;
      end
      if (storage_write != from_storage) begin
        stored <= storage_write ? stored + 4'd1 : stored - 4'd1;
      end
      credit_return <= point_valid & point_ready;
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

  // Entries may only fill up because the pair issue reserves one for every pair in flight.
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!storage_write || (stored != 4'(DEPTH)) || from_storage);
    end
  end

  // Buffer
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word_q;

    spb_clock_gate u_entry_gate (
      .clk(clk),
      .enable(storage_write & (write_pointer == 4'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= write_data;
    end

    assign storage[entry] = word_q;
  end

  // Head register
  spb_clock_gate u_head_gate (
    .clk(clk),
    .enable(from_storage | from_input),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    point_data <= from_storage ? storage[read_pointer] : write_data;
  end

endmodule
