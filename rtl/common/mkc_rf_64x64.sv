// ----------------------------------------------------------------------------
// mkc_rf_64x64.sv
// 64x64 register file wrapper with BIST collar
// ----------------------------------------------------------------------------

module mkc_rf_64x64
  import mkc_pkg::*;
#(
  parameter bit CLOCK_GATE = 1'b1
) (
  input  logic              clk,
  input  logic              rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              test_mode,       // unused with a free clock
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              re,
  input  logic [5:0]        raddr,
  output logic [63:0]       rdata,
  input  logic              we,
  input  logic [5:0]        waddr,
  input  logic [63:0]       wdata,
  input  logic [BIST_W-1:0] bist_ctl,
  output logic              bist_fail
);

  // ==========================================================================
  // Collar
  // ==========================================================================

  logic        bist_run;
  logic        bist_read;
  logic        bist_write;
  logic [5:0]  bist_addr;
  logic [63:0] bist_wdata;

  mkc_bist_collar #(
    .DATA_W (64),
    .ADDR_W (6)
  ) u_collar (
    .clk      (clk),
    .rst_n    (rst_n),
    .bist_ctl (bist_ctl),
    .rd_data  (rdata),
    .run      (bist_run),
    .read     (bist_read),
    .write    (bist_write),
    .addr     (bist_addr),
    .wdata    (bist_wdata),
    .fail     (bist_fail)
  );

  // Input multiplexers, BIST writes through the write port and reads
  // through the read port
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  mkc_collar_mux #(
    .WIDTH (78)
  ) u_collar_mux (
    .run   (bist_run),
    .test  ({bist_read, bist_addr, bist_write, bist_addr, bist_wdata}),
    .func  ({re, raddr, we, waddr, wdata}),
    .macro ({macro_ren, macro_raddr, macro_wen, macro_waddr, macro_wdata})
  );

  // ==========================================================================
  // Macro clocks
  // ==========================================================================

  // Parking data is registered after the read, off any compare, so the
  // gate's insertion delay costs no cycle time here.
  logic macro_rclk;
  logic macro_wclk;

  if (CLOCK_GATE) begin : g_gate
    mkc_clock_gate u_rgate (
      .clk     (clk),
      .en      (macro_ren),
      .test_en (test_mode),
      .gclk    (macro_rclk)
    );

    mkc_clock_gate u_wgate (
      .clk     (clk),
      .en      (macro_wen),
      .test_en (test_mode),
      .gclk    (macro_wclk)
    );
  end else begin : g_free
    assign macro_rclk = clk;
    assign macro_wclk = clk;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  fakeregfile_64x64 u_macro (
    .rclk      (macro_rclk),
    .wclk      (macro_wclk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
