// ----------------------------------------------------------------------------
// mkc_bist_collar.sv
// BIST collar: control register, data patterns, compare
// ----------------------------------------------------------------------------

module mkc_bist_collar
  import mkc_pkg::*;
#(
  parameter int DATA_W = 128,
  parameter int ADDR_W = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [BIST_W-1:0] bist_ctl,
  input  logic [DATA_W-1:0] rd_data,
  output logic              run,
  output logic              read,
  output logic              write,
  output logic [ADDR_W-1:0] addr,
  output logic [DATA_W-1:0] wdata,
  output logic              fail
);

  // ==========================================================================
  // Data backgrounds
  // ==========================================================================

  function automatic logic [DATA_W-1:0] pattern(input logic [1:0] bg, input logic inv);
    logic [7:0] unit;
    case (bg)
      2'd0:    unit = 8'h00;
      2'd1:    unit = 8'h55;
      2'd2:    unit = 8'h33;
      default: unit = 8'h0F;
    endcase
    pattern = {(DATA_W / 8){unit}} ^ {DATA_W{inv}};
  endfunction

  // ==========================================================================
  // Control word register
  // ==========================================================================

  logic [BIST_W-1:0] ctl_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_q <= '0;
    end else begin
      ctl_q <= bist_ctl;
    end
  end

  // Words beyond a short macro's depth do nothing
  logic in_range;

  if (ADDR_W < 8) begin : g_short
    assign in_range = ctl_q[BIST_ADDR+ADDR_W +: 8-ADDR_W] == '0;
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // Macro access
  assign run   = ctl_q[BIST_RUN];
  assign read  = ctl_q[BIST_RE] & in_range;
  assign write = ctl_q[BIST_WE] & in_range;
  assign addr  = ctl_q[BIST_ADDR +: ADDR_W];
  assign wdata = pattern(ctl_q[BIST_BG +: 2], ctl_q[BIST_INV]);

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Read data leaves the macro one cycle after the access, so the compare
  // flag and the background that gives the expected word are delayed by one.
  // The reduction is split over two cycles through one miss flag per 32-bit
  // group, so the macro's clock-to-output time stays off the fail register.
  localparam int GROUP_W = 32;
  localparam int GROUPS  = DATA_W / GROUP_W;

  logic              cmp_q;
  logic [1:0]        exp_bg_q;
  logic              exp_inv_q;
  logic [DATA_W-1:0] expected;
  logic [GROUPS-1:0] miss_q;
  logic              fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_q     <= 1'b0;
      exp_bg_q  <= 2'd0;
      exp_inv_q <= 1'b0;
    end else begin
      cmp_q     <= run & read & ctl_q[BIST_CMP];
      exp_bg_q  <= ctl_q[BIST_BG +: 2];
      exp_inv_q <= ctl_q[BIST_INV];
    end
  end

  assign expected = pattern(exp_bg_q, exp_inv_q);

  // Group misses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_q <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        miss_q[group] <= cmp_q && rd_data[group*GROUP_W +: GROUP_W] != expected[group*GROUP_W +: GROUP_W];
      end
    end
  end

  // Sticky fail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (ctl_q[BIST_CLEAR]) begin
      fail_q <= 1'b0;
    end else if (|miss_q) begin
      fail_q <= 1'b1;
    end
  end

  assign fail = fail_q;

endmodule
