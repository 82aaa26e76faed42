// ----------------------------------------------------------------------------
// mkc_top_rsv_sched.sv
// Slot-request queues and replay arbitration before T3
// ----------------------------------------------------------------------------

module mkc_top_rsv_sched
  import mkc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [NPIPE-1:0]               rsv_valid,
  input  logic [NPIPE-1:0]               rsv_pair,
  input  logic [NPIPE-1:0]               rsv_replay,
  input  logic [NPIPE-1:0][PORT_W-1:0]   rsv_port,
  output logic [NPIPE-1:0]               slot,
  output logic [PORTS-1:0]               port_block
);

  localparam int ITEM_W = PORTS + 2;

  // ==========================================================================
  // Queues of slot requests
  // ==========================================================================

  logic [NPIPE-1:0]             head_valid;
  logic [NPIPE-1:0]             head_pair;
  logic [NPIPE-1:0]             head_replay;
  logic [NPIPE-1:0][PORTS-1:0]  head_port;
  logic [NPIPE-1:0]             take;
  logic [NPIPE-1:0][ITEM_W-1:0] head_item;

  for (genvar p = 0; p < NPIPE; p++) begin : g_queue
    // The port is kept one-hot so that the replay arbiters need no decoder.
    mkc_top_shift_queue #(
      .WIDTH (ITEM_W),
      .DEPTH (RSV_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (rsv_valid[p]),
      .push_data  ({rsv_pair[p], rsv_replay[p], PORTS'(1) << rsv_port[p]}),
      .pop        (take[p]),
      .head_valid (head_valid[p]),
      .head_data  (head_item[p])
    );

    assign head_pair[p]   = head_item[p][ITEM_W-1];
    assign head_replay[p] = head_item[p][ITEM_W-2];
    assign head_port[p]   = head_item[p][PORTS-1:0];
  end

  // ==========================================================================
  // Pair second slots
  // ==========================================================================

  // The second slot of a pair follows its first in the next cycle, so that
  // pipe takes no other request while it is pending.
  logic [NPIPE-1:0] slot_q;
  logic [NPIPE-1:0] first_q;
  logic [NPIPE-1:0] second;
  logic [NPIPE-1:0] offer;

  assign second = slot_q & first_q;
  assign offer  = head_valid & ~second;

  // ==========================================================================
  // Replay arbitration by result port
  // ==========================================================================

  logic [PORTS-1:0][NPIPE-1:0] replay_request;
  logic [PORTS-1:0][NPIPE-1:0] replay_grant;
  logic [NPIPE-1:0]            replay_win;
  logic [PORTS-1:0]            block_next;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      for (int p = 0; p < NPIPE; p++) begin
        replay_request[q][p] = offer[p] & head_replay[p] & head_port[p][q];
      end
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_port
    mkc_top_rr_arb #(
      .N (NPIPE)
    ) u_arb (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (replay_request[q]),
      .advance (1'b1),
      .grant   (replay_grant[q])
    );

    assign block_next[q] = |replay_grant[q];
  end

  always_comb begin
    replay_win = '0;
    for (int q = 0; q < PORTS; q++) begin
      replay_win = replay_win | replay_grant[q];
    end
  end

  // ==========================================================================
  // Slot decision for the next cycle
  // ==========================================================================

  assign take = offer & (~head_replay | replay_win);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q       <= '0;
      first_q      <= '0;
      port_block   <= '0;
    end else begin
      slot_q       <= second | take;
      first_q      <= take & head_pair;
      port_block   <= block_next;
    end
  end

  assign slot = slot_q;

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

  for (genvar p = 0; p < NPIPE; p++) begin : g_check
    pair_not_replay : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      rsv_valid[p] |-> !(rsv_pair[p] && rsv_replay[p]));
  end
`endif

endmodule
