// ----------------------------------------------------------------------------
// mkc_collar_mux.sv
// Collar input multiplexer, one kit cell per bit
// ----------------------------------------------------------------------------

module mkc_collar_mux #(
  parameter int WIDTH = 1
) (
  input  logic             run,
  input  logic [WIDTH-1:0] test,
  input  logic [WIDTH-1:0] func,
  output logic [WIDTH-1:0] macro
);

  logic run_n;

  assign run_n = ~run;

  // The kit has no multiplexer cell, so each bit is an AO22 selected by the
  // run register and its complement. Synthesis keeps these cells, so the
  // functional logic cannot absorb the select and a macro input passes one
  // collar cell. The x2 drive is used because a macro input pin loads some
  // 5.4 fF, where it is about 16 ps faster than x1.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AO22x2_ASAP7_75t_R u_mux (
      .Y  (macro[bit_index]),
      .A1 (run),
      .A2 (test[bit_index]),
      .B1 (run_n),
      .B2 (func[bit_index])
    );
  end

endmodule
