// ----------------------------------------------------------------------------
// mkc_check_enable.sv
// Assertion enable after a whole reset
// ----------------------------------------------------------------------------

module mkc_check_enable #(
  parameter int RESET_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  // A slice takes its reset through the top's reset tree, so its state is
  // unknown for the first edges, and a run from a random state can show a
  // short false reset there. The tree has at most four stages and a core
  // reset lasts at least 16 cycles, so eight low edges in a row come only
  // from a real reset. The count starts at zero also in a run from a random
  // state, stops at the end, and stays where it is while rst_n is unknown.
  int low_count;

  initial begin
    low_count = 0;
  end

  always @(posedge clk) begin
    if (low_count < RESET_CYCLES) begin
      if (!rst_n) begin
        low_count <= low_count + 1;
      end else if (rst_n) begin
        low_count <= 0;
      end
    end
  end

  assign enable = (low_count >= RESET_CYCLES);

endmodule
