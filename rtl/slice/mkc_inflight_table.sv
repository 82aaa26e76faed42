// ----------------------------------------------------------------------------
// mkc_inflight_table.sv
// Invalidates in flight, page-bank scrub and done events
// ----------------------------------------------------------------------------

module mkc_inflight_table
  import mkc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,

  // Invalidate at S3
  input  logic               add_enable,
  input  logic [INVID_W-1:0] add_id,
  input  logic [SLOTS-1:0]   add_slots,

  // Slot release at R2
  input  logic               release_valid,
  input  logic [SLOT_W-1:0]  release_slot,

  // Scrub slots
  output logic               scrub_request,
  input  logic               scrub_accept,
  input  logic               scrub_last,

  // Done events
  output logic               invd_valid,
  output logic [INVID_W-1:0] invd_id,
  input  logic               invd_credit
);

  localparam int ENTRY_BITS = $clog2(INV_ENTRIES);
  localparam int SCRUB_W    = $clog2(PAGE_ROWS) + 1;
  localparam int CREDIT_W   = $clog2(INVD_DEPTH + 1);
  localparam int SETTLE     = 3;

  logic [INV_ENTRIES-1:0] valid_q;
  logic [INV_ENTRIES-1:0] joined_q;
  logic [INV_ENTRIES-1:0] done_q;
  logic [SLOTS-1:0]       slots_q [INV_ENTRIES];
  logic [INVID_W-1:0]     id_q    [INV_ENTRIES];

  logic [SLOTS-1:0] release_mask;

  assign release_mask = release_valid ? (SLOTS'(1) << release_slot) : '0;

  // ==========================================================================
  // Entry allocation
  // ==========================================================================

  logic [ENTRY_BITS-1:0] add_entry;
  logic                  add_room;

  always_comb begin
    add_entry = '0;
    add_room  = 1'b0;
    for (int e = INV_ENTRIES - 1; e >= 0; e--) begin
      if (!valid_q[e]) begin
        add_entry = ENTRY_BITS'(e);
        add_room  = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Scrub engine
  // ==========================================================================

  // One scrub of the 256 page rows serves every entry whose slots were all
  // released before it began. Its done waits a few cycles after the last
  // row leaves S6, so that row has been written at the page bank.
  logic [INV_ENTRIES-1:0] ready;
  logic                   active_q;
  logic [SCRUB_W-1:0]     issued_q;
  logic [SETTLE-1:0]      settle_q;
  logic                   start;
  logic                   finish;

  always_comb begin
    for (int e = 0; e < INV_ENTRIES; e++) begin
      ready[e] = valid_q[e] && !done_q[e] && !joined_q[e] && (slots_q[e] == '0);
    end
  end

  assign start         = !active_q && (ready != '0);
  assign finish        = settle_q[SETTLE-1];
  assign scrub_request = active_q && (issued_q != SCRUB_W'(PAGE_ROWS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      issued_q <= '0;
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[SETTLE-2:0], scrub_last};
      if (start) begin
        active_q <= 1'b1;
        issued_q <= '0;
      end else if (scrub_accept) begin
        issued_q <= issued_q + 1'b1;
      end
      if (finish) begin
        active_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Done events
  // ==========================================================================

  logic [CREDIT_W-1:0]   credit_q;
  logic                  send;
  logic [ENTRY_BITS-1:0] send_entry;
  logic                  invd_valid_q;
  logic [INVID_W-1:0]    invd_id_q;

  always_comb begin
    send_entry = '0;
    for (int e = INV_ENTRIES - 1; e >= 0; e--) begin
      if (valid_q[e] && done_q[e]) begin
        send_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign send = ((valid_q & done_q) != '0) && (credit_q != '0);

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      invd_valid_q <= 1'b0;
      invd_id_q    <= '0;
    end else begin
      invd_valid_q <= send;
      if (send) begin
        invd_id_q <= id_q[send_entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_W'(INVD_DEPTH);
    end else begin
      credit_q <= credit_q - CREDIT_W'(send) + CREDIT_W'(invd_credit);
    end
  end

  assign invd_valid = invd_valid_q;
  assign invd_id    = invd_id_q;

  // ==========================================================================
  // Entry state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= '0;
      joined_q <= '0;
      done_q   <= '0;
    end else begin
      if (start) begin
        joined_q <= ready;
      end
      if (finish) begin
        done_q   <= done_q | joined_q;
        joined_q <= '0;
      end
      if (send) begin
        valid_q[send_entry] <= 1'b0;
        done_q[send_entry]  <= 1'b0;
      end
      if (add_enable) begin
        valid_q[add_entry]  <= 1'b1;
        joined_q[add_entry] <= 1'b0;
        done_q[add_entry]   <= 1'b0;
      end
    end
  end

  // Slot vectors shrink at every release, including the one that leaves in
  // the cycle of the copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < INV_ENTRIES; e++) begin
        slots_q[e] <= '0;
      end
    end else begin
      for (int e = 0; e < INV_ENTRIES; e++) begin
        slots_q[e] <= slots_q[e] & ~release_mask;
      end
      if (add_enable) begin
        slots_q[add_entry] <= add_slots & ~release_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (add_enable) begin
      id_q[add_entry] <= add_id;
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
      assert (!add_enable || add_room)
        else $error("invalidate with the in-flight table full");
      assert (!(start && finish))
        else $error("scrub starts while one finishes");
      assert (credit_q <= CREDIT_W'(INVD_DEPTH))
        else $error("more done credits than done slots");
    end
  end
`endif

endmodule
