// ----------------------------------------------------------------------------
// mkc_clock_mux.sv
// Static clock select, kit cells
// ----------------------------------------------------------------------------

module mkc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  logic sel_n;

  // The kit has no multiplexer cell, so an AO22 forms clk0 & !sel | clk1 & sel.
  // Both clocks see the same kind of AND-OR arc, and sel is held by case
  // analysis in every mode, so the select never switches with a clock running.
  INVx1_ASAP7_75t_R u_sel_inv (
    .Y (sel_n),
    .A (sel)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk),
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel)
  );

endmodule
