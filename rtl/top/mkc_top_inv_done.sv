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
  input  logic [NBANK-1:0]               invd_valid,
  input  logic [NBANK-1:0][INVID_W-1:0]  invd_id,
  output logic [NBANK-1:0]               invd_credit,
  output logic [NBANK-1:0]               queue_credit,
  output logic                           done_valid,
  output logic [INVID_W-1:0]             done_id
);

  // ==========================================================================
  // Registers beside the slice pins
  // ==========================================================================

  // A done takes one register at its slice before the long wire to the
  // queues. The slice's credits count it as held by the top all the while.
  logic [NBANK-1:0]              seen_valid;
  logic [NBANK-1:0][INVID_W-1:0] seen_id;

  for (genvar p = 0; p < NBANK; p++) begin : g_pin
    logic               valid;
    logic [INVID_W-1:0] id;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= invd_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      id <= invd_id[p];
    end

    assign seen_valid[p] = valid;
    assign seen_id[p]    = id;
  end

  // ==========================================================================
  // Queues per set bank
  // ==========================================================================

  logic [NBANK-1:0]              waiting;
  logic [NBANK-1:0][INVID_W-1:0] head_id;
  logic [NBANK-1:0]              grant;

  for (genvar p = 0; p < NBANK; p++) begin : g_queue
    // verilator lint_off PINCONNECTEMPTY
    mkc_top_queue #(
      .WIDTH (INVID_W),
      .DEPTH (INVD_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .push      (seen_valid[p]),
      .push_data (seen_id[p]),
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
    .N (NBANK)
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
    for (int p = 0; p < NBANK; p++) begin
      id_next = id_next | ({INVID_W{grant[p]}} & head_id[p]);
    end
  end

  logic               pick_valid;
  logic [INVID_W-1:0] pick_id;
  logic [NBANK-1:0]   credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      credit_q   <= '0;
    end else begin
      pick_valid <= |grant;
      credit_q   <= grant;
    end
  end

  always_ff @(posedge clk) begin
    pick_id <= id_next;
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // The crossbar takes the credit in the centre. Each slice takes it one
  // cycle later from a register beside its pins, which only returns the
  // slot later than it was freed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invd_credit <= '0;
    end else begin
      invd_credit <= credit_q;
    end
  end

  assign queue_credit = credit_q;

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
