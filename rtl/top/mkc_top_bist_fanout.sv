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
  output logic [NPIPE-1:0][BIST_W-1:0]  bank_ctl
);

  // Two stages to every page bank and slice pin
  logic [BIST_W-1:0] root;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root      <= '0;
      slice_ctl <= '0;
      bank_ctl  <= '0;
    end else begin
      root      <= bist_ctl;
      slice_ctl <= {SLICES{root}};
      bank_ctl  <= {NPIPE{root}};
    end
  end

endmodule
