// ----------------------------------------------------------------------------
// mkc_result_monitor.sv
// Monitor of one result port
// ----------------------------------------------------------------------------

module mkc_result_monitor
  import mkc_pkg::*;
  import mkc_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input logic             core_clk,
  input logic             core_rst_n,
  input logic             valid,
  input logic [RES_W-1:0] data
);

  int unsigned count;
  logic        reset_seen;
  bit          armed;

  initial begin
    count      = 0;
    reset_seen = 1'b1;
    armed      = 1'b0;
  end

  // Results stop from the second edge of a core reset. Nothing is judged
  // before the first reset, because the block may start in any state.
  always @(posedge core_clk) begin
    if (valid === 1'b1 && armed) begin
      count++;
      if (!core_rst_n && !reset_seen)
        bench_error($sformatf("res%0d_valid during core reset", PORT));
      else if ($isunknown(data))
        bench_error($sformatf("res%0d_data has unknown bits: %h", PORT, data));
      else
        mkc_ref_model::result_seen(PORT, data);
    end
    if (!core_rst_n)
      armed = 1'b1;
    reset_seen = core_rst_n;
  end

endmodule
