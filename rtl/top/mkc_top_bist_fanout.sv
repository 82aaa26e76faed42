// ----------------------------------------------------------------------------
// mkc_top_bist_fanout.sv
// Pipelined BIST control broadcast to the collars
// ----------------------------------------------------------------------------

module mkc_top_bist_fanout
  import mkc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [BIST_W-1:0]             bist_ctl,
  output logic [SLICES-1:0][BIST_W-1:0] slice_ctl,
  output logic [NBANK-1:0][BIST_W-1:0]  bank_ctl
);

  // Four stages to every page bank and slice pin: the root, two copies per
  // destination along the spine, and one copy at the destination. The
  // farthest bank stands most of the die's height from the root. The drain
  // of the march covers the extra cycles. Only the root takes the reset,
  // and a core reset lasts long enough for its zero to reach every copy.
  logic [BIST_W-1:0] root;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root <= '0;
    end else begin
      root <= bist_ctl;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [BIST_W-1:0] lead;
    logic [BIST_W-1:0] mid;
    logic [BIST_W-1:0] ctl;

    always_ff @(posedge clk) begin
      lead <= root;
      mid  <= lead;
      ctl  <= mid;
    end

    assign slice_ctl[s] = ctl;
  end

  for (genvar g = 0; g < NBANK; g++) begin : g_bank
    logic [BIST_W-1:0] lead;
    logic [BIST_W-1:0] mid;
    logic [BIST_W-1:0] ctl;

    always_ff @(posedge clk) begin
      lead <= root;
      mid  <= lead;
      ctl  <= mid;
    end

    assign bank_ctl[g] = ctl;
  end

endmodule
