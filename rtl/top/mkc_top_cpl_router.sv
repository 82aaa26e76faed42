// ----------------------------------------------------------------------------
// mkc_top_cpl_router.sv
// Completion router from the DMA engine to the set banks
// ----------------------------------------------------------------------------

module mkc_top_cpl_router
  import mkc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           enable,
  input  logic                           generation,
  input  logic                           quarantine,

  input  logic                           cpl_tvalid,
  output logic                           cpl_tready,
  // The host entry is 64 bytes, and only its first 20 carry a descriptor,
  // key or page entry.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CPL_W-1:0]               cpl_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                           cpl_tlast,
  input  logic [TID_W-1:0]               cpl_tid,
  input  logic                           cpl_tuser,

  input  logic [NBANK-1:0]               fill_ready,
  output logic [NBANK-1:0]               fill_valid,
  output logic [SLICES-1:0][ENTRY_W-1:0] fill_entry,
  output logic [SLICES-1:0]              fill_error,
  output logic [SLICES-1:0][FILL_W-1:0]  fill_data
);

  localparam int BANK_W = $clog2(NBANK);
  localparam int ITEM_W = FILL_W + TID_W + 2;

  // ==========================================================================
  // Input skid at the east edge
  // ==========================================================================

  logic              edge_valid;
  logic [ITEM_W-1:0] edge_item;
  logic              route_ready;

  mkc_top_skid #(
    .WIDTH (ITEM_W)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (enable),
    .in_valid  (cpl_tvalid),
    .in_ready  (cpl_tready),
    .in_data   ({cpl_tuser, cpl_tlast, cpl_tid, cpl_tdata[FILL_W-1:0]}),
    .out_valid (edge_valid),
    .out_ready (route_ready),
    .out_data  (edge_item)
  );

  // ==========================================================================
  // Route queue in the spine
  // ==========================================================================

  // The queue stands between the slices, so that the fill_ready pins reach
  // the pop over a short wire. Its ready is a register of its own, high
  // while the spare is empty, and crosses to the east edge alone. The head
  // is a register, so the fill registers load from flops.
  logic              head_valid;
  logic [FILL_W-1:0] head_data;
  logic [TID_W-1:0]  head_tid;
  logic              head_last;
  logic              head_user;
  logic              pop;

  mkc_top_skid #(
    .WIDTH (ITEM_W)
  ) u_route (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (1'b1),
    .in_valid  (edge_valid),
    .in_ready  (route_ready),
    .in_data   (edge_item),
    .out_valid (head_valid),
    .out_ready (pop),
    .out_data  ({head_user, head_last, head_tid, head_data})
  );

  // ==========================================================================
  // Route or discard
  // ==========================================================================

  // Completions of an older generation and every completion in the
  // quarantine are taken and dropped.
  //
  // fill_ready is registered here, because the slices stand far from this
  // queue, so the router sees it two cycles late. A bank then gets no beat
  // in the cycle after its last one, which leaves at most two beats that
  // its fill_ready has not counted, as many as its high level promises.
  logic [BANK_W-1:0] target;
  logic              stale;
  logic              deliver;
  logic [NBANK-1:0]  ready_seen;
  logic [NBANK-1:0]  sent;
  logic [NBANK-1:0]  open_to;

  assign open_to = ready_seen & ~sent;
  assign target  = head_tid[ENTRY_W +: BANK_W];
  assign stale   = quarantine | (head_tid[TID_GEN] != generation);
  assign deliver = head_valid & ~stale & open_to[target];
  assign pop     = head_valid & (stale | open_to[target]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      sent       <= '0;
    end else begin
      ready_seen <= fill_ready;
      sent       <= {NBANK{deliver}} & (NBANK'(1) << target);
    end
  end

  // ==========================================================================
  // Fill registers beside each slice
  // ==========================================================================

  // Data loads every cycle, since only the valid of the target bank rises.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [BANKS-1:0]   valid;
    logic [ENTRY_W-1:0] entry;
    logic               error;
    logic [FILL_W-1:0]  data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          valid[b] <= deliver & (target == BANK_W'(s * BANKS + b));
        end
      end
    end

    always_ff @(posedge clk) begin
      data  <= head_data;
      entry <= head_tid[ENTRY_W-1:0];
      error <= head_user | ~head_last;
    end

    assign fill_valid[s*BANKS +: BANKS] = valid;
    assign fill_entry[s]                = entry;
    assign fill_error[s]                = error;
    assign fill_data[s]                 = data;
  end

endmodule
