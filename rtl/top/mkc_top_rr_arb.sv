// ----------------------------------------------------------------------------
// mkc_top_rr_arb.sv
// Round-robin arbiter with one-hot grant
// ----------------------------------------------------------------------------

module mkc_top_rr_arb #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  // Requests above the last grant are served first.
  logic [N-1:0] above_q;
  logic [N-1:0] masked;
  logic [N-1:0] pick;

  assign masked = request & above_q;
  assign pick   = (masked != '0) ? masked : request;
  assign grant  = pick & (~pick + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '1;
    end else if (advance && (grant != '0)) begin
      above_q <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
