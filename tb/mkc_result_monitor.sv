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

  initial begin
    count      = 0;
    reset_seen = 1'b1;
  end

  // Results stop from the second edge of a core reset.
  always @(posedge core_clk) begin
    if (valid === 1'b1) begin
      count++;
      if (!core_rst_n && !reset_seen)
        bench_error($sformatf("res%0d_valid during core reset", PORT));
      else if ($isunknown(data))
        bench_error($sformatf("res%0d_data has unknown bits: %h", PORT, data));
      else
        mkc_ref_model::result_seen(PORT, data);
    end
    reset_seen = core_rst_n;
  end

endmodule
