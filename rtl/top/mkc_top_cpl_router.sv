// ----------------------------------------------------------------------------
// mkc_top_cpl_router.sv
// Completion router from the DMA engine to the pipes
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

  input  logic [NPIPE-1:0]               fill_ready,
  output logic [NPIPE-1:0]               fill_valid,
  output logic [SLICES-1:0][ENTRY_W-1:0] fill_entry,
  output logic [SLICES-1:0]              fill_error,
  output logic [SLICES-1:0][FILL_W-1:0]  fill_data
);

  localparam int PIPE_W = $clog2(NPIPE);
  localparam int ITEM_W = FILL_W + TID_W + 2;

  // ==========================================================================
  // Input skid
  // ==========================================================================

  logic              head_valid;
  logic [FILL_W-1:0] head_data;
  logic [TID_W-1:0]  head_tid;
  logic              head_last;
  logic              head_user;
  logic              pop;

  mkc_top_skid #(
    .WIDTH     (ITEM_W),
    .HEAD_GATE (1'b0)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (enable),
    .in_valid  (cpl_tvalid),
    .in_ready  (cpl_tready),
    .in_data   ({cpl_tuser, cpl_tlast, cpl_tid, cpl_tdata[FILL_W-1:0]}),
    .out_valid (head_valid),
    .out_ready (pop),
    .out_data  ({head_user, head_last, head_tid, head_data})
  );

  // ==========================================================================
  // Route or discard
  // ==========================================================================

  // Completions of an older generation and every completion in the
  // quarantine are taken and dropped.
  logic [PIPE_W-1:0] target;
  logic              stale;
  logic              deliver;

  assign target  = head_tid[ENTRY_W +: PIPE_W];
  assign stale   = quarantine | (head_tid[TID_GEN] != generation);
  assign deliver = head_valid & ~stale & fill_ready[target];
  assign pop     = head_valid & (stale | fill_ready[target]);

  // ==========================================================================
  // Fill registers toward the slices
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= {NPIPE{deliver}} & (NPIPE'(1) << target);
    end
  end

  // Data loads every cycle, since only the valid of the target pipe rises.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      fill_data[s]  <= head_data;
      fill_entry[s] <= head_tid[ENTRY_W-1:0];
      fill_error[s] <= head_user | ~head_last;
    end
  end

endmodule
