// ----------------------------------------------------------------------------
// mkc_first_one.sv
// Index of the lowest set bit, as a tree
// ----------------------------------------------------------------------------

module mkc_first_one #(
  parameter int WIDTH   = 64,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  // Level 0 holds the bits. Each level joins pairs, preferring the lower
  // half, so the depth grows with the logarithm of the width.
  logic               level_found [INDEX_W+1][WIDTH] /* verilator split_var */;
  logic [INDEX_W-1:0] level_index [INDEX_W+1][WIDTH] /* verilator split_var */;

  for (genvar i = 0; i < WIDTH; i++) begin : g_leaf
    assign level_found[0][i] = bits[i];
    assign level_index[0][i] = '0;
  end

  for (genvar level = 1; level <= INDEX_W; level++) begin : g_level
    for (genvar i = 0; i < (WIDTH >> level); i++) begin : g_node
      logic               low_found;
      logic               high_found;
      logic [INDEX_W-1:0] low_index;
      logic [INDEX_W-1:0] high_index;

      assign low_found  = level_found[level-1][2*i];
      assign high_found = level_found[level-1][2*i+1];
      assign low_index  = level_index[level-1][2*i];
      assign high_index = level_index[level-1][2*i+1];

      assign level_found[level][i] = low_found || high_found;

      // Below this level an index has no bit at level - 1 set, so the
      // choice of half is added by an OR.
      assign level_index[level][i] = (low_found ? low_index : high_index)
                                   | (INDEX_W'(!low_found) << (level - 1));
    end
  end

  assign found = level_found[INDEX_W][0];
  assign index = level_index[INDEX_W][0];

endmodule
