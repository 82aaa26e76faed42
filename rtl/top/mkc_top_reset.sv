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
  output logic              ring_rst_sync_n,
  output logic [COPIES-1:0] unit_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              generation,
  output logic              quarantine
);

  localparam int QUARANTINE_CYCLES = 4096;
  localparam int QCNT_W            = $clog2(QUARANTINE_CYCLES);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic core_rst_sync_n;
  logic ring_rst_core_n;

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

  // Ring reset as the core domain sees it, to tell a combined reset
  mkc_sync2 u_ring_seen (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ring_rst_sync_n),
    .q     (ring_rst_core_n)
  );

  // ==========================================================================
  // Reset tree
  // ==========================================================================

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

  logic [QCNT_W-1:0] quarantine_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      quarantine       <= 1'b0;
      quarantine_count <= '0;
    end else if (release_cycle) begin
      quarantine       <= combined;
      quarantine_count <= '0;
    end else if (quarantine) begin
      quarantine_count <= quarantine_count + 1'b1;
      if (quarantine_count == QCNT_W'(QUARANTINE_CYCLES - 1)) begin
        quarantine <= 1'b0;
      end
    end
  end

endmodule
