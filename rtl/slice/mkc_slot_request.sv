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

  // Sources, highest priority first
  input  logic               descriptor_request,
  output logic               descriptor_accept,
  input  logic               page_request,
  input  logic [ENTRY_W-1:0] page_entry,
  output logic               page_accept,
  input  logic               replay_request,
  input  logic [SLOT_W-1:0]  replay_slot,
  input  logic [PORT_W-1:0]  replay_port,
  input  logic               replay_linked,
  input  logic [ENTRY_W-1:0] replay_entry,
  input  logic               replay_carried,
  input  logic               replay_report,
  input  logic [STAT_W-1:0]  replay_status,
  output logic               replay_accept,
  input  logic               scrub_request,
  output logic               scrub_accept,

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

  // Parking read for the request that the next grant serves
  output logic               park_read,
  output logic [SLOT_W-1:0]  park_slot
);

  localparam int POINT_W = $clog2(RSV_DEPTH);

  logic head_valid;

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  logic [POINT_W:0] count_q;
  logic             room;
  logic             issue;

  assign room              = (count_q != (POINT_W + 1)'(RSV_DEPTH));
  assign descriptor_accept = room && descriptor_request;
  assign page_accept       = room && page_request && !descriptor_request;
  assign replay_accept     = room && replay_request && !descriptor_request && !page_request;
  assign scrub_accept      = room && scrub_request && !descriptor_request && !page_request
                          && !replay_request;
  assign issue             = descriptor_accept || page_accept || replay_accept || scrub_accept;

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
      rsv_pair_q   <= descriptor_accept || page_accept;
      rsv_replay_q <= replay_accept;
      rsv_port_q   <= replay_accept ? replay_port : '0;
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
  logic [SET_W-1:0]   row_q;
  logic               pop;

  always_ff @(posedge clk) begin
    if (issue) begin
      kind_replay_q[write_q]     <= replay_accept;
      kind_descriptor_q[write_q] <= descriptor_accept;
      kind_page_q[write_q]       <= page_accept;
      kind_scrub_q[write_q]      <= scrub_accept;
      slot_q[write_q]            <= replay_slot;
      entry_q[write_q]           <= page_accept ? page_entry : replay_entry;
      linked_q[write_q]          <= replay_linked;
      carried_q[write_q]         <= replay_carried;
      report_q[write_q]          <= replay_report;
      status_q[write_q]          <= replay_status;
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
        row_q <= row_q + 1'b1;
      end
    end
  end

  assign head_valid      = (count_q != '0);

  // The parking read runs one cycle ahead of the S1 register. A grant seen
  // now takes its data from the read of the last cycle, so the read moves
  // on to the request behind it. lk_rsv drives this select directly, which
  // is the one slice input that meets logic before a register.
  logic [POINT_W-1:0] next_entry;

  assign next_entry    = (head_pair && !second_q) ? read_q : read_q + 1'b1;
  assign park_read = head_valid;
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
  assign head_row        = row_q;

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
