// ----------------------------------------------------------------------------
// mkc_top_res_xbar.sv
// Result crossbar, output registers and slot release
// ----------------------------------------------------------------------------

module mkc_top_res_xbar
  import mkc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NBANK-1:0]              bank_valid,
  input  logic [NBANK-1:0][PORTS-1:0]   bank_port,
  input  logic [NBANK-1:0][SLOT_W-1:0]  bank_slot,
  input  logic [NBANK-1:0][RES_W-1:0]   bank_data,

  output logic [PORTS-1:0]              res_valid,
  output logic [PORTS-1:0][RES_W-1:0]   res_data,

  output logic [NBANK-1:0]              rel_valid,
  output logic [NBANK-1:0][SLOT_W-1:0]  rel_slot
);

  // ==========================================================================
  // R1 crossbar by port
  // ==========================================================================

  // A bank's port register loads in every cycle, so an idle bank's data is
  // cleared once by its valid before the port bits select it. The valid
  // then drives one word of gates instead of one per port.
  logic [PORTS-1:0][NBANK-1:0] select;
  logic [NBANK-1:0][RES_W-1:0] live_data;
  logic [PORTS-1:0]            valid_next;
  logic [PORTS-1:0][RES_W-1:0] data_next;

  always_comb begin
    for (int p = 0; p < NBANK; p++) begin
      live_data[p] = {RES_W{bank_valid[p]}} & bank_data[p];
    end
    for (int q = 0; q < PORTS; q++) begin
      data_next[q] = '0;
      for (int p = 0; p < NBANK; p++) begin
        select[q][p] = bank_valid[p] & bank_port[p][q];
        data_next[q] = data_next[q] | ({RES_W{bank_port[p][q]}} & live_data[p]);
      end
      valid_next[q] = |select[q];
    end
  end

  // ==========================================================================
  // R1 crossbar register
  // ==========================================================================

  // The crossbar stands in the middle of the spine, so its register is a
  // full wire away from both the page banks and the west edge.
  logic [PORTS-1:0]            mid_valid;
  logic [PORTS-1:0][RES_W-1:0] mid_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= '0;
    end else begin
      mid_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    mid_data <= data_next;
  end

  // ==========================================================================
  // W1 and W2 transport registers
  // ==========================================================================

  // The wire to a west port runs from the middle of the spine to the port's
  // row, up to 380 um, and then across the slice column on the bands beside
  // the port's pins. W1 stands at the spine's west side in the port's row,
  // and W2 in the west edge channel beside the port's pins.
  for (genvar q = 0; q < PORTS; q++) begin : g_west
    logic             valid;
    logic [RES_W-1:0] data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= mid_valid[q];
      end
    end

    always_ff @(posedge clk) begin
      data <= mid_data[q];
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_edge
    logic             valid;
    logic [RES_W-1:0] data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= g_west[q].valid;
      end
    end

    always_ff @(posedge clk) begin
      data <= g_west[q].data;
    end
  end

  // ==========================================================================
  // R2 output registers at the west edge
  // ==========================================================================

  for (genvar q = 0; q < PORTS; q++) begin : g_out
    logic             valid;
    logic [RES_W-1:0] data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= g_edge[q].valid;
      end
    end

    always_ff @(posedge clk) begin
      data <= g_edge[q].data;
    end

    assign res_valid[q] = valid;
    assign res_data[q]  = data;
  end

  // ==========================================================================
  // Slot release
  // ==========================================================================

  // A release leaves in the cycle of its result's R2 register, so that no
  // invalidate done can overtake a result of its key.
  for (genvar p = 0; p < NBANK; p++) begin : g_rel
    logic [2:0]             delay;
    logic [2:0][SLOT_W-1:0] delay_slot;
    logic                   valid;
    logic [SLOT_W-1:0]      slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay <= '0;
        valid <= 1'b0;
      end else begin
        delay <= {delay[1:0], bank_valid[p]};
        valid <= delay[2];
      end
    end

    always_ff @(posedge clk) begin
      delay_slot <= {delay_slot[1:0], bank_slot[p]};
      slot       <= delay_slot[2];
    end

    assign rel_valid[p] = valid;
    assign rel_slot[p]  = slot;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  logic checking;

  mkc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  for (genvar q = 0; q < PORTS; q++) begin : g_check
    one_result : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      $onehot0(select[q]));
  end
`endif

endmodule
