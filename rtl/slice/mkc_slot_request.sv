// ----------------------------------------------------------------------------
// mkc_slot_request.sv
// Reserved slot requests and their grant order
// ----------------------------------------------------------------------------

module mkc_slot_request
  import mkc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,

  // Sources of each set bank, highest priority first
  input  logic [PIPE_BANKS-1:0]         descriptor_request,
  output logic [PIPE_BANKS-1:0]         descriptor_accept,
  input  logic [PIPE_BANKS-1:0]         page_request,
  input  logic [PIPE_BANKS*ENTRY_W-1:0] page_entry,
  output logic [PIPE_BANKS-1:0]         page_accept,
  input  logic [PIPE_BANKS-1:0]         replay_request,
  input  logic [PIPE_BANKS*SLOT_W-1:0]  replay_slot,
  input  logic [PIPE_BANKS*PORT_W-1:0]  replay_port,
  input  logic [PIPE_BANKS-1:0]         replay_linked,
  input  logic [PIPE_BANKS*ENTRY_W-1:0] replay_entry,
  input  logic [PIPE_BANKS-1:0]         replay_carried,
  input  logic [PIPE_BANKS-1:0]         replay_report,
  input  logic [PIPE_BANKS*STAT_W-1:0]  replay_status,
  output logic [PIPE_BANKS-1:0]         replay_accept,
  input  logic [PIPE_BANKS-1:0]         scrub_request,
  output logic [PIPE_BANKS-1:0]         scrub_accept,

  // Requests to the crossbar
  output logic               rsv_valid,
  output logic               rsv_pair,
  output logic               rsv_replay,
  output logic [PORT_W-1:0]  rsv_port,

  // Grant seen on lk_rsv and the request that it serves
  input  logic               grant,
  output logic               head_replay,
  output logic               head_descriptor,
  output logic               head_page,
  output logic               head_scrub,
  output logic               head_second,
  output logic [SLOT_W-1:0]  head_slot,
  output logic [ENTRY_W-1:0] head_entry,
  output logic               head_linked,
  output logic               head_carried,
  output logic               head_report,
  output logic [STAT_W-1:0]  head_status,
  output logic [SET_W-1:0]   head_row,
  output logic               head_bank,

  // Parking read for the request that the next grant serves
  output logic [PIPE_BANKS-1:0] park_read,
  output logic [SLOT_W-1:0]     park_slot
);

  localparam int POINT_W = $clog2(RSV_DEPTH);

  logic head_valid;

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  logic [POINT_W:0] count_q;
  logic             room;
  logic             issue;

  // Source taken in this cycle
  logic               take_descriptor;
  logic               take_page;
  logic               take_replay;
  logic               take_scrub;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               take_bank;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENTRY_W-1:0] take_page_entry;
  logic [SLOT_W-1:0]  take_slot;
  logic [PORT_W-1:0]  take_port;
  logic               take_linked;
  logic [ENTRY_W-1:0] take_entry;
  logic               take_carried;
  logic               take_report;
  logic [STAT_W-1:0]  take_status;

  assign room = (count_q != (POINT_W + 1)'(RSV_DEPTH));

  if (PIPE_BANKS == 1) begin : g_one_bank
    assign take_descriptor   = room && descriptor_request[0];
    assign take_page         = room && page_request[0] && !descriptor_request[0];
    assign take_replay       = room && replay_request[0] && !descriptor_request[0] && !page_request[0];
    assign take_scrub        = room && scrub_request[0] && !descriptor_request[0] && !page_request[0]
                            && !replay_request[0];
    assign take_bank         = 1'b0;
    assign take_page_entry   = page_entry;
    assign take_slot         = replay_slot;
    assign take_port         = replay_port;
    assign take_linked       = replay_linked[0];
    assign take_entry        = replay_entry;
    assign take_carried      = replay_carried[0];
    assign take_report       = replay_report[0];
    assign take_status       = replay_status;
    assign descriptor_accept = take_descriptor;
    assign page_accept       = take_page;
    assign replay_accept     = take_replay;
    assign scrub_accept      = take_scrub;
  end else begin : g_two_banks
    // Within a class the bank that was not taken last goes first, so one
    // busy bank cannot hold back the other.
    logic       last_q;
    logic [3:0] any;
    logic [3:0] bank;

    assign any[0] = |descriptor_request;
    assign any[1] = |page_request;
    assign any[2] = |replay_request;
    assign any[3] = |scrub_request;

    assign bank[0] = descriptor_request[1] && (!descriptor_request[0] || !last_q);
    assign bank[1] = page_request[1] && (!page_request[0] || !last_q);
    assign bank[2] = replay_request[1] && (!replay_request[0] || !last_q);
    assign bank[3] = scrub_request[1] && (!scrub_request[0] || !last_q);

    assign take_descriptor = room && any[0];
    assign take_page       = room && any[1] && !any[0];
    assign take_replay     = room && any[2] && !any[0] && !any[1];
    assign take_scrub      = room && any[3] && !any[0] && !any[1] && !any[2];

    always_comb begin
      take_bank = bank[3];
      if (any[0]) begin
        take_bank = bank[0];
      end else if (any[1]) begin
        take_bank = bank[1];
      end else if (any[2]) begin
        take_bank = bank[2];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_q <= 1'b0;
      end else if (issue) begin
        last_q <= take_bank;
      end
    end

    assign take_page_entry = page_entry[ENTRY_W*bank[1] +: ENTRY_W];
    assign take_slot       = replay_slot[SLOT_W*bank[2] +: SLOT_W];
    assign take_port       = replay_port[PORT_W*bank[2] +: PORT_W];
    assign take_linked     = replay_linked[bank[2]];
    assign take_entry      = replay_entry[ENTRY_W*bank[2] +: ENTRY_W];
    assign take_carried    = replay_carried[bank[2]];
    assign take_report     = replay_report[bank[2]];
    assign take_status     = replay_status[STAT_W*bank[2] +: STAT_W];

    for (genvar b = 0; b < PIPE_BANKS; b++) begin : g_accept
      assign descriptor_accept[b] = take_descriptor && (bank[0] == 1'(b));
      assign page_accept[b]       = take_page && (bank[1] == 1'(b));
      assign replay_accept[b]     = take_replay && (bank[2] == 1'(b));
      assign scrub_accept[b]      = take_scrub && (bank[3] == 1'(b));
    end
  end

  assign issue = take_descriptor || take_page || take_replay || take_scrub;

  logic              rsv_valid_q;
  logic              rsv_pair_q;
  logic              rsv_replay_q;
  logic [PORT_W-1:0] rsv_port_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      rsv_valid_q  <= 1'b0;
      rsv_pair_q   <= 1'b0;
      rsv_replay_q <= 1'b0;
      rsv_port_q   <= '0;
    end else begin
      rsv_valid_q  <= issue;
      rsv_pair_q   <= take_descriptor || take_page;
      rsv_replay_q <= take_replay;
      rsv_port_q   <= take_replay ? take_port : '0;
    end
  end

  assign rsv_valid  = rsv_valid_q;
  assign rsv_pair   = rsv_pair_q;
  assign rsv_replay = rsv_replay_q;
  assign rsv_port   = rsv_port_q;

  // ==========================================================================
  // Mirror of the crossbar queue
  // ==========================================================================

  logic               kind_replay_q     [RSV_DEPTH];
  logic               kind_descriptor_q [RSV_DEPTH];
  logic               kind_page_q       [RSV_DEPTH];
  logic               kind_scrub_q      [RSV_DEPTH];
  logic [SLOT_W-1:0]  slot_q            [RSV_DEPTH];
  logic [ENTRY_W-1:0] entry_q           [RSV_DEPTH];
  logic               linked_q          [RSV_DEPTH];
  logic               carried_q         [RSV_DEPTH];
  logic               report_q          [RSV_DEPTH];
  logic [STAT_W-1:0]  status_q          [RSV_DEPTH];
  logic [POINT_W-1:0] write_q;
  logic [POINT_W-1:0] read_q;
  logic               second_q;
  logic [PIPE_BANKS*SET_W-1:0] row_q;
  logic [PIPE_BANKS*SET_W-1:0] row_next;
  logic               pop;

  always_ff @(posedge clk) begin
    if (issue) begin
      kind_replay_q[write_q]     <= take_replay;
      kind_descriptor_q[write_q] <= take_descriptor;
      kind_page_q[write_q]       <= take_page;
      kind_scrub_q[write_q]      <= take_scrub;
      slot_q[write_q]            <= take_slot;
      entry_q[write_q]           <= take_page ? take_page_entry : take_entry;
      linked_q[write_q]          <= take_linked;
      carried_q[write_q]         <= take_carried;
      report_q[write_q]          <= take_report;
      status_q[write_q]          <= take_status;
    end
  end

  // A pair is served by two grants in consecutive cycles and leaves the
  // mirror at the second.
  logic head_pair;

  assign head_pair = kind_descriptor_q[read_q] || kind_page_q[read_q];
  assign pop       = grant && (!head_pair || second_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q  <= '0;
      read_q   <= '0;
      count_q  <= '0;
      second_q <= 1'b0;
      row_q    <= '0;
    end else begin
      if (issue) begin
        write_q <= write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_q + (POINT_W + 1)'(issue) - (POINT_W + 1)'(pop);
      if (grant) begin
        second_q <= head_pair && !second_q;
      end
      if (grant && kind_scrub_q[read_q]) begin
        row_q <= row_next;
      end
    end
  end

  assign head_valid      = (count_q != '0);

  // The parking read runs one cycle ahead of the S1 register. A grant seen
  // now takes its data from the read of the last cycle, so the read moves
  // on to the request behind it. lk_rsv drives this select directly, which
  // is the one slice input that meets logic before a register.
  logic [POINT_W-1:0] next_entry;
  logic               read_bank;

  assign next_entry    = (head_pair && !second_q) ? read_q : read_q + 1'b1;
  assign park_slot = grant ? slot_q[next_entry] : slot_q[read_q];
  assign head_replay     = head_valid && kind_replay_q[read_q];
  assign head_descriptor = head_valid && kind_descriptor_q[read_q];
  assign head_page       = head_valid && kind_page_q[read_q];
  assign head_scrub      = head_valid && kind_scrub_q[read_q];
  assign head_second     = second_q;
  assign head_slot       = slot_q[read_q];
  assign head_entry      = entry_q[read_q];
  assign head_linked     = linked_q[read_q];
  assign head_carried    = carried_q[read_q];
  assign head_report     = report_q[read_q];
  assign head_status     = status_q[read_q];

  // Set bank of each queued request, and the bank whose parking store the
  // read runs in
  if (PIPE_BANKS == 1) begin : g_one_bank_mirror
    assign head_bank = 1'b0;
    assign read_bank = 1'b0;
    assign head_row  = row_q;
    assign row_next  = row_q + 1'b1;
  end else begin : g_two_banks_mirror
    logic bank_q [RSV_DEPTH];

    always_ff @(posedge clk) begin
      if (issue) begin
        bank_q[write_q] <= take_bank;
      end
    end

    assign head_bank = bank_q[read_q];
    assign read_bank = grant ? bank_q[next_entry] : bank_q[read_q];
    assign head_row  = row_q[SET_W*head_bank +: SET_W];

    always_comb begin
      row_next = row_q;
      row_next[SET_W*head_bank +: SET_W] = head_row + 1'b1;
    end
  end

  for (genvar b = 0; b < PIPE_BANKS; b++) begin : g_read
    assign park_read[b] = head_valid && (read_bank == 1'(b));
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
      assert (!grant || head_valid)
        else $error("slot grant with no slot request outstanding");
    end
  end
`endif

endmodule
