// One pass of the ghost pruner over a 16x16 candidate matrix, bit 16*i+j for axial i and stereo j.
// A candidate is eligible when it is alone in its row or alone in its column, and it is accepted
// when no other eligible candidate shares its row or column. The rest of an accepted candidate's
// row and column is cleared. Accepted candidates stay in the matrix, alone in their row and column,
// so every later pass accepts them again and the last pass reports all accepted rows.

module spb_prune_pass (
  input  logic [255:0] candidates,
  output logic [255:0] remaining,
  output logic [15:0]  accepted_rows
);

  // Exactly one bit set, from groups of four
  function automatic logic several(input logic [3:0] bits);
    return ((bits[0] | bits[1]) & (bits[2] | bits[3])) | (bits[0] & bits[1]) | (bits[2] & bits[3]);
  endfunction

  function automatic logic exactly_one(input logic [15:0] bits);
    logic [3:0] any_group;
    logic [3:0] several_group;
    any_group = {|bits[15:12], |bits[11:8], |bits[7:4], |bits[3:0]};
    several_group = {several(bits[15:12]), several(bits[11:8]), several(bits[7:4]), several(bits[3:0])};
    return (|any_group) & ~(|several_group) & ~several(any_group);
  endfunction

  logic [15:0]  row_single;
  logic [15:0]  column_single;
  logic [255:0] row_eligible;
  logic [255:0] column_eligible;
  logic [15:0]  row_accepts;
  logic [15:0]  column_accepts;
  logic [255:0] accepted;

  for (genvar i = 0; i < 16; i++) begin : g_row
    for (genvar j = 0; j < 16; j++) begin : g_column
      localparam int BIT = 16 * i + j;

      // Candidates alone in their row or column
      assign row_eligible[BIT] = candidates[BIT] & row_single[i];
      assign column_eligible[BIT] = candidates[BIT] & column_single[j];

      // Accept and clear
      assign accepted[BIT] = (row_eligible[BIT] & column_accepts[j]) | (column_eligible[BIT] & row_accepts[i]);
      assign remaining[BIT] = candidates[BIT] & (accepted[BIT] | (~row_accepts[i] & ~column_accepts[j]));
    end
  end

  // Line counts
  // A row-eligible candidate can only meet other row-eligible candidates in its column, and a
  // column-eligible one only column-eligible candidates in its row. So a column accepts when it
  // holds exactly one row-eligible candidate, and a row when it holds exactly one column-eligible.
  for (genvar k = 0; k < 16; k++) begin : g_line
    logic [15:0] column_candidates;
    logic [15:0] column_row_eligible;

    for (genvar i = 0; i < 16; i++) begin : g_gather
      assign column_candidates[i] = candidates[16*i+k];
      assign column_row_eligible[i] = row_eligible[16*i+k];
    end

    assign row_single[k] = exactly_one(candidates[16*k +: 16]);
    assign column_single[k] = exactly_one(column_candidates);
    assign row_accepts[k] = exactly_one(column_eligible[16*k +: 16]);
    assign column_accepts[k] = exactly_one(column_row_eligible);
    assign accepted_rows[k] = |accepted[16*k +: 16];
  end

endmodule
