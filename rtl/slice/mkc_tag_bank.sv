// ----------------------------------------------------------------------------
// mkc_tag_bank.sv
// Tag macro, valid bits and replacement pointers
// ----------------------------------------------------------------------------

module mkc_tag_bank
  import mkc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [BIST_W-1:0] bist_ctl,
  output logic              bist_fail,

  // S1 macro access
  input  logic              access,
  input  logic              write,
  input  logic [SET_W-1:0]  access_set,
  input  logic [127:0]      write_row,
  output logic [127:0]      read_row,

  // S2 way compare
  input  logic              compare,
  input  logic [SET_W-1:0]  compare_set,
  input  logic [KEY_W-1:0]  compare_key,
  output logic [WAYS-1:0]   hit_q,

  // S3 valid and pointer update
  input  logic [SET_W-1:0]  update_set,
  input  logic [WAYS-1:0]   clear_ways,
  input  logic [WAYS-1:0]   set_ways,

  // Victim for the set of the next fill
  input  logic [SET_W-1:0]  victim_set,
  input  logic [WAYS-1:0]   victim_pinned,
  output logic [WAYS-1:0]   victim,
  output logic              victim_found
);

  logic [WAYS-1:0] valid_q   [SETS];
  logic [1:0]      pointer_q [SETS];

  // ==========================================================================
  // Macro
  // ==========================================================================

  mkc_sram_256x128 u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (access),
    .we        (write),
    .addr      (access_set),
    .wdata     (write_row),
    .rdata     (read_row),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail)
  );

  // ==========================================================================
  // Valid bits of the slot at S1
  // ==========================================================================

  // The valid bits are read at S1 from a registered set. The S3 update of
  // the S1 cycle is merged before the register and the one of the S2 cycle
  // after it, so a slot right behind an invalidate or a fill sees its effect.
  logic [WAYS-1:0] valid_read;
  logic [WAYS-1:0] s2_valid_q;
  logic            same_set_q;

  assign valid_read = valid_q[access_set];

  always_ff @(posedge clk) begin
    if (access_set == update_set) begin
      s2_valid_q <= (valid_read & ~clear_ways) | set_ways;
    end else begin
      s2_valid_q <= valid_read;
    end
    same_set_q <= (access_set == compare_set);
  end

  // ==========================================================================
  // Way compare
  // ==========================================================================

  logic [WAYS-1:0] valid_now;
  logic [WAYS-1:0] hit;

  always_comb begin
    valid_now = s2_valid_q;
    if (same_set_q) begin
      valid_now = (s2_valid_q & ~clear_ways) | set_ways;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign hit[way] = valid_now[way] && (read_row[KEY_W*way +: KEY_W] == compare_key);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      hit_q <= compare ? hit : '0;
    end
  end

  // ==========================================================================
  // Valid bits and pointers
  // ==========================================================================

  logic [1:0] set_index;

  always_comb begin
    set_index = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (set_ways[way]) begin
        set_index = 2'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < SETS; set++) begin
        valid_q[set]   <= '0;
        pointer_q[set] <= '0;
      end
    end else begin
      if ((clear_ways | set_ways) != '0) begin
        valid_q[update_set] <= (valid_q[update_set] & ~clear_ways) | set_ways;
      end
      if (set_ways != '0) begin
        pointer_q[update_set] <= set_index + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Victim
  // ==========================================================================

  // An invalid way is taken first, then the first unpinned way from the
  // round-robin pointer. The state of the set is registered before the
  // choice, so the victim comes two cycles after its set.
  logic [WAYS-1:0] victim_valid_q;
  logic [1:0]      victim_pointer_q;
  logic [WAYS-1:0] victim_pinned_q;
  logic [1:0]      way_index;

  always_ff @(posedge clk) begin
    victim_valid_q    <= valid_q[victim_set];
    victim_pointer_q  <= pointer_q[victim_set];
    victim_pinned_q <= victim_pinned;
  end

  always_comb begin
    victim       = '0;
    victim_found = 1'b0;
    way_index    = '0;
    for (int step = WAYS - 1; step >= 0; step--) begin
      way_index = victim_pointer_q + 2'(step);
      if (!victim_pinned_q[way_index]) begin
        victim            = '0;
        victim[way_index] = 1'b1;
        victim_found      = 1'b1;
      end
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!victim_valid_q[way]) begin
        victim       = '0;
        victim[way]  = 1'b1;
        victim_found = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  logic checking;

  mkc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!compare || $onehot0(hit))
        else $error("key held in two valid ways of set %0d", compare_set);
    end
  end
`endif

endmodule
