// ----------------------------------------------------------------------------
// mkc_replay_engine.sv
// Parked slot state and replay selection
// ----------------------------------------------------------------------------

module mkc_replay_engine
  import mkc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Result port of a new lookup at S1
  input  logic                    record_enable,
  input  logic [SLOT_W-1:0]       record_slot,
  input  logic [PORT_W-1:0]       record_port,

  // Replay reaching S3, and a lookup parked at S3
  input  logic                    replay_done,
  input  logic [SLOT_W-1:0]       replay_done_slot,
  input  logic                    park_enable,
  input  logic [SLOT_W-1:0]       park_slot,
  input  logic                    park_listed,
  input  logic [ENTRY_W-1:0]      park_entry,

  // Lookup parked on a page miss
  input  logic                    page_enable,
  input  logic [SLOT_W-1:0]       page_slot,
  input  logic                    page_listed,
  input  logic [ENTRY_W-1:0]      page_entry,

  // Claims found by the miss table for the lookup at S3 and the page miss
  input  logic                    park_claimed,
  input  logic                    page_claimed,

  // Slot released after its result
  input  logic                    release_enable,
  input  logic [SLOT_W-1:0]       release_slot,

  // Miss entry state
  input  logic [MISS_ENTRIES-1:0] entry_done,
  input  logic [MISS_ENTRIES-1:0] entry_stale,
  input  logic [MISS_ENTRIES-1:0] entry_error,
  input  logic [MISS_ENTRIES-1:0] entry_page,
  input  logic [ENTRY_W:0]        free_count,

  // Allocation list state for the miss table
  output logic                    list_open,
  output logic [SLOTS-1:0]        claims,

  // Replay request
  output logic                    pick_valid,
  output logic [SLOT_W-1:0]       pick_slot,
  output logic [PORT_W-1:0]       pick_port,
  output logic                    pick_linked,
  output logic [ENTRY_W-1:0]      pick_entry,
  output logic                    pick_carried,
  output logic                    pick_report,
  output logic [STAT_W-1:0]       pick_status,
  input  logic                    pick_accept
);

  logic [SLOTS-1:0]   parked_q;
  logic [SLOTS-1:0]   listed_q;
  logic [SLOTS-1:0]   requested_q;
  logic [ENTRY_W-1:0] entry_q [SLOTS];
  logic [PORT_W-1:0]  port_q  [SLOTS];

  // Allocation list head and claims
  logic               list_empty_q;
  logic [SLOT_W-1:0]  head_q;
  logic [ENTRY_W:0]   claim_count_q;
  logic               list_go;

  // ==========================================================================
  // Candidates
  // ==========================================================================

  // Listed slots are left out here. The list head has a path of its own
  // into the pick.
  logic [SLOTS-1:0]   ready;
  logic [SLOTS-1:0]   ready_q;
  logic [SLOTS-1:0]   usable;
  logic [SLOT_W-1:0]  first_usable;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ready[s] = parked_q[s] && !listed_q[s] && entry_done[entry_q[s]];
    end
  end

  // The registered vector leaves out every slot that parks, is picked or
  // is requested in this cycle, so the pick runs from the register alone.
  logic [SLOTS-1:0]   park_mask;
  logic [SLOTS-1:0]   page_mask;
  logic [SLOTS-1:0]   usable_mask;
  logic [SLOTS-1:0]   pick_mask_q;
  logic               pick_valid_q;
  logic               advance;
  logic               load;

  assign park_mask   = park_enable ? (SLOTS'(1) << park_slot) : '0;
  assign page_mask   = page_enable ? (SLOTS'(1) << page_slot) : '0;
  assign usable      = ready_q;
  assign usable_mask = usable & (~usable + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= ready & ~requested_q & ~park_mask & ~page_mask
               & ~(pick_valid_q ? pick_mask_q : '0) & ~((load && !list_go) ? usable_mask : '0);
    end
  end

  logic any_usable;

  mkc_first_one #(
    .WIDTH (SLOTS)
  ) u_search (
    .bits  (usable),
    .found (any_usable),
    .index (first_usable)
  );

  // ==========================================================================
  // Pick
  // ==========================================================================

  // A pick takes two registered steps: the slot, then its port and entry.
  // The slot is marked as requested when it takes the second step. The list
  // head goes first while more entries are free than claims are held. It
  // takes its claim and leaves the list as it is picked, so the next head
  // can follow in the next cycle.
  logic [SLOT_W-1:0]  pick_slot_q;
  logic               issue_valid_q;
  logic [SLOT_W-1:0]  issue_slot_q;
  logic [PORT_W-1:0]  issue_port_q;
  logic               issue_linked_q;
  logic [ENTRY_W-1:0] issue_entry_q;

  assign list_go = !list_empty_q && (free_count > claim_count_q);
  assign advance = pick_valid_q && (!issue_valid_q || pick_accept);
  assign load    = (!pick_valid_q || advance) && (list_go || any_usable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q  <= 1'b0;
      issue_valid_q <= 1'b0;
    end else begin
      if (advance) begin
        pick_valid_q <= 1'b0;
      end
      if (load) begin
        pick_valid_q <= 1'b1;
      end
      if (pick_accept) begin
        issue_valid_q <= 1'b0;
      end
      if (advance) begin
        issue_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pick_slot_q <= list_go ? head_q : first_usable;
      pick_mask_q <= list_go ? (SLOTS'(1) << head_q) : usable_mask;
    end
    if (advance) begin
      issue_slot_q   <= pick_slot_q;
      issue_port_q   <= port_q[pick_slot_q];
      issue_linked_q <= !listed_q[pick_slot_q];
      issue_entry_q  <= entry_q[pick_slot_q];
    end
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_q    <= '0;
      listed_q    <= '0;
      requested_q <= '0;
    end else begin
      if (advance) begin
        requested_q <= requested_q | pick_mask_q;
      end

      if (replay_done) begin
        parked_q[replay_done_slot]    <= 1'b0;
        requested_q[replay_done_slot] <= 1'b0;
      end

      if (park_enable) begin
        parked_q[park_slot] <= 1'b1;
        listed_q[park_slot] <= park_listed;
      end

      if (page_enable) begin
        parked_q[page_slot] <= 1'b1;
        listed_q[page_slot] <= page_listed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_enable) begin
      entry_q[park_slot] <= park_entry;
    end
    if (page_enable) begin
      entry_q[page_slot] <= page_entry;
    end
    if (record_enable) begin
      port_q[record_slot] <= record_port;
    end
  end

  // ==========================================================================
  // Allocation list
  // ==========================================================================

  // Listed slots are linked in the order in which they were listed, a miss
  // at S3 ahead of a page miss of the same cycle. The head leaves the list
  // when it is picked and holds a claim on one free entry until it parks at
  // S3, parks on a page miss or is released. While the list holds a slot or
  // any claim is held, only claimants allocate, so each claimant still finds
  // a free entry when its replay reaches S3.
  //
  // A slot that has left the list once and then finds no entry for its page
  // miss is listed at the head instead of the tail, once per lookup. Without
  // this a lookup under a lasting miss stream waits through the whole list
  // twice, which lowers the miss throughput of the bank.
  //
  // The links take a listing one cycle late, so that the late listing
  // decisions of S3 and of the page verdict load a few registers only. The
  // allocation rule sees a listing at once through open_q.
  logic              pend_park_q;
  logic              pend_page_q;
  logic              pend_front_q;
  logic [SLOT_W-1:0] pend_park_slot_q;
  logic [SLOT_W-1:0] pend_page_slot_q;
  logic              listing;

  logic [SLOT_W-1:0] next_q [SLOTS];
  logic [SLOT_W-1:0] tail_q;
  logic [SLOT_W:0]   count_q;
  logic              single_q;
  logic              open_q;
  logic [SLOTS-1:0]  claimed_q;
  logic [SLOTS-1:0]  waited_q;
  logic [SLOTS-1:0]  fronted_q;

  logic              push_park;
  logic              push_page;
  logic              push_front;
  logic              push_any;
  logic              push_both;
  logic [SLOT_W-1:0] push_first;
  logic [SLOT_W-1:0] push_last;
  logic              take;
  logic              drop_park;
  logic              drop_page;
  logic              drop_release;
  logic              drained;
  logic [SLOT_W-1:0] after_take;
  logic [SLOT_W:0]   count_next;
  logic [ENTRY_W:0]  claim_count_next;

  assign listing = (park_enable && park_listed) || (page_enable && page_listed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_park_q  <= 1'b0;
      pend_page_q  <= 1'b0;
      pend_front_q <= 1'b0;
    end else begin
      pend_park_q  <= park_enable && park_listed;
      pend_page_q  <= page_enable && page_listed && !waited_q[page_slot];
      pend_front_q <= page_enable && page_listed && waited_q[page_slot];
    end
  end

  always_ff @(posedge clk) begin
    pend_park_slot_q <= park_slot;
    pend_page_slot_q <= page_slot;
  end

  assign push_front = pend_front_q;
  assign push_park  = pend_park_q;
  assign push_page  = pend_page_q;
  assign push_any   = push_park || push_page;
  assign push_both  = push_park && push_page;
  assign push_first = push_park ? pend_park_slot_q : pend_page_slot_q;
  assign push_last  = push_page ? pend_page_slot_q : pend_park_slot_q;

  assign take         = load && list_go;
  assign drop_park    = park_enable && park_claimed;
  assign drop_page    = page_enable && page_claimed;
  assign drop_release = release_enable && claimed_q[release_slot];

  assign drained          = list_empty_q || (take && single_q);
  assign after_take       = take ? next_q[head_q] : head_q;
  assign count_next       = count_q + (SLOT_W + 1)'(push_park) + (SLOT_W + 1)'(push_page)
                          + (SLOT_W + 1)'(push_front) - (SLOT_W + 1)'(take);

  // The claim count is stepped from values formed off the register, so the
  // late take and drops only select.
  logic [1:0]       drops;
  logic [ENTRY_W:0] claim_up;
  logic [ENTRY_W:0] claim_down [3];

  assign drops         = 2'(drop_park) + 2'(drop_page) + 2'(drop_release);
  assign claim_up      = claim_count_q + (ENTRY_W + 1)'(1);
  assign claim_down[0] = claim_count_q - (ENTRY_W + 1)'(1);
  assign claim_down[1] = claim_count_q - (ENTRY_W + 1)'(2);
  assign claim_down[2] = claim_count_q - (ENTRY_W + 1)'(3);

  always_comb begin
    case (drops)
      2'd0:    claim_count_next = take ? claim_up : claim_count_q;
      2'd1:    claim_count_next = take ? claim_count_q : claim_down[0];
      2'd2:    claim_count_next = take ? claim_down[0] : claim_down[1];
      default: claim_count_next = take ? claim_down[1] : claim_down[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q       <= '0;
      list_empty_q  <= 1'b1;
      single_q      <= 1'b0;
      claimed_q     <= '0;
      claim_count_q <= '0;
      waited_q      <= '0;
      fronted_q     <= '0;
      open_q        <= 1'b1;
    end else begin
      count_q       <= count_next;
      list_empty_q  <= (count_next == '0);
      single_q      <= (count_next == (SLOT_W + 1)'(1));
      claim_count_q <= claim_count_next;
      open_q        <= (count_next == '0) && (claim_count_next == '0) && !listing;

      if (take) begin
        claimed_q[head_q] <= 1'b1;
        waited_q[head_q]  <= !fronted_q[head_q];
      end
      if (drop_park) begin
        claimed_q[park_slot] <= 1'b0;
      end
      if (drop_page) begin
        claimed_q[page_slot] <= 1'b0;
      end
      if (push_front) begin
        waited_q[pend_page_slot_q]  <= 1'b0;
        fronted_q[pend_page_slot_q] <= 1'b1;
      end
      if (drop_release) begin
        claimed_q[release_slot] <= 1'b0;
      end
      if (release_enable) begin
        waited_q[release_slot]  <= 1'b0;
        fronted_q[release_slot] <= 1'b0;
      end
    end
  end

  // Links are qualified by the count and need no reset. The link of a stale
  // tail is not written, because the list is empty then.
  always_ff @(posedge clk) begin
    if (push_front) begin
      head_q <= pend_page_slot_q;
    end else if (push_any && drained) begin
      head_q <= push_first;
    end else if (take) begin
      head_q <= next_q[head_q];
    end

    if (push_any) begin
      tail_q <= push_last;
    end else if (push_front && drained) begin
      tail_q <= pend_page_slot_q;
    end

    for (int s = 0; s < SLOTS; s++) begin
      if (push_any && !drained && (tail_q == SLOT_W'(s))) begin
        next_q[s] <= push_first;
      end
      if (push_both && (pend_park_slot_q == SLOT_W'(s))) begin
        next_q[s] <= pend_page_slot_q;
      end
      if (push_front && (pend_page_slot_q == SLOT_W'(s))) begin
        next_q[s] <= drained ? push_first : after_take;
      end
    end
  end

  assign list_open = open_q;
  assign claims    = claimed_q;

  // ==========================================================================
  // Replay request
  // ==========================================================================

  // Stale wins over a host error, as in the result status order.
  logic stale;
  logic error;

  assign stale = entry_stale[issue_entry_q];
  assign error = entry_error[issue_entry_q];

  assign pick_valid   = issue_valid_q;
  assign pick_slot    = issue_slot_q;
  assign pick_port    = issue_port_q;
  assign pick_linked  = issue_linked_q;
  assign pick_entry   = issue_entry_q;
  assign pick_report  = issue_linked_q && (stale || error);
  assign pick_status  = stale ? ST_BAD_KEY : ST_HOST_ERROR;
  assign pick_carried = issue_linked_q && !pick_report && entry_page[issue_entry_q];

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
      assert (!page_enable || !parked_q[page_slot])
        else $error("page miss for parked slot %0d", page_slot);
      assert (!(park_enable && !replay_done) || !parked_q[park_slot])
        else $error("lookup parks on parked slot %0d", park_slot);
      assert (!replay_done || requested_q[replay_done_slot])
        else $error("replay of slot %0d that was not requested", replay_done_slot);
      assert (!take || (parked_q[head_q] && listed_q[head_q] && !requested_q[head_q]))
        else $error("list head %0d is not a listed slot waiting to replay", head_q);
      assert (!(park_enable && park_listed && claimed_q[park_slot]))
        else $error("claimant slot %0d listed again at S3", park_slot);
      assert (!(page_enable && page_listed && claimed_q[page_slot]))
        else $error("claimant slot %0d listed again on a page miss", page_slot);
      assert (claim_count_q <= free_count)
        else $error("%0d claims held on %0d free entries", claim_count_q, free_count);
      assert (count_q <= (SLOT_W + 1)'(SLOTS))
        else $error("allocation list holds %0d slots", count_q);
    end
  end
`endif

endmodule
