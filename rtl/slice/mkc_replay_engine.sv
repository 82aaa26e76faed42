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

  // Miss entry state
  input  logic [MISS_ENTRIES-1:0] entry_done,
  input  logic [MISS_ENTRIES-1:0] entry_stale,
  input  logic [MISS_ENTRIES-1:0] entry_error,
  input  logic [MISS_ENTRIES-1:0] entry_page,
  input  logic                    entry_free,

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

  // ==========================================================================
  // Candidates
  // ==========================================================================

  // A slot on the allocation list replays only while an entry is free, and
  // one at a time, so that the list does not cycle through the pipe.
  logic               list_busy_q;
  logic [SLOT_W-1:0]  list_slot_q;
  logic [SLOTS-1:0]   ready;
  logic [SLOTS-1:0]   ready_q;
  logic [SLOTS-1:0]   usable;
  logic [SLOT_W-1:0]  first_usable;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ready[s] = parked_q[s] && (listed_q[s] ? entry_free : entry_done[entry_q[s]]);
    end
  end

  // The registered vector leaves out every slot that parks, is picked or
  // is requested in this cycle, so the pick runs from the register alone.
  logic [SLOTS-1:0]   park_mask;
  logic [SLOTS-1:0]   page_mask;
  logic [SLOTS-1:0]   usable_mask;
  logic [SLOTS-1:0]   pick_mask_q;
  logic               pick_valid_q;
  logic               list_hold;
  logic               advance;
  logic               load;

  assign park_mask   = park_enable ? (SLOTS'(1) << park_slot) : '0;
  assign page_mask   = page_enable ? (SLOTS'(1) << page_slot) : '0;
  assign usable      = ready_q;
  assign usable_mask = usable & (~usable + 1'b1);
  assign list_hold   = list_busy_q || (advance && ((listed_q & pick_mask_q) != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= ready & ~requested_q & ~park_mask & ~page_mask
               & ~(pick_valid_q ? pick_mask_q : '0) & ~(load ? usable_mask : '0)
               & ~(listed_q & {SLOTS{list_hold}});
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
  // The slot is marked as requested when it takes the second step.
  logic [SLOT_W-1:0]  pick_slot_q;
  logic               issue_valid_q;
  logic [SLOT_W-1:0]  issue_slot_q;
  logic [PORT_W-1:0]  issue_port_q;
  logic               issue_linked_q;
  logic [ENTRY_W-1:0] issue_entry_q;

  assign advance = pick_valid_q && (!issue_valid_q || pick_accept);
  assign load    = (!pick_valid_q || advance) && any_usable;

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
      pick_slot_q <= first_usable;
      pick_mask_q <= usable_mask;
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
      list_busy_q <= 1'b0;
      list_slot_q <= '0;
    end else begin
      if (advance) begin
        requested_q <= requested_q | pick_mask_q;
        if ((listed_q & pick_mask_q) != '0) begin
          list_busy_q <= 1'b1;
          list_slot_q <= pick_slot_q;
        end
      end

      if (replay_done) begin
        parked_q[replay_done_slot]    <= 1'b0;
        requested_q[replay_done_slot] <= 1'b0;
        if (list_busy_q && (list_slot_q == replay_done_slot)) begin
          list_busy_q <= 1'b0;
        end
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
    end
  end
`endif

endmodule
