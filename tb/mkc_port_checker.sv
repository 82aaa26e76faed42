// ----------------------------------------------------------------------------
// mkc_port_checker.sv
// Reset, mode and handshake rules at the block ports
// ----------------------------------------------------------------------------

module mkc_port_checker
  import mkc_pkg::*;
  import mkc_tb_pkg::*;
(
  input logic             core_clk,
  input logic             ring_clk,
  input logic             core_rst_n,
  input logic             ring_rst_n,
  input logic             bist_mode,
  input logic [PORTS-1:0] req_valid,
  input logic [PORTS-1:0] req_ready,
  input logic [PORTS-1:0] res_valid,
  input logic             inv_valid,
  input logic             inv_ready,
  input logic             inv_done_valid,
  input logic             fetch_valid,
  input logic             cpl_tvalid,
  input logic             cpl_tready,
  input logic             ring_out_valid
);

  localparam int SCRUB_MIN      = 256;
  localparam int SCRUB_MAX      = 300;
  localparam int QUARANTINE     = 4096;

  // ==========================================================================
  // Settings and state
  // ==========================================================================

  bit              known_required = 1'b0;   // control outputs must not be unknown
  bit              combined       = 1'b0;   // the last core reset was a combined one
  bit              rise_pending   = 1'b0;   // readies have not risen since the release
  longint unsigned release_cycle  = 0;
  longint unsigned rise_cycle     = 0;
  longint unsigned quarantine_end = 0;

  logic core_rst_seen;
  logic ring_rst_seen;
  bit   armed = 1'b0;            // a core reset has begun, so the rules apply

  always @(negedge core_rst_n)
    armed = 1'b1;

  initial begin
    core_rst_seen = 1'b1;
    ring_rst_seen = 1'b1;
  end

  // Called by the bench at each release of core_rst_n
  function automatic void core_released(input bit was_combined);
    combined       = was_combined;
    rise_pending   = 1'b1;
    release_cycle  = cycle;
    quarantine_end = '1;
  endfunction

  function automatic bit in_quarantine();
    return combined && !rise_pending && cycle < quarantine_end;
  endfunction

  // ==========================================================================
  // Core domain
  // ==========================================================================

  always @(posedge core_clk) begin
    logic any_ready;
    logic all_ready;
    logic outputs_on;
    any_ready  = (|req_ready) | inv_ready | cpl_tready;
    all_ready  = (&req_ready) & inv_ready & cpl_tready;
    outputs_on = (|res_valid) | inv_done_valid | fetch_valid;

    // Nothing is judged before the first reset has begun.
    if (armed) begin
      // From the second edge of a core reset, readies and outputs are low.
      if (!core_rst_n && !core_rst_seen && (any_ready !== 1'b0 || outputs_on !== 1'b0))
        bench_error($sformatf("core reset: req_ready %b inv_ready %b cpl_tready %b res_valid %b inv_done_valid %b fetch_valid %b",
                              req_ready, inv_ready, cpl_tready, res_valid, inv_done_valid, fetch_valid));

      // Scrub: the readies rise together 256 to 300 cycles after the release.
      if (core_rst_n && rise_pending && !bist_mode) begin
        if (any_ready === 1'b1) begin
          if (cycle - release_cycle < SCRUB_MIN || all_ready !== 1'b1)
            bench_error($sformatf("readies rose %0d cycles after the core reset (req %b inv %b cpl %b), expected all together after 256 to 300",
                                  cycle - release_cycle, req_ready, inv_ready, cpl_tready));
          rise_pending   = 1'b0;
          rise_cycle     = cycle;
          quarantine_end = cycle + QUARANTINE;
        end else if (cycle - release_cycle > SCRUB_MAX) begin
          bench_error($sformatf("readies still low %0d cycles after the core reset", cycle - release_cycle));
          rise_pending = 1'b0;
        end
      end
      if (core_rst_n && rise_pending && outputs_on === 1'b1)
        bench_error("result, done or fetch before the readies rose after a core reset");

      // Quarantine after a combined reset
      if (core_rst_n && in_quarantine()) begin
        if (fetch_valid !== 1'b0)
          bench_error($sformatf("fetch_valid %0d cycles into the quarantine", cycle - rise_cycle));
        if (cpl_tready !== 1'b1)
          bench_error($sformatf("cpl_tready low %0d cycles into the quarantine", cycle - rise_cycle));
      end

      // BIST mode: everything closed outside reset
      if (core_rst_n && bist_mode && (any_ready !== 1'b0 || outputs_on !== 1'b0))
        bench_error($sformatf("bist_mode: req_ready %b inv_ready %b cpl_tready %b res_valid %b inv_done_valid %b fetch_valid %b",
                              req_ready, inv_ready, cpl_tready, res_valid, inv_done_valid, fetch_valid));

      if (known_required && (core_rst_n || !core_rst_seen) &&
          ($isunknown(req_ready) || $isunknown(res_valid) || $isunknown(inv_ready) ||
           $isunknown(inv_done_valid) || $isunknown(fetch_valid) || $isunknown(cpl_tready)))
        bench_error($sformatf("control output unknown: req_ready %b res_valid %b inv_ready %b inv_done_valid %b fetch_valid %b cpl_tready %b",
                              req_ready, res_valid, inv_ready, inv_done_valid, fetch_valid, cpl_tready));
    end

    core_rst_seen = core_rst_n;
  end

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  always @(posedge ring_clk) begin
    if (!ring_rst_n && !ring_rst_seen && ring_out_valid !== 1'b0)
      bench_error("ring_out_valid high during ring reset");
    if (known_required && (ring_rst_n || !ring_rst_seen) && $isunknown(ring_out_valid))
      bench_error("ring_out_valid unknown");
    ring_rst_seen = ring_rst_n;
  end

endmodule
