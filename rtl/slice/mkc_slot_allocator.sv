// ----------------------------------------------------------------------------
// mkc_slot_allocator.sv
// Free parking slots and the next slot to take
// ----------------------------------------------------------------------------

module mkc_slot_allocator
  import mkc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              take,
  input  logic              release_valid,
  input  logic [SLOT_W-1:0] release_slot,

  output logic [SLOT_W-1:0] candidate,
  output logic [SLOTS-1:0]  occupied
);

  logic [SLOTS-1:0]  free_q;
  logic [SLOTS-1:0]  candidate_mask_q;
  logic              candidate_valid_q;
  logic [SLOT_W-1:0] candidate_q;
  logic [SLOTS-1:0]  release_mask;
  logic [SLOTS-1:0]  other_free;
  logic [SLOTS-1:0]  other_mask;
  logic [SLOTS-1:0]  next_mask;
  logic              other_valid;
  logic [SLOT_W-1:0] other_slot;
  logic              next_valid;
  logic [SLOT_W-1:0] next_slot;

  assign release_mask = release_valid ? (SLOTS'(1) << release_slot) : '0;

  // ==========================================================================
  // Next candidate
  // ==========================================================================

  // The candidate is chosen one cycle ahead, so S1 takes a slot from a
  // register. An unused candidate stays, and a slot released in this cycle
  // is taken at once, so that the search runs only over registered bits.
  assign other_free = free_q & ~candidate_mask_q;
  assign other_mask = other_free & (~other_free + 1'b1);

  mkc_first_one #(
    .WIDTH (SLOTS)
  ) u_search (
    .bits  (other_free),
    .found (other_valid),
    .index (other_slot)
  );

  always_comb begin
    if (candidate_valid_q && !take) begin
      next_valid = 1'b1;
      next_slot  = candidate_q;
      next_mask  = candidate_mask_q;
    end else if (release_valid) begin
      next_valid = 1'b1;
      next_slot  = release_slot;
      next_mask  = release_mask;
    end else begin
      next_valid = other_valid;
      next_slot  = other_slot;
      next_mask  = other_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q            <= '1;
      candidate_mask_q  <= SLOTS'(1);
      candidate_valid_q <= 1'b1;
      candidate_q       <= '0;
    end else begin
      free_q            <= (free_q & ~(take ? candidate_mask_q : '0)) | release_mask;
      candidate_mask_q  <= next_mask;
      candidate_valid_q <= next_valid;
      candidate_q       <= next_slot;
    end
  end

  assign candidate = candidate_q;
  assign occupied  = ~free_q;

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
      assert (!take || (candidate_valid_q && free_q[candidate_q]))
        else $error("lookup at S1 without a free parking slot");
      assert (!release_valid || !free_q[release_slot])
        else $error("release of a free parking slot");
    end
  end
`endif

endmodule
