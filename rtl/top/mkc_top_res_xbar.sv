// ----------------------------------------------------------------------------
// mkc_top_res_xbar.sv
// Result crossbar, output registers and slot release
// ----------------------------------------------------------------------------

module mkc_top_res_xbar
  import mkc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NPIPE-1:0]              pipe_valid,
  input  logic [NPIPE-1:0][PORTS-1:0]   pipe_port,
  input  logic [NPIPE-1:0][SLOT_W-1:0]  pipe_slot,
  input  logic [NPIPE-1:0][RES_W-1:0]   pipe_data,

  output logic [PORTS-1:0]              res_valid,
  output logic [PORTS-1:0][RES_W-1:0]   res_data,

  output logic [NPIPE-1:0]              rel_valid,
  output logic [NPIPE-1:0][SLOT_W-1:0]  rel_slot
);

  // ==========================================================================
  // R1 crossbar by port
  // ==========================================================================

  logic [PORTS-1:0][NPIPE-1:0] select;
  logic [PORTS-1:0]            valid_next;
  logic [PORTS-1:0][RES_W-1:0] data_next;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      data_next[q] = '0;
      for (int p = 0; p < NPIPE; p++) begin
        select[q][p] = pipe_valid[p] & pipe_port[p][q];
        data_next[q] = data_next[q] | ({RES_W{select[q][p]}} & pipe_data[p]);
      end
      valid_next[q] = |select[q];
    end
  end

  // ==========================================================================
  // R2 output registers and release
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= '0;
      rel_valid <= '0;
    end else begin
      res_valid <= valid_next;
      rel_valid <= pipe_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= data_next;
    rel_slot <= pipe_slot;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  for (genvar q = 0; q < PORTS; q++) begin : g_check
    one_result : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(select[q]));
  end
`endif

endmodule
