// ----------------------------------------------------------------------------
// mkc_top_reset.sv
// Reset synchronizers, reset tree and fetch generation
// ----------------------------------------------------------------------------

module mkc_top_reset
  import mkc_pkg::*;
#(
  parameter int COPIES = 8
) (
  input  logic              core_clk,
  input  logic              ring_clk,
  input  logic              core_rst_n,
  input  logic              ring_rst_n,
  input  logic              readies_open,
  output logic              ring_rst_sync_n,
  output logic              ring_rst_core_n,
  output logic              port_rst_n,
  output logic [COPIES-1:0] unit_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              generation,
  output logic              quarantine
);

  localparam int QUARANTINE_CYCLES = 4096;

  // The readies rise two cycles after readies_open, through the open copies
  // and the skids' ready flops, so the count runs that much longer.
  localparam int OPEN_TO_READY  = 2;
  localparam int QUARANTINE_END = QUARANTINE_CYCLES + OPEN_TO_READY - 1;
  localparam int QCNT_W         = $clog2(QUARANTINE_END + 1);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic core_rst_sync_n;

  mkc_reset_sync u_core_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (core_rst_sync_n)
  );

  mkc_reset_sync u_ring_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_n       (ring_rst_sync_n)
  );

  // Ring reset as the core domain sees it. It tells a combined reset and
  // resets the core half of the ring node's handshake.
  mkc_sync2 u_ring_seen (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ring_rst_sync_n),
    .q     (ring_rst_core_n)
  );

  // ==========================================================================
  // Reset tree
  // ==========================================================================

  // Units that drive readies and valids at the ports take the synchronizer's
  // output itself, so these outputs are low from the second edge after the
  // assertion. The other units take a registered copy each.
  assign port_rst_n = core_rst_sync_n;

  logic [SLICES-1:0] slice_stage;

  always_ff @(posedge core_clk) begin
    unit_rst_n  <= {COPIES{core_rst_sync_n}};
    slice_stage <= {SLICES{core_rst_sync_n}};
    slice_rst_n <= slice_stage;
  end

  // ==========================================================================
  // Generation bit
  // ==========================================================================

  // These registers outlive a core reset alone, so they take no reset. Only
  // a ring reset seen during the core reset clears the generation.
  logic core_rst_last_n;
  logic combined;
  logic release_cycle;

  assign release_cycle = core_rst_sync_n & ~core_rst_last_n;

  always_ff @(posedge core_clk) begin
    core_rst_last_n <= core_rst_sync_n;
    if (!core_rst_sync_n) begin
      combined <= combined | ~ring_rst_core_n;
    end else if (release_cycle) begin
      combined   <= 1'b0;
      generation <= ~generation & ~combined;
    end
  end

  // ==========================================================================
  // Quarantine after a combined reset
  // ==========================================================================

  // The quarantine is counted from the cycle in which the readies rise, not
  // from the release, because the scrub before it takes 256 cycles or more.
  logic [QCNT_W-1:0] quarantine_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      quarantine       <= 1'b0;
      quarantine_count <= '0;
    end else if (release_cycle) begin
      quarantine       <= combined;
      quarantine_count <= '0;
    end else if (quarantine && readies_open) begin
      quarantine_count <= quarantine_count + 1'b1;
      if (quarantine_count == QCNT_W'(QUARANTINE_END)) begin
        quarantine <= 1'b0;
      end
    end
  end

endmodule
