// ----------------------------------------------------------------------------
// mkc_miss_table.sv
// Miss entries of one bank and their fetches
// ----------------------------------------------------------------------------

module mkc_miss_table
  import mkc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,

  // S2 key match
  input  logic                    match_enable,
  input  logic [KEY_W-1:0]        match_key,
  input  logic                    match_same_key,
  input  logic [SLOT_W-1:0]       match_slot,

  // S3 descriptor miss and invalidate
  input  logic                    park_enable,
  input  logic [KEY_W-1:0]        park_key,
  input  logic [SET_W-1:0]        park_set,
  output logic                    park_listed,
  output logic [ENTRY_W-1:0]      park_entry,
  input  logic                    stale_enable,

  // Page-miss verdict, and the slot that it parks one cycle later
  input  logic                    page_enable,
  input  logic [SLOT_W-1:0]       page_slot,
  input  logic [PI_W-1:0]         page_index,
  input  logic [SHIFT_W-1:0]      page_shift,
  output logic                    page_park,
  output logic [SLOT_W-1:0]       page_park_slot,
  output logic                    page_listed,
  output logic [ENTRY_W-1:0]      page_entry,

  // Allocation list, and the claims found for S3 and the page miss
  input  logic                    list_open,
  input  logic [SLOTS-1:0]        claims,
  output logic                    park_claimed,
  output logic                    page_claimed,

  // Member leaving at S5
  input  logic                    leave_enable,
  input  logic [ENTRY_W-1:0]      leave_entry,

  // Fill at the head of the fill queue
  input  logic [ENTRY_W-1:0]      head_entry,
  output logic                    head_live,
  output logic                    head_page,
  output logic                    head_stale,
  output logic [KEY_W-1:0]        head_key,
  input  logic                    head_error_done,
  input  logic                    head_stale_done,
  input  logic                    head_page_done,
  input  logic [PE_W-1:0]         head_page_data,

  // Pinned ways of a set
  input  logic [SET_W-1:0]        pin_set,
  output logic [WAYS-1:0]         pin_ways,

  // Descriptor install at S3 of the write slot
  input  logic [ENTRY_W-1:0]      check_entry,
  output logic                    check_stale,
  input  logic                    install_enable,
  input  logic [ENTRY_W-1:0]      install_entry,
  input  logic                    install_pin,
  input  logic [1:0]              install_way,

  // Page data at S5
  input  logic [ENTRY_W-1:0]      read_entry,
  output logic [PI_W-1:0]         read_index,
  output logic [SHIFT_W-1:0]      read_shift,
  output logic [PE_W-1:0]         read_page_entry,

  // Entry state for replays
  output logic [MISS_ENTRIES-1:0] entry_done,
  output logic [MISS_ENTRIES-1:0] entry_stale,
  output logic [MISS_ENTRIES-1:0] entry_error,
  output logic [MISS_ENTRIES-1:0] entry_page,
  output logic [ENTRY_W:0]        free_count,

  // Fetch requests
  output logic                    fetch_valid,
  input  logic                    fetch_ready,
  output logic                    fetch_page,
  output logic [ENTRY_W-1:0]      fetch_entry,
  output logic [PI_W-1:0]         fetch_index
);

  localparam int MEMBER_W = SLOT_W + 1;

  logic [MISS_ENTRIES-1:0] merge_q;
  logic [MISS_ENTRIES-1:0] stale_q;

  logic [MISS_ENTRIES-1:0] valid_q;
  logic [MISS_ENTRIES-1:0] page_q;
  logic [MISS_ENTRIES-1:0] waiting_q;
  logic [MISS_ENTRIES-1:0] done_q;
  logic [MISS_ENTRIES-1:0] stale_flag_q;
  logic [MISS_ENTRIES-1:0] closed_q;
  logic [MISS_ENTRIES-1:0] error_q;
  logic [MISS_ENTRIES-1:0] pinned_q;
  logic [PI_W-1:0]         index_q   [MISS_ENTRIES];
  logic [SET_W-1:0]        set_q     [MISS_ENTRIES];
  logic [SHIFT_W-1:0]      shift_q   [MISS_ENTRIES];
  logic [1:0]              way_q     [MISS_ENTRIES];
  logic [MEMBER_W-1:0]     members_q [MISS_ENTRIES];
  logic [PE_W-1:0]         pentry_q  [MISS_ENTRIES];

  // ==========================================================================
  // Free entries
  // ==========================================================================

  // The lowest and highest free entries are registered a cycle ahead. The
  // search runs for each pair of allocations that this cycle may make and
  // is chosen by them at the end. An entry that retires becomes a
  // candidate one cycle later.
  logic                    park_merge;
  logic                    park_alloc;
  logic                    page_alloc;
  logic                    any_free;
  logic                    any_free_q;
  logic                    one_free_q;
  logic [ENTRY_W-1:0]      first_free_q;
  logic [ENTRY_W-1:0]      last_free_q;
  logic [MISS_ENTRIES-1:0] first_mask;
  logic [MISS_ENTRIES-1:0] last_mask;
  logic [MISS_ENTRIES-1:0] free_case     [4];
  logic                    found_case    [4];
  logic [ENTRY_W-1:0]      first_case    [4];
  logic [ENTRY_W-1:0]      reversed_case [4];
  logic [ENTRY_W-1:0]      last_case     [4];
  logic [1:0]              alloc_case;

  assign first_mask = MISS_ENTRIES'(1) << first_free_q;
  assign last_mask  = MISS_ENTRIES'(1) << last_free_q;

  // Case bit 0 is an S3 allocation, bit 1 a page-miss allocation.
  assign free_case[0] = ~valid_q;
  assign free_case[1] = ~valid_q & ~first_mask;
  assign free_case[2] = ~valid_q & ~last_mask;
  assign free_case[3] = ~valid_q & ~first_mask & ~last_mask;

  for (genvar c = 0; c < 4; c++) begin : g_case
    logic [MISS_ENTRIES-1:0] reversed;

    always_comb begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        reversed[e] = free_case[c][MISS_ENTRIES - 1 - e];
      end
    end

    mkc_first_one #(
      .WIDTH (MISS_ENTRIES)
    ) u_first (
      .bits  (free_case[c]),
      .found (found_case[c]),
      .index (first_case[c])
    );

    /* verilator lint_off PINCONNECTEMPTY */
    mkc_first_one #(
      .WIDTH (MISS_ENTRIES)
    ) u_last (
      .bits  (reversed),
      .found (),
      .index (reversed_case[c])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign last_case[c] = ENTRY_W'(MISS_ENTRIES - 1) - reversed_case[c];
  end

  assign alloc_case = {page_alloc, park_alloc};

  // The free count for the allocation list is kept a cycle behind the
  // entries and takes off the allocations of both cycles, so it never
  // exceeds the free entries. The tree of adders has a cycle of its own, and
  // this cycle's allocations only select at the end.
  logic [1:0]       free_pair [8];
  logic [2:0]       free_quad [4];
  logic [3:0]       free_half [2];
  logic [ENTRY_W:0] free_now;
  logic [ENTRY_W:0] free_tree_q;
  logic [1:0]       alloc_count_q;
  logic [ENTRY_W:0] free_base;
  logic [ENTRY_W:0] free_less_one;
  logic [ENTRY_W:0] free_less_two;
  logic [ENTRY_W:0] free_count_q;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      free_pair[i] = 2'(!valid_q[2*i]) + 2'(!valid_q[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      free_quad[i] = 3'(free_pair[2*i]) + 3'(free_pair[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      free_half[i] = 4'(free_quad[2*i]) + 4'(free_quad[2*i+1]);
    end
    free_now = (ENTRY_W + 1)'(free_half[0]) + (ENTRY_W + 1)'(free_half[1]);
  end

  assign free_base     = free_tree_q - (ENTRY_W + 1)'(alloc_count_q);
  assign free_less_one = free_base - (ENTRY_W + 1)'(1);
  assign free_less_two = free_base - (ENTRY_W + 1)'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_free_q    <= 1'b1;
      one_free_q    <= 1'b0;
      first_free_q  <= '0;
      last_free_q   <= ENTRY_W'(MISS_ENTRIES - 1);
      free_tree_q   <= (ENTRY_W + 1)'(MISS_ENTRIES);
      alloc_count_q <= '0;
      free_count_q  <= (ENTRY_W + 1)'(MISS_ENTRIES);
    end else begin
      any_free_q    <= found_case[alloc_case];
      one_free_q    <= (first_case[alloc_case] == last_case[alloc_case]);
      first_free_q  <= first_case[alloc_case];
      last_free_q   <= last_case[alloc_case];
      free_tree_q   <= free_now;
      alloc_count_q <= 2'(park_alloc) + 2'(page_alloc);
      free_count_q  <= (park_alloc && page_alloc) ? free_less_two
                     : (park_alloc || page_alloc)  ? free_less_one
                     : free_base;
    end
  end

  assign free_count = free_count_q;

  assign any_free = any_free_q;

  // ==========================================================================
  // S3 descriptor miss
  // ==========================================================================

  logic [ENTRY_W-1:0] merge_entry;

  mkc_first_one #(
    .WIDTH (MISS_ENTRIES)
  ) u_merge (
    .bits  (merge_q),
    .found (park_merge),
    .index (merge_entry)
  );

  // A miss that merges nowhere allocates only while the allocation list is
  // open, or when its slot holds a claim. The claim is looked up at S2, so
  // S3 sees two registers.
  logic park_claim_q;
  logic park_may;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_claim_q <= 1'b0;
    end else begin
      park_claim_q <= match_enable && claims[match_slot];
    end
  end

  assign park_may    = list_open || park_claim_q;
  assign park_alloc  = park_enable && !park_merge && any_free && park_may;
  assign park_listed = !park_merge && !(any_free && park_may);
  assign park_entry  = park_merge ? merge_entry : first_free_q;

  assign park_claimed = park_claim_q;

  // ==========================================================================
  // S2 key match
  // ==========================================================================

  // A miss allocated at S3 and an invalidate at S3 of the same key are
  // bypassed, so two live entries never hold one key.
  logic [MISS_ENTRIES-1:0] key_equal;
  logic [MISS_ENTRIES-1:0] merge_now;
  logic [MISS_ENTRIES-1:0] stale_now;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      key_equal[e] = valid_q[e] && !page_q[e] && (index_q[e][KEY_W-1:0] == match_key);
    end
    merge_now = key_equal & ~done_q & ~stale_flag_q;
    stale_now = key_equal;
    if (park_alloc && match_same_key) begin
      merge_now[first_free_q] = 1'b1;
      stale_now[first_free_q] = 1'b1;
    end
    if (stale_enable && match_same_key) begin
      merge_now = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_q <= '0;
      stale_q <= '0;
    end else begin
      merge_q <= match_enable ? merge_now : '0;
      stale_q <= match_enable ? stale_now : '0;
    end
  end

  // ==========================================================================
  // Page-miss verdict
  // ==========================================================================

  // A verdict is matched in one cycle and parked in the next. A verdict for
  // the page that the cycle before allocates is bypassed onto that entry.
  // An invalidate at S3 closes every page-miss entry to later verdicts. The
  // close needs no bypass, because the lookup of a verdict that meets the
  // entry here passed S3 several cycles before, ahead of the invalidate.
  logic [MISS_ENTRIES-1:0] page_equal;
  logic                    page_same;
  logic [MISS_ENTRIES-1:0] page_match_q;
  logic                    page_park_q;
  logic [SLOT_W-1:0]       page_slot_q;
  logic [PI_W-1:0]         page_index_q;
  logic [SHIFT_W-1:0]      page_shift_q;
  logic                    page_merge;
  logic [ENTRY_W-1:0]      page_merge_entry;
  logic                    page_free;
  logic                    page_claim_q;
  logic                    page_may;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      page_equal[e] = valid_q[e] && page_q[e] && !done_q[e] && !closed_q[e]
                   && (index_q[e] == page_index) && (shift_q[e] == page_shift);
    end
    page_same = page_park_q && (page_index_q == page_index) && (page_shift_q == page_shift);
    if (page_alloc && page_same) begin
      page_equal[last_free_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_park_q  <= 1'b0;
      page_match_q <= '0;
      page_claim_q <= 1'b0;
    end else begin
      page_park_q  <= page_enable;
      page_match_q <= page_enable ? page_equal : '0;
      page_claim_q <= page_enable && claims[page_slot];
    end
  end

  always_ff @(posedge clk) begin
    page_slot_q  <= page_slot;
    page_index_q <= page_index;
    page_shift_q <= page_shift;
  end

  mkc_first_one #(
    .WIDTH (MISS_ENTRIES)
  ) u_page_merge (
    .bits  (page_match_q),
    .found (page_merge),
    .index (page_merge_entry)
  );

  // S3 takes the lowest free entry and a page miss the highest, so both
  // allocate in one cycle unless a single entry is free. A page miss obeys
  // the allocation list as a miss at S3 does.
  assign page_free      = any_free && !(park_alloc && one_free_q);
  assign page_may       = list_open || page_claim_q;
  assign page_alloc     = page_park_q && !page_merge && page_free && page_may;
  assign page_park      = page_park_q;
  assign page_park_slot = page_slot_q;
  assign page_listed    = !page_merge && !(page_free && page_may);
  assign page_entry     = page_merge ? page_merge_entry : last_free_q;
  assign page_claimed   = page_claim_q;

  // ==========================================================================
  // Fetch requests
  // ==========================================================================

  logic                    fetch_valid_q;
  logic                    fetch_page_q;
  logic [ENTRY_W-1:0]      fetch_entry_q;
  logic [PI_W-1:0]         fetch_index_q;
  logic [MISS_ENTRIES-1:0] fetch_want;
  logic [ENTRY_W-1:0]      fetch_pick;
  logic                    fetch_accept;
  logic                    fetch_load;

  assign fetch_want = valid_q & waiting_q;

  logic fetch_any;

  mkc_first_one #(
    .WIDTH (MISS_ENTRIES)
  ) u_fetch_pick (
    .bits  (fetch_want),
    .found (fetch_any),
    .index (fetch_pick)
  );

  assign fetch_accept = fetch_valid_q && fetch_ready;
  assign fetch_load   = (!fetch_valid_q || fetch_accept) && fetch_any;

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_page_q  <= 1'b0;
      fetch_entry_q <= '0;
      fetch_index_q <= '0;
    end else begin
      if (fetch_load) begin
        fetch_valid_q <= 1'b1;
        fetch_page_q  <= page_q[fetch_pick];
        fetch_entry_q <= fetch_pick;
        fetch_index_q <= index_q[fetch_pick];
      end else if (fetch_accept) begin
        fetch_valid_q <= 1'b0;
      end
    end
  end

  assign fetch_valid = fetch_valid_q;
  assign fetch_page  = fetch_page_q;
  assign fetch_entry = fetch_entry_q;
  assign fetch_index = fetch_index_q;

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [MISS_ENTRIES-1:0] join_entry;
  logic [MISS_ENTRIES-1:0] retire;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      join_entry[e] = (park_enable && !park_listed && (park_entry == ENTRY_W'(e)))
                   || (page_park_q && !page_listed && (page_entry == ENTRY_W'(e)));
      retire[e]     = valid_q[e] && done_q[e] && (members_q[e] == '0) && !join_entry[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= '0;
      page_q       <= '0;
      waiting_q    <= '0;
      done_q       <= '0;
      stale_flag_q <= '0;
      closed_q     <= '0;
      error_q      <= '0;
      pinned_q     <= '0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        members_q[e] <= '0;
      end
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        members_q[e] <= members_q[e]
                      + MEMBER_W'(join_entry[e])
                      - MEMBER_W'(leave_enable && (leave_entry == ENTRY_W'(e)));

        if (retire[e]) begin
          valid_q[e] <= 1'b0;
        end

        if (fetch_load && (fetch_pick == ENTRY_W'(e))) begin
          waiting_q[e] <= 1'b0;
        end

        if (stale_enable && stale_q[e]) begin
          stale_flag_q[e] <= 1'b1;
        end

        if (stale_enable && page_q[e]) begin
          closed_q[e] <= 1'b1;
        end

        if (head_entry == ENTRY_W'(e)) begin
          if (head_error_done) begin
            error_q[e] <= 1'b1;
            done_q[e]  <= 1'b1;
          end
          if (head_stale_done) begin
            stale_flag_q[e] <= 1'b1;
            done_q[e]       <= 1'b1;
          end
          if (head_page_done) begin
            done_q[e] <= 1'b1;
          end
        end

        if (install_enable && (install_entry == ENTRY_W'(e))) begin
          done_q[e]   <= 1'b1;
          pinned_q[e] <= install_pin;
        end

        if (park_alloc && (first_free_q == ENTRY_W'(e))) begin
          valid_q[e]      <= 1'b1;
          page_q[e]       <= 1'b0;
          waiting_q[e]    <= 1'b1;
          done_q[e]       <= 1'b0;
          stale_flag_q[e] <= 1'b0;
          closed_q[e]     <= 1'b0;
          error_q[e]      <= 1'b0;
          pinned_q[e]     <= 1'b0;
        end

        if (page_alloc && (last_free_q == ENTRY_W'(e))) begin
          valid_q[e]      <= 1'b1;
          page_q[e]       <= 1'b1;
          waiting_q[e]    <= 1'b1;
          done_q[e]       <= 1'b0;
          stale_flag_q[e] <= 1'b0;
          closed_q[e]     <= 1'b0;
          error_q[e]      <= 1'b0;
          pinned_q[e]     <= 1'b0;
        end
      end
    end
  end

  // Entry fields are qualified by valid_q and need no reset.
  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (park_alloc && (first_free_q == ENTRY_W'(e))) begin
        index_q[e] <= {{(PI_W - KEY_W){1'b0}}, park_key};
        set_q[e]   <= park_set;
      end
      if (page_alloc && (last_free_q == ENTRY_W'(e))) begin
        index_q[e] <= page_index_q;
        shift_q[e] <= page_shift_q;
      end
      if (install_enable && (install_entry == ENTRY_W'(e))) begin
        way_q[e] <= install_way;
      end
      if (head_page_done && (head_entry == ENTRY_W'(e))) begin
        pentry_q[e] <= head_page_data;
      end
    end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  assign head_live  = valid_q[head_entry] && !done_q[head_entry] && !waiting_q[head_entry];
  assign head_page  = page_q[head_entry];
  assign head_stale = stale_flag_q[head_entry];
  assign head_key   = index_q[head_entry][KEY_W-1:0];

  // The write slot reads the stale mark at S2 and registers it, so an
  // invalidate at S3 in the same cycle is taken in here.
  assign check_stale = stale_flag_q[check_entry] || (stale_enable && stale_q[check_entry]);

  assign read_index      = index_q[read_entry];
  assign read_shift      = shift_q[read_entry];
  assign read_page_entry = pentry_q[read_entry];

  assign entry_done  = valid_q & done_q;
  assign entry_stale = stale_flag_q;
  assign entry_error = error_q;
  assign entry_page  = page_q;

  // A filled line, or the line that a fill found present, stays pinned until
  // the last request parked on it has replayed past S5.
  always_comb begin
    pin_ways = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (valid_q[e] && pinned_q[e] && (set_q[e] == pin_set)) begin
        pin_ways[way_q[e]] = 1'b1;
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
      assert ($onehot0(merge_q))
        else $error("lookup matches two miss entries");
      assert (!leave_enable || (members_q[leave_entry] != '0))
        else $error("member leaves miss entry %0d with no members", leave_entry);
      assert (!install_enable || (valid_q[install_entry] && !page_q[install_entry]))
        else $error("install for miss entry %0d that holds no descriptor miss", install_entry);
    end
  end
`endif

endmodule
