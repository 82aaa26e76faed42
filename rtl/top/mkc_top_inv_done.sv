// ----------------------------------------------------------------------------
// mkc_top_inv_done.sv
// Invalidate-done queues and their round-robin
// ----------------------------------------------------------------------------

module mkc_top_inv_done
  import mkc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic [NPIPE-1:0]               invd_valid,
  input  logic [NPIPE-1:0][INVID_W-1:0]  invd_id,
  output logic [NPIPE-1:0]               invd_credit,
  output logic                           done_valid,
  output logic [INVID_W-1:0]             done_id
);

  // ==========================================================================
  // Queues per pipe
  // ==========================================================================

  logic [NPIPE-1:0]              waiting;
  logic [NPIPE-1:0][INVID_W-1:0] head_id;
  logic [NPIPE-1:0]              grant;

  for (genvar p = 0; p < NPIPE; p++) begin : g_queue
    // verilator lint_off PINCONNECTEMPTY
    mkc_top_queue #(
      .WIDTH (INVID_W),
      .DEPTH (INVD_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .push      (invd_valid[p]),
      .push_data (invd_id[p]),
      .pop       (grant[p]),
      .nonempty  (waiting[p]),
      .count     (),
      .head_data (head_id[p])
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  // ==========================================================================
  // One done per cycle
  // ==========================================================================

  mkc_top_rr_arb #(
    .N (NPIPE)
  ) u_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (waiting),
    .advance (1'b1),
    .grant   (grant)
  );

  logic [INVID_W-1:0] id_next;

  always_comb begin
    id_next = '0;
    for (int p = 0; p < NPIPE; p++) begin
      id_next = id_next | ({INVID_W{grant[p]}} & head_id[p]);
    end
  end

  logic               pick_valid;
  logic [INVID_W-1:0] pick_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      invd_credit <= '0;
    end else begin
      pick_valid  <= |grant;
      invd_credit <= grant;
    end
  end

  always_ff @(posedge clk) begin
    pick_id <= id_next;
  end

  // ==========================================================================
  // Output register at the west edge
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_id <= pick_id;
  end

endmodule
