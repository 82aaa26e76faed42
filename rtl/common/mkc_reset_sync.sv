// ----------------------------------------------------------------------------
// mkc_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ----------------------------------------------------------------------------

module mkc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic meta_q;
  logic sync_q;

  // The only asynchronous reset of the design. Synthesis maps both flops to
  // the kit's flop with asynchronous reset; they stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign rst_n = sync_q;

endmodule
