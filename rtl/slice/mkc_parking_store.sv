// ----------------------------------------------------------------------------
// mkc_parking_store.sv
// Parking slots in three register files
// ----------------------------------------------------------------------------

module mkc_parking_store
  import mkc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [BIST_W-1:0] bist_ctl,
  output logic [2:0]        bist_fail,

  // S1 write of a new lookup into the candidate slot
  input  logic              take,
  input  logic [191:0]      write_data,
  output logic [SLOT_W-1:0] candidate,

  // Read of a parked slot, data in the next cycle
  input  logic              read_enable,
  input  logic [SLOT_W-1:0] read_slot,
  output logic [191:0]      read_data,

  // Release at R2
  input  logic              release_valid,
  input  logic [SLOT_W-1:0] release_slot,
  output logic [SLOTS-1:0]  occupied
);

  // ==========================================================================
  // Allocator
  // ==========================================================================

  mkc_slot_allocator u_allocator (
    .clk             (clk),
    .rst_n           (rst_n),
    .take            (take),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .candidate       (candidate),
    .occupied        (occupied)
  );

  // ==========================================================================
  // Register files
  // ==========================================================================

  for (genvar part = 0; part < 3; part++) begin : g_part
    mkc_rf_64x64 u_rf (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .re        (read_enable),
      .raddr     (read_slot),
      .rdata     (read_data[64*part +: 64]),
      .we        (take),
      .waddr     (candidate),
      .wdata     (write_data[64*part +: 64]),
      .bist_ctl  (bist_ctl),
      .bist_fail (bist_fail[part])
    );
  end

endmodule
