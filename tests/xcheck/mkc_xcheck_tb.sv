// ----------------------------------------------------------------------------
// mkc_xcheck_tb.sv
// Control outputs known after the minimum resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mkc_xcheck_tb;

  import mkc_pkg::*;

  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 8;
  localparam int  WATCH_CYCLES      = 600;
  localparam real CORE_PERIOD       = 0.64;
  localparam real RING_PERIOD       = 4.0;
  localparam real SCAN_PERIOD       = 10.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.173;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #0.311;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                  core_rst_n;
  logic                  ring_rst_n;
  logic [PORTS-1:0]       req_valid;
  logic [PORTS-1:0]       req_ready;
  logic [PORTS-1:0]       res_valid;
  logic                  inv_ready;
  logic                  inv_done_valid;
  logic                  fetch_valid;
  logic                  cpl_tready;
  logic                  ring_out_valid;
  logic [RING_W-1:0]     ring_out_data;
  logic [CHAINS-1:0]     scan_out;
  logic [INVID_W-1:0]    inv_done_id;
  logic [FETCH_W-1:0]    fetch_data;
  logic [PORTS-1:0][RES_W-1:0] res_data;

  assign req_valid = '0;

  mkc_top u_dut (
    .req0_valid     (req_valid[0]), .req0_ready (req_ready[0]), .req0_data ('0),
    .req1_valid     (req_valid[1]), .req1_ready (req_ready[1]), .req1_data ('0),
    .req2_valid     (req_valid[2]), .req2_ready (req_ready[2]), .req2_data ('0),
    .req3_valid     (req_valid[3]), .req3_ready (req_ready[3]), .req3_data ('0),
    .req4_valid     (req_valid[4]), .req4_ready (req_ready[4]), .req4_data ('0),
    .req5_valid     (req_valid[5]), .req5_ready (req_ready[5]), .req5_data ('0),
    .req6_valid     (req_valid[6]), .req6_ready (req_ready[6]), .req6_data ('0),
    .req7_valid     (req_valid[7]), .req7_ready (req_ready[7]), .req7_data ('0),
    .res0_valid     (res_valid[0]), .res0_data  (res_data[0]),
    .res1_valid     (res_valid[1]), .res1_data  (res_data[1]),
    .res2_valid     (res_valid[2]), .res2_data  (res_data[2]),
    .res3_valid     (res_valid[3]), .res3_data  (res_data[3]),
    .res4_valid     (res_valid[4]), .res4_data  (res_data[4]),
    .res5_valid     (res_valid[5]), .res5_data  (res_data[5]),
    .res6_valid     (res_valid[6]), .res6_data  (res_data[6]),
    .res7_valid     (res_valid[7]), .res7_data  (res_data[7]),
    .inv_valid      (1'b0),
    .inv_ready      (inv_ready),
    .inv_data       ('0),
    .inv_done_valid (inv_done_valid),
    .inv_done_id    (inv_done_id),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (1'b1),
    .fetch_data     (fetch_data),
    .cpl_tvalid     (1'b0),
    .cpl_tready     (cpl_tready),
    .cpl_tdata      ('0),
    .cpl_tlast      (1'b0),
    .cpl_tid        ('0),
    .cpl_tuser      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .bist_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets are asserted together and each is held for its own minimum,
  // counted on its own clock.
  logic core_released = 1'b0;
  logic ring_released = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.05 core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #0.05 ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int unknown_count = 0;
  int core_samples  = 0;
  int ring_samples  = 0;

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("XCHECK unknown %s = %b at %0t", name, value, $realtime);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_released && ring_released) begin
      core_samples++;
      for (int port = 0; port < PORTS; port++) begin
        expect_known($sformatf("req%0d_ready", port), req_ready[port]);
        expect_known($sformatf("res%0d_valid", port), res_valid[port]);
      end
      expect_known("inv_ready", inv_ready);
      expect_known("inv_done_valid", inv_done_valid);
      expect_known("fetch_valid", fetch_valid);
      expect_known("cpl_tready", cpl_tready);
    end
  end

  always @(negedge ring_clk) begin
    if (core_released && ring_released) begin
      ring_samples++;
      expect_known("ring_out_valid", ring_out_valid);
    end
  end

  // A run that saw no readies rise has not reached the end of the reset tree
  logic readies_rose = 1'b0;

  always @(negedge core_clk) begin
    if (req_ready === '1 && inv_ready === 1'b1 && cpl_tready === 1'b1) begin
      readies_rose <= 1'b1;
    end
  end

  initial begin
    wait (core_released && ring_released);
    repeat (WATCH_CYCLES) @(posedge core_clk);
    $display("XCHECK %0d core samples, %0d ring samples, %0d unknown, readies %s",
             core_samples, ring_samples, unknown_count, readies_rose ? "rose" : "never rose");
    if (unknown_count == 0 && readies_rose && ring_samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
