// ----------------------------------------------------------------------------
// mkc_lookup_pipe.sv
// Lookup pipe S1 to S6 and the set banks that it serves
// ----------------------------------------------------------------------------

module mkc_lookup_pipe
  import mkc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               test_mode,
  input  logic [BIST_W-1:0]  bist_ctl,
  output logic [PIPE_BANKS-1:0]      bist_fail_tag,
  output logic [PIPE_BANKS*WAYS-1:0] bist_fail_descriptor,
  output logic [PIPE_BANKS*3-1:0]    bist_fail_parking,

  // Slots from the crossbar
  input  logic               lk_valid,
  input  logic               lk_inv,
  input  logic [SET_W-1:0]   lk_set,
  input  logic [PORT_W-1:0]  lk_port,
  input  logic [REQ_W-1:0]   lk_data,
  input  logic               lk_rsv,

  // Slot requests
  output logic               rsv_valid,
  output logic               rsv_pair,
  output logic               rsv_replay,
  output logic [PORT_W-1:0]  rsv_port,

  // Page queries, valid for the page bank of the slot's set bank
  output logic [PIPE_BANKS-1:0] pg_valid,
  output logic [2:0]         pg_op,
  output logic [PI_W-1:0]    pg_index,
  output logic [PE_W-1:0]    pg_entry,
  output logic [OFFS_W-1:0]  pg_offset,
  output logic [SHIFT_W-1:0] pg_shift,
  output logic               pg_write,
  output logic [STAT_W-1:0]  pg_status,
  output logic [TAG_W-1:0]   pg_tag,
  output logic [PORT_W-1:0]  pg_port,
  output logic [SLOT_W-1:0]  pg_slot,

  // Page verdicts, one group per set bank from here on
  input  logic [PIPE_BANKS-1:0]         pg_miss,
  input  logic [PIPE_BANKS*SLOT_W-1:0]  pg_miss_slot,
  input  logic [PIPE_BANKS*PI_W-1:0]    pg_miss_index,
  input  logic [PIPE_BANKS*SHIFT_W-1:0] pg_miss_shift,
  input  logic [PIPE_BANKS-1:0]         pg_rel,
  input  logic [PIPE_BANKS*SLOT_W-1:0]  pg_rel_slot,

  // Fetch requests
  output logic [PIPE_BANKS-1:0]         fetch_valid,
  input  logic [PIPE_BANKS-1:0]         fetch_ready,
  output logic [PIPE_BANKS-1:0]         fetch_page,
  output logic [PIPE_BANKS*ENTRY_W-1:0] fetch_entry,
  output logic [PIPE_BANKS*PI_W-1:0]    fetch_index,

  // Fills
  input  logic [PIPE_BANKS-1:0]         fill_valid,
  input  logic [PIPE_BANKS*ENTRY_W-1:0] fill_entry,
  input  logic [PIPE_BANKS-1:0]         fill_error,
  input  logic [PIPE_BANKS*FILL_W-1:0]  fill_data,
  output logic [PIPE_BANKS-1:0]         fill_ready,

  // Invalidate done
  output logic [PIPE_BANKS-1:0]         invd_valid,
  output logic [PIPE_BANKS*INVID_W-1:0] invd_id,
  input  logic [PIPE_BANKS-1:0]         invd_credit
);

  // ==========================================================================
  // Slot operations
  // ==========================================================================

  localparam logic [3:0] OP_NONE       = 4'd0;
  localparam logic [3:0] OP_LOOKUP     = 4'd1;
  localparam logic [3:0] OP_INVALIDATE = 4'd2;
  localparam logic [3:0] OP_FILL_READ  = 4'd3;
  localparam logic [3:0] OP_FILL_WRITE = 4'd4;
  localparam logic [3:0] OP_REPORT     = 4'd5;
  localparam logic [3:0] OP_CARRIED    = 4'd6;
  localparam logic [3:0] OP_PAGE_READ  = 4'd7;
  localparam logic [3:0] OP_PAGE_WRITE = 4'd8;
  localparam logic [3:0] OP_SCRUB      = 4'd9;

  localparam logic [2:0] PG_LOOKUP  = 3'd0;
  localparam logic [2:0] PG_RESULT  = 3'd1;
  localparam logic [2:0] PG_CARRIED = 3'd2;
  localparam logic [2:0] PG_READ    = 3'd3;
  localparam logic [2:0] PG_WRITE   = 3'd4;
  localparam logic [2:0] PG_SCRUB   = 3'd5;

  localparam int PARK_W = 192;

  // ==========================================================================
  // Unit connections
  // ==========================================================================

  // Slot request queue
  logic [PIPE_BANKS-1:0] descriptor_request;
  logic [PIPE_BANKS-1:0] descriptor_accept;
  logic [PIPE_BANKS-1:0] page_request;
  logic [PIPE_BANKS-1:0] page_accept;
  logic [PIPE_BANKS-1:0] scrub_request;
  logic [PIPE_BANKS-1:0] scrub_accept;
  logic               head_replay;
  logic               head_descriptor;
  logic               head_page;
  logic               head_scrub;
  logic               head_second;
  logic [SLOT_W-1:0]  head_slot;
  logic [ENTRY_W-1:0] head_entry;
  logic               head_linked;
  logic               head_carried;
  logic               head_report;
  logic [STAT_W-1:0]  head_status;
  logic [SET_W-1:0]   head_row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               head_bank;
  /* verilator lint_on UNUSEDSIGNAL */

  // Replay engines
  logic [PIPE_BANKS-1:0]         pick_valid;
  logic [PIPE_BANKS*SLOT_W-1:0]  pick_slot;
  logic [PIPE_BANKS*PORT_W-1:0]  pick_port;
  logic [PIPE_BANKS-1:0]         pick_linked;
  logic [PIPE_BANKS*ENTRY_W-1:0] pick_entry;
  logic [PIPE_BANKS-1:0]         pick_carried;
  logic [PIPE_BANKS-1:0]         pick_report;
  logic [PIPE_BANKS*STAT_W-1:0]  pick_status;
  logic [PIPE_BANKS-1:0]         pick_accept;

  // Fill engines, and the head of the one that the slot serves
  logic [PIPE_BANKS*SET_W-1:0]   bank_fill_set;
  logic [PIPE_BANKS*WAYS-1:0]    fill_victim_q;
  logic [PIPE_BANKS*ENTRY_W-1:0] bank_fill_entry;
  logic [PIPE_BANKS*FILL_W-1:0]  bank_fill_data;
  logic [PIPE_BANKS-1:0]         fill_write_taken;
  logic [SET_W-1:0]              fill_set;
  logic [ENTRY_W-1:0]            fill_head_entry;
  logic [FILL_W-1:0]             fill_head_data;

  // Miss tables, read for the slot at S2 and S5
  logic [PIPE_BANKS-1:0]         bank_check_stale;
  logic [PIPE_BANKS*PI_W-1:0]    bank_read_index;
  logic [PIPE_BANKS*SHIFT_W-1:0] bank_read_shift;
  logic [PIPE_BANKS*PE_W-1:0]    bank_read_page_entry;
  logic                          check_stale;
  logic                          s3_stale_q;
  logic [PI_W-1:0]               read_index;
  logic [SHIFT_W-1:0]            read_shift;
  logic [PE_W-1:0]               read_page_entry;

  // Parking stores
  logic [PIPE_BANKS-1:0]         park_read_enable;
  logic [SLOT_W-1:0]             park_read_slot;
  logic [PIPE_BANKS*SLOT_W-1:0]  bank_candidate;
  logic [PIPE_BANKS*PARK_W-1:0]  bank_park_read;
  logic [SLOT_W-1:0]             candidate;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARK_W-1:0]             park_read;
  /* verilator lint_on UNUSEDSIGNAL */

  // Tag banks
  logic [PIPE_BANKS*128-1:0]     bank_row_read;
  logic [PIPE_BANKS*WAYS-1:0]    bank_hit;
  logic [PIPE_BANKS*WAYS-1:0]    victim;
  logic [PIPE_BANKS-1:0]         victim_found;
  logic [127:0]                  tag_row_read;
  logic [127:0]                  tag_row_write;
  logic [WAYS-1:0]               s3_hit;

  // Descriptor banks
  logic [PIPE_BANKS*DESC_W-1:0]  bank_descriptor;

  // S1 input register
  logic                    s1_lookup_q;
  logic                    s1_invalidate_q;
  logic                    s1_grant_q;
  logic [SET_W-1:0]        s1_set_q;
  logic [PORT_W-1:0]       s1_port_q;
  logic [REQ_W-1:0]        s1_data_q;
  logic [REQ_W+PORT_W-1:0] s1_park_q;

  // S2 register
  logic [3:0]              s2_op_q;
  logic                    s2_replayed_q;
  logic                    s2_leave_q;
  logic                    s2_fresh_q;
  logic [SLOT_W-1:0]       s2_slot_q;
  logic [PORT_W-1:0]       s2_port_q;
  logic [SET_W-1:0]        s2_set_q;
  logic [REQ_W-1:0]        s2_data_q;
  logic [ENTRY_W-1:0]      s2_entry_q;
  logic [STAT_W-1:0]       s2_status_q;
  logic [WAYS-1:0]         s2_victim_q;
  logic [SET_W-1:0]        s2_row_q;
  logic                    s2_compare;

  // S3 register and updates
  logic [3:0]              s3_op_q;
  logic                    s3_replayed_q;
  logic                    s3_leave_q;
  logic [SLOT_W-1:0]       s3_slot_q;
  logic [PORT_W-1:0]       s3_port_q;
  logic [SET_W-1:0]        s3_set_q;
  logic [REQ_W-1:0]        s3_data_q;
  logic [ENTRY_W-1:0]      s3_entry_q;
  logic [STAT_W-1:0]       s3_status_q;
  logic [WAYS-1:0]         s3_victim_q;
  logic [SET_W-1:0]        s3_row_q;
  logic                    present_q;
  logic [WAYS-1:0]         clear_ways;
  logic [WAYS-1:0]         set_ways;

  // S4 register
  logic [3:0]              s4_op_q;
  logic                    s4_leave_q;
  logic [WAYS-1:0]         s4_select_q;
  logic [SLOT_W-1:0]       s4_slot_q;
  logic [PORT_W-1:0]       s4_port_q;
  logic [REQ_W-1:0]        s4_data_q;
  logic [ENTRY_W-1:0]      s4_entry_q;
  logic [STAT_W-1:0]       s4_status_q;
  logic [SET_W-1:0]        s4_row_q;
  logic [DESC_W-1:0]       descriptor4;

  // S5 register
  logic [3:0]              s5_op_q;
  logic                    s5_leave_q;
  logic [SLOT_W-1:0]       s5_slot_q;
  logic [PORT_W-1:0]       s5_port_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REQ_W-1:0]        s5_data_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENTRY_W-1:0]      s5_entry_q;
  logic [STAT_W-1:0]       s5_status_q;
  logic [SET_W-1:0]        s5_row_q;
  logic [DESC_W-1:0]       s5_descriptor_q;
  logic [DESC_START_W:0]   s5_address_end_q;
  logic                    s5_address_high_q;

  // S6 register
  logic                    s6_valid_q;
  logic [2:0]              s6_code_q;
  logic [STAT_W-1:0]       s6_status_q;
  logic [SHIFT_W-1:0]      s6_shift_q;
  logic [PI_W-1:0]         s6_index_q;
  logic [PE_W-1:0]         s6_entry_q;
  logic [OFFS_W-1:0]       s6_offset_q;
  logic                    s6_write_q;
  logic [TAG_W-1:0]        s6_tag_q;
  logic [PORT_W-1:0]       s6_port_q;
  logic [SLOT_W-1:0]       s6_slot_q;
  logic                    scrub_last;
  logic [PIPE_BANKS-1:0]   s6_query;

  // ==========================================================================
  // Verdict input registers
  // ==========================================================================

  logic [PIPE_BANKS-1:0]         release_valid_q;
  logic [PIPE_BANKS*SLOT_W-1:0]  release_slot_q;
  logic [PIPE_BANKS-1:0]         miss_valid_q;
  logic [PIPE_BANKS*SLOT_W-1:0]  miss_slot_q;
  logic [PIPE_BANKS*PI_W-1:0]    miss_index_q;
  logic [PIPE_BANKS*SHIFT_W-1:0] miss_shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= '0;
      miss_valid_q    <= '0;
    end else begin
      release_valid_q <= pg_rel;
      miss_valid_q    <= pg_miss;
    end
  end

  always_ff @(posedge clk) begin
    release_slot_q <= pg_rel_slot;
    miss_slot_q    <= pg_miss_slot;
    miss_index_q   <= pg_miss_index;
    miss_shift_q   <= pg_miss_shift;
  end

  // ==========================================================================
  // S1 input register
  // ==========================================================================

  logic               g_replay_q;
  logic               g_descriptor_q;
  logic               g_page_q;
  logic               g_scrub_q;
  logic               g_second_q;
  logic [SLOT_W-1:0]  g_slot_q;
  logic [ENTRY_W-1:0] g_entry_q;
  logic               g_linked_q;
  logic               g_carried_q;
  logic               g_report_q;
  logic [STAT_W-1:0]  g_status_q;
  logic [SET_W-1:0]   g_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_lookup_q     <= 1'b0;
      s1_invalidate_q <= 1'b0;
      s1_grant_q      <= 1'b0;
    end else begin
      s1_lookup_q     <= lk_valid && !lk_inv;
      s1_invalidate_q <= lk_valid && lk_inv;
      s1_grant_q      <= lk_rsv;
    end
  end

  // A grant takes the request that it serves from the mirror head, and its
  // parked data from the read of the cycle before. Its set is chosen on the
  // way into the register, so the valid bits and the tag macro see a
  // registered set at S1.
  logic [SET_W-1:0] grant_set;

  assign grant_set = head_replay ? park_read[REQ_W +: SET_W] : fill_set;

  always_ff @(posedge clk) begin
    s1_set_q       <= lk_rsv ? grant_set : lk_set;
    s1_port_q      <= lk_port;
    s1_data_q      <= lk_data;
    s1_park_q      <= {park_read[REQ_W + SET_W +: PORT_W], park_read[REQ_W-1:0]};
    g_replay_q     <= head_replay;
    g_descriptor_q <= head_descriptor;
    g_page_q       <= head_page;
    g_scrub_q      <= head_scrub;
    g_second_q     <= head_second;
    g_slot_q       <= head_slot;
    g_entry_q      <= head_entry;
    g_linked_q     <= head_linked;
    g_carried_q    <= head_carried;
    g_report_q     <= head_report;
    g_status_q     <= head_status;
    g_row_q        <= head_row;
  end

  // ==========================================================================
  // S1 decode
  // ==========================================================================

  logic [3:0]         op1;
  logic               replayed1;
  logic               fill1;
  logic               fresh1;
  logic [KEY_W-1:0]   fill_key;
  logic [REQ_W-1:0]   request1;
  logic [SET_W-1:0]   set1;
  logic [PORT_W-1:0]  port1;
  logic [SLOT_W-1:0]  slot1;
  logic [ENTRY_W-1:0] entry1;
  logic [WAYS-1:0]    victim1;

  always_comb begin
    op1 = OP_NONE;
    if (s1_grant_q) begin
      if (g_replay_q) begin
        if (g_report_q) begin
          op1 = OP_REPORT;
        end else if (g_carried_q) begin
          op1 = OP_CARRIED;
        end else begin
          op1 = OP_LOOKUP;
        end
      end else if (g_descriptor_q) begin
        op1 = g_second_q ? OP_FILL_WRITE : OP_FILL_READ;
      end else if (g_page_q) begin
        op1 = g_second_q ? OP_PAGE_WRITE : OP_PAGE_READ;
      end else if (g_scrub_q) begin
        op1 = OP_SCRUB;
      end
    end else if (s1_lookup_q) begin
      op1 = OP_LOOKUP;
    end else if (s1_invalidate_q) begin
      op1 = OP_INVALIDATE;
    end
  end

  assign replayed1 = s1_grant_q && g_replay_q;
  assign fill1     = s1_grant_q && g_descriptor_q;
  assign fresh1    = !s1_grant_q && s1_lookup_q;

  // A fill slot carries the fetched key in the key field and the
  // descriptor above it.
  assign fill_key = fill_head_data[HOST_KEY_LSB +: KEY_W];

  always_comb begin
    if (replayed1) begin
      request1 = s1_park_q[REQ_W-1:0];
      port1    = s1_park_q[REQ_W +: PORT_W];
    end else if (fill1) begin
      request1 = {fill_head_data[DESC_W-1:0], fill_key};
      port1    = s1_port_q;
    end else begin
      request1 = s1_data_q;
      port1    = s1_port_q;
    end
  end

  assign set1 = s1_set_q;

  assign slot1  = s1_grant_q ? g_slot_q : candidate;
  assign entry1 = fill1 ? fill_head_entry : g_entry_q;

  // ==========================================================================
  // Set bank of the slot
  // ==========================================================================

  logic            bank1;
  logic            s2_bank;
  logic            s3_bank;
  logic            s4_bank;
  logic            s5_bank;
  logic            s6_bank;
  logic [WAYS-1:0] fill_victim1;

  if (PIPE_BANKS == 1) begin : g_one_bank
    assign bank1   = 1'b0;
    assign s2_bank = 1'b0;
    assign s3_bank = 1'b0;
    assign s4_bank = 1'b0;
    assign s5_bank = 1'b0;
    assign s6_bank = 1'b0;

    assign park_read       = bank_park_read;
    assign fill_set        = bank_fill_set;
    assign fill_head_entry = bank_fill_entry;
    assign fill_head_data  = bank_fill_data;
    assign fill_victim1    = fill_victim_q;
    assign candidate       = bank_candidate;
    assign tag_row_read    = bank_row_read;
    assign check_stale     = bank_check_stale[0];
    assign read_index      = bank_read_index;
    assign read_shift      = bank_read_shift;
    assign read_page_entry = bank_read_page_entry;
  end else begin : g_two_banks
    // A new lookup or invalidate takes its bank from the key hash, and a
    // reserved slot from the request that it serves. The bank travels
    // beside the operation, which qualifies it, so it needs no reset.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] lookup_hash;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        s1_bank_q;
    logic        g_bank_q;
    logic        s2_bank_q;
    logic        s3_bank_q;
    logic        s4_bank_q;
    logic        s5_bank_q;
    logic        s6_bank_q;

    assign lookup_hash = key_hash(lk_data[KEY_W-1:0]);

    always_ff @(posedge clk) begin
      s1_bank_q <= lookup_hash[0];
      g_bank_q  <= head_bank;
      s2_bank_q <= bank1;
      s3_bank_q <= s2_bank_q;
      s4_bank_q <= s3_bank_q;
      s5_bank_q <= s4_bank_q;
      s6_bank_q <= s5_bank_q;
    end

    assign bank1   = s1_grant_q ? g_bank_q : s1_bank_q;
    assign s2_bank = s2_bank_q;
    assign s3_bank = s3_bank_q;
    assign s4_bank = s4_bank_q;
    assign s5_bank = s5_bank_q;
    assign s6_bank = s6_bank_q;

    // Unit outputs for the slot's bank
    assign park_read       = bank_park_read[PARK_W*head_bank +: PARK_W];
    assign fill_set        = bank_fill_set[SET_W*head_bank +: SET_W];
    assign fill_head_entry = bank_fill_entry[ENTRY_W*bank1 +: ENTRY_W];
    assign fill_head_data  = bank_fill_data[FILL_W*bank1 +: FILL_W];
    assign fill_victim1    = fill_victim_q[WAYS*bank1 +: WAYS];
    assign candidate       = bank_candidate[SLOT_W*bank1 +: SLOT_W];
    assign tag_row_read    = bank_row_read[128*s2_bank +: 128];
    assign check_stale     = bank_check_stale[s2_bank];
    assign read_index      = bank_read_index[PI_W*s5_bank +: PI_W];
    assign read_shift      = bank_read_shift[SHIFT_W*s5_bank +: SHIFT_W];
    assign read_page_entry = bank_read_page_entry[PE_W*s5_bank +: PE_W];
  end

  // Only the slot's bank compares or reads, so the others give zero.
  always_comb begin
    s3_hit      = '0;
    descriptor4 = '0;
    for (int b = 0; b < PIPE_BANKS; b++) begin
      s3_hit      = s3_hit | bank_hit[WAYS*b +: WAYS];
      descriptor4 = descriptor4 | bank_descriptor[DESC_W*b +: DESC_W];
    end
  end

  // ==========================================================================
  // S2 register
  // ==========================================================================

  // The victim of the fill at the head of the queue is registered ahead of
  // its read slot. The write slot uses the victim that its read slot chose.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_victim_q <= '0;
    end else begin
      fill_victim_q <= victim;
    end
  end

  assign victim1 = (op1 == OP_FILL_WRITE) ? s2_victim_q : fill_victim1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_op_q       <= OP_NONE;
      s2_replayed_q <= 1'b0;
      s2_leave_q    <= 1'b0;
      s2_fresh_q    <= 1'b0;
      s2_victim_q   <= '0;
    end else begin
      s2_op_q       <= op1;
      s2_replayed_q <= replayed1;
      s2_leave_q    <= replayed1 && g_linked_q;
      s2_fresh_q    <= fresh1;
      s2_victim_q   <= victim1;
    end
  end

  always_ff @(posedge clk) begin
    s2_slot_q   <= slot1;
    s2_port_q   <= port1;
    s2_set_q    <= set1;
    s2_data_q   <= request1;
    s2_entry_q  <= entry1;
    s2_status_q <= g_status_q;
    s2_row_q    <= g_row_q;
  end

  // ==========================================================================
  // S1 tag access and parking write
  // ==========================================================================

  logic tag_access;
  logic tag_write;

  assign tag_access = (op1 == OP_LOOKUP) || (op1 == OP_INVALIDATE)
                   || (op1 == OP_FILL_READ) || (op1 == OP_FILL_WRITE);
  assign tag_write  = (op1 == OP_FILL_WRITE);

  // Read-modify-write of the tag row: the read slot is in S2, so its row
  // and victim are at hand when the write slot drives the macro.
  for (genvar way = 0; way < WAYS; way++) begin : g_row
    assign tag_row_write[KEY_W*way +: KEY_W] = s2_victim_q[way] ? s2_data_q[KEY_W-1:0]
                                                                : tag_row_read[KEY_W*way +: KEY_W];
  end

  logic [PARK_W-1:0] park_write;

  assign park_write = {{(PARK_W - REQ_W - SET_W - PORT_W){1'b0}}, s1_port_q, s1_set_q, s1_data_q};

  // ==========================================================================
  // S2 compare and key match
  // ==========================================================================

  logic s2_match;
  logic s2_same_key;

  assign s2_compare  = (s2_op_q == OP_LOOKUP) || (s2_op_q == OP_INVALIDATE) || (s2_op_q == OP_FILL_READ);
  assign s2_match    = (s2_op_q == OP_LOOKUP) || (s2_op_q == OP_INVALIDATE);
  assign s2_same_key = (s2_data_q[KEY_W-1:0] == s3_data_q[KEY_W-1:0]);

  // ==========================================================================
  // S3 register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_op_q       <= OP_NONE;
      s3_replayed_q <= 1'b0;
      s3_leave_q    <= 1'b0;
    end else begin
      s3_op_q       <= s2_op_q;
      s3_replayed_q <= s2_replayed_q;
      s3_leave_q    <= s2_leave_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_slot_q   <= s2_slot_q;
    s3_port_q   <= s2_port_q;
    s3_set_q    <= s2_set_q;
    s3_data_q   <= s2_data_q;
    s3_entry_q  <= s2_entry_q;
    s3_status_q <= s2_status_q;
    s3_victim_q <= s2_victim_q;
    s3_stale_q  <= check_stale;
    s3_row_q    <= s2_row_q;
  end

  // ==========================================================================
  // S3 valid bits, miss handling and descriptor access
  // ==========================================================================

  logic            lookup3;
  logic            hit3;
  logic            miss3;
  logic            invalidate3;
  logic            fill_read3;
  logic            fill_write3;
  logic            keep3;
  logic            install3;
  logic            pin3;
  logic [WAYS-1:0] descriptor_ways;
  logic [1:0]      victim_index3;
  logic [1:0]      hit_index3;
  logic [1:0]      present_way_q;
  logic [1:0]      pin_way3;

  assign lookup3     = (s3_op_q == OP_LOOKUP);
  assign hit3        = (s3_hit != '0);
  assign miss3       = lookup3 && !hit3;
  assign invalidate3 = (s3_op_q == OP_INVALIDATE);
  assign fill_read3  = (s3_op_q == OP_FILL_READ);
  assign fill_write3 = (s3_op_q == OP_FILL_WRITE);

  // The read slot clears its victim before the write slot rewrites it. When
  // the key is already present in the victim way, the line stays as it is.
  assign keep3    = hit3 && (s3_hit == s3_victim_q);
  assign install3 = fill_write3 && !present_q && !s3_stale_q;
  assign pin3     = fill_write3 && !s3_stale_q;

  always_comb begin
    hit_index3 = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (s3_hit[way]) begin
        hit_index3 = 2'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_q <= 1'b0;
    end else if (fill_read3) begin
      present_q <= hit3;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_read3) begin
      present_way_q <= hit_index3;
    end
  end

  always_comb begin
    clear_ways = '0;
    if (invalidate3) begin
      clear_ways = s3_hit;
    end else if (fill_read3 && !keep3) begin
      clear_ways = s3_victim_q;
    end
  end

  assign set_ways        = install3 ? s3_victim_q : '0;
  assign descriptor_ways = lookup3 ? s3_hit : set_ways;

  always_comb begin
    victim_index3 = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (s3_victim_q[way]) begin
        victim_index3 = 2'(way);
      end
    end
  end

  // A fill that finds its key present pins the present way for its replays
  assign pin_way3 = present_q ? present_way_q : victim_index3;

  // ==========================================================================
  // Set banks
  // ==========================================================================

  for (genvar b = 0; b < PIPE_BANKS; b++) begin : g_bank
    logic                    s1_here;
    logic                    s2_here;
    logic                    s3_here;
    logic                    s4_here;
    logic                    s5_here;
    logic                    s6_here;
    logic                    park_listed;
    logic [ENTRY_W-1:0]      park_entry;
    logic                    page_park;
    logic [SLOT_W-1:0]       page_park_slot;
    logic                    page_listed;
    logic [ENTRY_W-1:0]      page_entry;
    logic                    park_claimed;
    logic                    page_claimed;
    logic [WAYS-1:0]         pin_ways;
    logic [MISS_ENTRIES-1:0] entry_done;
    logic [MISS_ENTRIES-1:0] entry_stale;
    logic [MISS_ENTRIES-1:0] entry_error;
    logic [MISS_ENTRIES-1:0] entry_page;
    logic [ENTRY_W:0]        free_count;
    logic                    list_open;
    logic [SLOTS-1:0]        claims;
    logic                    fill_head_live;
    logic                    fill_head_page;
    logic                    fill_head_stale;
    logic [KEY_W-1:0]        fill_head_key;
    logic                    fill_error_done;
    logic                    fill_stale_done;
    logic                    fill_page_done;
    logic [SLOTS-1:0]        occupied;
    logic [SLOTS-1:0]        fresh_mask;

    assign s1_here = (bank1 == 1'(b));
    assign s2_here = (s2_bank == 1'(b));
    assign s3_here = (s3_bank == 1'(b));
    assign s4_here = (s4_bank == 1'(b));
    assign s5_here = (s5_bank == 1'(b));
    assign s6_here = (s6_bank == 1'(b));

    assign fill_write_taken[b] = (op1 == OP_FILL_WRITE) && s1_here;
    assign s6_query[b]         = s6_valid_q && s6_here;

    // Lookups behind the invalidate see the cleared valid bit, so the slot
    // taken one cycle earlier is left out of its vector.
    assign fresh_mask = (s2_fresh_q && s2_here) ? (SLOTS'(1) << s2_slot_q) : '0;

    mkc_tag_bank u_tag_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .bist_ctl      (bist_ctl),
      .bist_fail     (bist_fail_tag[b]),
      .access        (tag_access && s1_here),
      .write         (tag_write && s1_here),
      .access_set    (set1),
      .write_row     (tag_row_write),
      .read_row      (bank_row_read[128*b +: 128]),
      .compare       (s2_compare && s2_here),
      .compare_set   (s2_set_q),
      .compare_key   (s2_data_q[KEY_W-1:0]),
      .hit_q         (bank_hit[WAYS*b +: WAYS]),
      .update_set    (s3_set_q),
      .clear_ways    (clear_ways & {WAYS{s3_here}}),
      .set_ways      (set_ways & {WAYS{s3_here}}),
      .victim_set    (bank_fill_set[SET_W*b +: SET_W]),
      .victim_pinned (pin_ways),
      .victim        (victim[WAYS*b +: WAYS]),
      .victim_found  (victim_found[b])
    );

    mkc_parking_store u_parking (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .bist_ctl        (bist_ctl),
      .bist_fail       (bist_fail_parking[3*b +: 3]),
      .take            (fresh1 && s1_here),
      .write_data      (park_write),
      .candidate       (bank_candidate[SLOT_W*b +: SLOT_W]),
      .read_enable     (park_read_enable[b]),
      .read_slot       (park_read_slot),
      .read_data       (bank_park_read[PARK_W*b +: PARK_W]),
      .release_valid   (release_valid_q[b]),
      .release_slot    (release_slot_q[SLOT_W*b +: SLOT_W]),
      .occupied        (occupied)
    );

    mkc_descriptor_bank u_descriptor_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .bist_ctl    (bist_ctl),
      .bist_fail   (bist_fail_descriptor[WAYS*b +: WAYS]),
      .access_ways (descriptor_ways & {WAYS{s3_here}}),
      .write       (install3 && s3_here),
      .access_set  (s3_set_q),
      .write_data  (s3_data_q[REQ_W-1:KEY_W]),
      .read_select (s4_select_q & {WAYS{s4_here}}),
      .read_data   (bank_descriptor[DESC_W*b +: DESC_W])
    );

    mkc_miss_table u_miss_table (
      .clk             (clk),
      .rst_n           (rst_n),
      .port_rst_n      (port_rst_n),
      .match_enable    (s2_match && s2_here),
      .match_key       (s2_data_q[KEY_W-1:0]),
      .match_same_key  (s2_same_key),
      .match_slot      (s2_slot_q),
      .park_enable     (miss3 && s3_here),
      .park_key        (s3_data_q[KEY_W-1:0]),
      .park_set        (s3_set_q),
      .park_listed     (park_listed),
      .park_entry      (park_entry),
      .stale_enable    (invalidate3 && s3_here),
      .page_enable     (miss_valid_q[b]),
      .page_slot       (miss_slot_q[SLOT_W*b +: SLOT_W]),
      .page_index      (miss_index_q[PI_W*b +: PI_W]),
      .page_shift      (miss_shift_q[SHIFT_W*b +: SHIFT_W]),
      .page_park       (page_park),
      .page_park_slot  (page_park_slot),
      .page_listed     (page_listed),
      .page_entry      (page_entry),
      .list_open       (list_open),
      .claims          (claims),
      .park_claimed    (park_claimed),
      .page_claimed    (page_claimed),
      .leave_enable    (s5_leave_q && s5_here),
      .leave_entry     (s5_entry_q),
      .head_entry      (bank_fill_entry[ENTRY_W*b +: ENTRY_W]),
      .head_live       (fill_head_live),
      .head_page       (fill_head_page),
      .head_stale      (fill_head_stale),
      .head_key        (fill_head_key),
      .head_error_done (fill_error_done),
      .head_stale_done (fill_stale_done),
      .head_page_done  (fill_page_done),
      .head_page_data  (bank_fill_data[FILL_W*b +: PE_W]),
      .pin_set         (bank_fill_set[SET_W*b +: SET_W]),
      .pin_ways        (pin_ways),
      .check_entry     (s2_entry_q),
      .check_stale     (bank_check_stale[b]),
      .install_enable  (fill_write3 && s3_here),
      .install_entry   (s3_entry_q),
      .install_pin     (pin3),
      .install_way     (pin_way3),
      .read_entry      (s5_entry_q),
      .read_index      (bank_read_index[PI_W*b +: PI_W]),
      .read_shift      (bank_read_shift[SHIFT_W*b +: SHIFT_W]),
      .read_page_entry (bank_read_page_entry[PE_W*b +: PE_W]),
      .entry_done      (entry_done),
      .entry_stale     (entry_stale),
      .entry_error     (entry_error),
      .entry_page      (entry_page),
      .free_count      (free_count),
      .fetch_valid     (fetch_valid[b]),
      .fetch_ready     (fetch_ready[b]),
      .fetch_page      (fetch_page[b]),
      .fetch_entry     (fetch_entry[ENTRY_W*b +: ENTRY_W]),
      .fetch_index     (fetch_index[PI_W*b +: PI_W])
    );

    mkc_replay_engine u_replay (
      .clk              (clk),
      .rst_n            (rst_n),
      .record_enable    (fresh1 && s1_here),
      .record_slot      (bank_candidate[SLOT_W*b +: SLOT_W]),
      .record_port      (s1_port_q),
      .replay_done      (s3_replayed_q && s3_here),
      .replay_done_slot (s3_slot_q),
      .park_enable      (miss3 && s3_here),
      .park_slot        (s3_slot_q),
      .park_listed      (park_listed),
      .park_entry       (park_entry),
      .page_enable      (page_park),
      .page_slot        (page_park_slot),
      .page_listed      (page_listed),
      .page_entry       (page_entry),
      .park_claimed     (park_claimed),
      .page_claimed     (page_claimed),
      .release_enable   (release_valid_q[b]),
      .release_slot     (release_slot_q[SLOT_W*b +: SLOT_W]),
      .entry_done       (entry_done),
      .entry_stale      (entry_stale),
      .entry_error      (entry_error),
      .entry_page       (entry_page),
      .free_count       (free_count),
      .list_open        (list_open),
      .claims           (claims),
      .pick_valid       (pick_valid[b]),
      .pick_slot        (pick_slot[SLOT_W*b +: SLOT_W]),
      .pick_port        (pick_port[PORT_W*b +: PORT_W]),
      .pick_linked      (pick_linked[b]),
      .pick_entry       (pick_entry[ENTRY_W*b +: ENTRY_W]),
      .pick_carried     (pick_carried[b]),
      .pick_report      (pick_report[b]),
      .pick_status      (pick_status[STAT_W*b +: STAT_W]),
      .pick_accept      (pick_accept[b])
    );

    mkc_fill_engine u_fill (
      .clk                (clk),
      .rst_n              (rst_n),
      .port_rst_n         (port_rst_n),
      .fill_valid         (fill_valid[b]),
      .fill_entry         (fill_entry[ENTRY_W*b +: ENTRY_W]),
      .fill_error         (fill_error[b]),
      .fill_data          (fill_data[FILL_W*b +: FILL_W]),
      .fill_ready         (fill_ready[b]),
      .head_entry         (bank_fill_entry[ENTRY_W*b +: ENTRY_W]),
      .head_data          (bank_fill_data[FILL_W*b +: FILL_W]),
      .head_set           (bank_fill_set[SET_W*b +: SET_W]),
      .head_live          (fill_head_live),
      .head_page          (fill_head_page),
      .head_stale         (fill_head_stale),
      .head_key           (fill_head_key),
      .head_victim_found  (victim_found[b]),
      .head_error_done    (fill_error_done),
      .head_stale_done    (fill_stale_done),
      .head_page_done     (fill_page_done),
      .descriptor_request (descriptor_request[b]),
      .descriptor_accept  (descriptor_accept[b]),
      .page_request       (page_request[b]),
      .page_accept        (page_accept[b]),
      .write_taken        (fill_write_taken[b])
    );

    mkc_inflight_table u_inflight (
      .clk           (clk),
      .rst_n         (rst_n),
      .port_rst_n    (port_rst_n),
      .add_enable    (invalidate3 && s3_here),
      .add_id        (s3_data_q[INV_ID_LSB +: INVID_W]),
      .add_slots     (occupied & ~fresh_mask),
      .release_valid (release_valid_q[b]),
      .release_slot  (release_slot_q[SLOT_W*b +: SLOT_W]),
      .scrub_request (scrub_request[b]),
      .scrub_accept  (scrub_accept[b]),
      .scrub_last    (scrub_last && s6_here),
      .invd_valid    (invd_valid[b]),
      .invd_id       (invd_id[INVID_W*b +: INVID_W]),
      .invd_credit   (invd_credit[b])
    );
  end

  // ==========================================================================
  // Slot requests of the pipe
  // ==========================================================================

  mkc_slot_request u_slot_request (
    .clk                (clk),
    .rst_n              (rst_n),
    .port_rst_n         (port_rst_n),
    .descriptor_request (descriptor_request),
    .descriptor_accept  (descriptor_accept),
    .page_request       (page_request),
    .page_entry         (bank_fill_entry),
    .page_accept        (page_accept),
    .replay_request     (pick_valid),
    .replay_slot        (pick_slot),
    .replay_port        (pick_port),
    .replay_linked      (pick_linked),
    .replay_entry       (pick_entry),
    .replay_carried     (pick_carried),
    .replay_report      (pick_report),
    .replay_status      (pick_status),
    .replay_accept      (pick_accept),
    .scrub_request      (scrub_request),
    .scrub_accept       (scrub_accept),
    .rsv_valid          (rsv_valid),
    .rsv_pair           (rsv_pair),
    .rsv_replay         (rsv_replay),
    .rsv_port           (rsv_port),
    .grant              (lk_rsv),
    .head_replay        (head_replay),
    .head_descriptor    (head_descriptor),
    .head_page          (head_page),
    .head_scrub         (head_scrub),
    .head_second        (head_second),
    .head_slot          (head_slot),
    .head_entry         (head_entry),
    .head_linked        (head_linked),
    .head_carried       (head_carried),
    .head_report        (head_report),
    .head_status        (head_status),
    .head_row           (head_row),
    .head_bank          (head_bank),
    .park_read          (park_read_enable),
    .park_slot          (park_read_slot)
  );

  // ==========================================================================
  // S4 register
  // ==========================================================================

  logic [3:0]         op3_out;

  // Lookups that parked, invalidates and descriptor fills end at S3.
  always_comb begin
    op3_out = s3_op_q;
    if (miss3 || invalidate3 || fill_read3 || fill_write3) begin
      op3_out = OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_op_q     <= OP_NONE;
      s4_leave_q  <= 1'b0;
      s4_select_q <= '0;
    end else begin
      s4_op_q     <= op3_out;
      s4_leave_q  <= s3_leave_q;
      s4_select_q <= lookup3 ? s3_hit : '0;
    end
  end

  always_ff @(posedge clk) begin
    s4_slot_q   <= s3_slot_q;
    s4_port_q   <= s3_port_q;
    s4_data_q   <= s3_data_q;
    s4_entry_q  <= s3_entry_q;
    s4_status_q <= s3_status_q;
    s4_row_q    <= s3_row_q;
  end

  // ==========================================================================
  // S4 descriptor read and address end
  // ==========================================================================

  // The address bits above 48 and the carry out of the end sum fold into one
  // flag at S4, so that the S5 compares stay at 49 bits.
  logic [VA_W-1:0]         address4;
  logic [LEN_W-1:0]        length4;
  logic [DESC_START_W+1:0] address_end4;
  logic                    address_high4;

  assign address4      = s4_data_q[REQ_VA_LSB +: VA_W];
  assign length4       = s4_data_q[REQ_LEN_LSB +: LEN_W];
  assign address_end4  = {1'b0, address4[DESC_START_W:0]}
                       + (DESC_START_W + 2)'((length4 == '0) ? LEN_W'(1) : length4);
  assign address_high4 = (address4[VA_W-1:DESC_START_W+1] != '0) || address_end4[DESC_START_W+1];

  // ==========================================================================
  // S5 register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_op_q    <= OP_NONE;
      s5_leave_q <= 1'b0;
    end else begin
      s5_op_q    <= s4_op_q;
      s5_leave_q <= s4_leave_q;
    end
  end

  always_ff @(posedge clk) begin
    s5_slot_q         <= s4_slot_q;
    s5_port_q         <= s4_port_q;
    s5_data_q         <= s4_data_q;
    s5_entry_q        <= s4_entry_q;
    s5_status_q       <= s4_status_q;
    s5_row_q          <= s4_row_q;
    s5_descriptor_q   <= descriptor4;
    s5_address_end_q  <= address_end4[DESC_START_W:0];
    s5_address_high_q <= address_high4;
  end

  // ==========================================================================
  // S5 checks
  // ==========================================================================

  logic [DESC_START_W:0] address5;
  logic [ACC_W-1:0]      access5;
  logic [STAT_W-1:0]     check_status;

  assign address5 = s5_data_q[REQ_VA_LSB +: DESC_START_W + 1];
  assign access5  = s5_data_q[REQ_ACC_LSB +: ACC_W];

  mkc_descriptor_check u_check (
    .address       (address5),
    .address_high  (s5_address_high_q),
    .address_end   (s5_address_end_q),
    .domain        (s5_data_q[REQ_PD_LSB +: PD_W]),
    .access        (access5),
    .region_start  (s5_descriptor_q[DESC_START_LSB +: DESC_START_W]),
    .region_length (s5_descriptor_q[DESC_LEN_LSB +: DESC_LEN_W]),
    .region_domain (s5_descriptor_q[DESC_PD_LSB +: PD_W]),
    .region_rights (s5_descriptor_q[DESC_RIGHT_LSB +: ACC_W]),
    .status        (check_status)
  );

  logic              valid5;
  logic [2:0]        code5;
  logic [STAT_W-1:0] status5;
  logic              lookup5;

  assign lookup5 = (s5_op_q == OP_LOOKUP);

  always_comb begin
    valid5  = 1'b1;
    code5   = PG_RESULT;
    status5 = ST_OK;
    case (s5_op_q)
      OP_LOOKUP: begin
        code5   = (check_status == ST_OK) ? PG_LOOKUP : PG_RESULT;
        status5 = check_status;
      end
      OP_REPORT: begin
        code5   = PG_RESULT;
        status5 = s5_status_q;
      end
      OP_CARRIED: begin
        code5 = PG_CARRIED;
      end
      OP_PAGE_READ: begin
        code5 = PG_READ;
      end
      OP_PAGE_WRITE: begin
        code5 = PG_WRITE;
      end
      OP_SCRUB: begin
        code5 = PG_SCRUB;
      end
      default: begin
        valid5 = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // S6 register
  // ==========================================================================

  logic [PI_W-1:0] lookup_index;

  mkc_page_index u_page_index (
    .clk          (clk),
    .address_page (address5[DESC_START_W:12]),
    .start_page   (s5_descriptor_q[DESC_START_LSB + 12 +: 36]),
    .shift        (s5_descriptor_q[DESC_SHIFT_LSB +: SHIFT_W]),
    .table_base   (s5_descriptor_q[DESC_BASE_LSB +: DESC_BASE_W]),
    .index        (lookup_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid_q <= 1'b0;
    end else begin
      s6_valid_q <= valid5;
    end
  end

  always_ff @(posedge clk) begin
    s6_code_q         <= code5;
    s6_status_q       <= status5;
    s6_shift_q        <= lookup5 ? s5_descriptor_q[DESC_SHIFT_LSB +: SHIFT_W] : read_shift;
    s6_index_q        <= (s5_op_q == OP_SCRUB) ? {{(PI_W - SET_W){1'b0}}, s5_row_q} : read_index;
    s6_entry_q        <= read_page_entry;
    s6_offset_q       <= address5[OFFS_W-1:0];
    s6_write_q        <= access5[ACC_LOCAL_WRITE] || access5[ACC_REMOTE_WRITE] || access5[ACC_ATOMIC];
    s6_tag_q          <= s5_data_q[REQ_TAG_LSB +: TAG_W];
    s6_port_q         <= s5_port_q;
    s6_slot_q         <= s5_slot_q;
  end

  // ==========================================================================
  // S6 page index and query register
  // ==========================================================================

  logic            result6;
  logic            carries6;


  assign result6  = (s6_code_q == PG_LOOKUP) || (s6_code_q == PG_RESULT) || (s6_code_q == PG_CARRIED);
  assign carries6 = (s6_code_q == PG_CARRIED) || (s6_code_q == PG_READ) || (s6_code_q == PG_WRITE);

  logic [PIPE_BANKS-1:0] pg_valid_q;
  logic [2:0]         pg_op_q;
  logic [PI_W-1:0]    pg_index_q;
  logic [PE_W-1:0]    pg_entry_q;
  logic [OFFS_W-1:0]  pg_offset_q;
  logic [SHIFT_W-1:0] pg_shift_q;
  logic               pg_write_q;
  logic [STAT_W-1:0]  pg_status_q;
  logic [TAG_W-1:0]   pg_tag_q;
  logic [PORT_W-1:0]  pg_port_q;
  logic [SLOT_W-1:0]  pg_slot_q;

  // Fields that an operation does not use are sent as zero, so no output
  // carries data left from a slot type that leaves them unset.
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      pg_valid_q  <= '0;
      pg_op_q     <= '0;
      pg_index_q  <= '0;
      pg_entry_q  <= '0;
      pg_offset_q <= '0;
      pg_shift_q  <= '0;
      pg_write_q  <= 1'b0;
      pg_status_q <= '0;
      pg_tag_q    <= '0;
      pg_port_q   <= '0;
      pg_slot_q   <= '0;
    end else begin
      pg_valid_q <= s6_query;
      if (s6_valid_q) begin
        pg_op_q     <= s6_code_q;
        pg_index_q  <= (s6_code_q == PG_LOOKUP) ? lookup_index
                     : (carries6 || (s6_code_q == PG_SCRUB)) ? s6_index_q : '0;
        pg_entry_q  <= carries6 ? s6_entry_q : '0;
        pg_offset_q <= result6 ? s6_offset_q : '0;
        pg_shift_q  <= ((s6_code_q == PG_LOOKUP) || carries6) ? s6_shift_q : '0;
        pg_write_q  <= ((s6_code_q == PG_LOOKUP) || (s6_code_q == PG_CARRIED)) && s6_write_q;
        pg_status_q <= s6_status_q;
        pg_tag_q    <= result6 ? s6_tag_q : '0;
        pg_port_q   <= result6 ? s6_port_q : '0;
        pg_slot_q   <= result6 ? s6_slot_q : '0;
      end
    end
  end

  assign pg_valid  = pg_valid_q;
  assign pg_op     = pg_op_q;
  assign pg_index  = pg_index_q;
  assign pg_entry  = pg_entry_q;
  assign pg_offset = pg_offset_q;
  assign pg_shift  = pg_shift_q;
  assign pg_write  = pg_write_q;
  assign pg_status = pg_status_q;
  assign pg_tag    = pg_tag_q;
  assign pg_port   = pg_port_q;
  assign pg_slot   = pg_slot_q;

  assign scrub_last = s6_valid_q && (s6_code_q == PG_SCRUB) && (s6_index_q[SET_W-1:0] == '1);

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
      assert (!(s1_grant_q && (s1_lookup_q || s1_invalidate_q)))
        else $error("slot grant and new lookup in one slot");
      assert (!(op1 == OP_FILL_READ) || victim_found[bank1])
        else $error("descriptor fill with every way of set %0d pinned", fill_set);
      assert (!(op1 == OP_FILL_WRITE) || (s2_op_q == OP_FILL_READ))
        else $error("fill write slot not behind its read slot");
      assert (!(op1 == OP_FILL_READ) || (((s2_op_q != OP_FILL_WRITE) || (s2_bank != bank1))
                                       && ((s3_op_q != OP_FILL_WRITE) || (s3_bank != bank1))))
        else $error("fill read slot closer than two slots behind a fill write slot of its bank");
    end
  end
`endif

endmodule
