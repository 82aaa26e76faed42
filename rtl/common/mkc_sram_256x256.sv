// ----------------------------------------------------------------------------
// mkc_sram_256x256.sv
// 256x256 SRAM wrapper with BIST collar
// ----------------------------------------------------------------------------

module mkc_sram_256x256
  import mkc_pkg::*;
#(
  parameter bit CLOCK_GATE = 1'b1
) (
  input  logic              clk,
  input  logic              rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              test_mode,       // unused with a free clock
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [255:0]      wdata,
  output logic [255:0]      rdata,
  input  logic [BIST_W-1:0] bist_ctl,
  output logic              bist_fail
);

  // ==========================================================================
  // Collar
  // ==========================================================================

  logic         bist_run;
  logic         bist_read;
  logic         bist_write;
  logic [7:0]   bist_addr;
  logic [255:0] bist_wdata;

  mkc_bist_collar #(
    .DATA_W (256),
    .ADDR_W (8)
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

  // Input multiplexers
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wd;

  mkc_collar_mux #(
    .WIDTH (266)
  ) u_collar_mux (
    .run   (bist_run),
    .test  ({bist_read | bist_write, bist_write, bist_addr, bist_wdata}),
    .func  ({ce, we, addr, wdata}),
    .macro ({macro_ce, macro_we, macro_addr, macro_wd})
  );

  // ==========================================================================
  // Macro clock
  // ==========================================================================

  // The gate adds its insertion delay to the macro's clock-to-output time.
  // Page-entry read data goes to a register without a compare, so the delay
  // costs no cycle time and the clock is gated by default.
  logic macro_clk;

  if (CLOCK_GATE) begin : g_gate
    logic gate_en;

    assign gate_en = bist_run ? (bist_read | bist_write) : (ce | we);

    mkc_clock_gate u_gate (
      .clk     (clk),
      .en      (gate_en),
      .test_en (test_mode),
      .gclk    (macro_clk)
    );
  end else begin : g_free
    assign macro_clk = clk;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (rdata)
  );

endmodule
