// ----------------------------------------------------------------------------
// mkc_top.sv
// Top of the memory-key context cache
// ----------------------------------------------------------------------------

module mkc_top
  import mkc_pkg::*;
(
  // West request ports
  input  logic                  req0_valid,
  output logic                  req0_ready,
  input  logic [REQ_W-1:0]      req0_data,
  input  logic                  req1_valid,
  output logic                  req1_ready,
  input  logic [REQ_W-1:0]      req1_data,
  input  logic                  req2_valid,
  output logic                  req2_ready,
  input  logic [REQ_W-1:0]      req2_data,
  input  logic                  req3_valid,
  output logic                  req3_ready,
  input  logic [REQ_W-1:0]      req3_data,
  input  logic                  req4_valid,
  output logic                  req4_ready,
  input  logic [REQ_W-1:0]      req4_data,
  input  logic                  req5_valid,
  output logic                  req5_ready,
  input  logic [REQ_W-1:0]      req5_data,
  input  logic                  req6_valid,
  output logic                  req6_ready,
  input  logic [REQ_W-1:0]      req6_data,
  input  logic                  req7_valid,
  output logic                  req7_ready,
  input  logic [REQ_W-1:0]      req7_data,

  // West result ports
  output logic                  res0_valid,
  output logic [RES_W-1:0]      res0_data,
  output logic                  res1_valid,
  output logic [RES_W-1:0]      res1_data,
  output logic                  res2_valid,
  output logic [RES_W-1:0]      res2_data,
  output logic                  res3_valid,
  output logic [RES_W-1:0]      res3_data,
  output logic                  res4_valid,
  output logic [RES_W-1:0]      res4_data,
  output logic                  res5_valid,
  output logic [RES_W-1:0]      res5_data,
  output logic                  res6_valid,
  output logic [RES_W-1:0]      res6_data,
  output logic                  res7_valid,
  output logic [RES_W-1:0]      res7_data,

  // West invalidate port
  input  logic                  inv_valid,
  output logic                  inv_ready,
  input  logic [INV_W-1:0]      inv_data,
  output logic                  inv_done_valid,
  output logic [INVID_W-1:0]    inv_done_id,

  // East fetch and completion
  output logic                  fetch_valid,
  input  logic                  fetch_ready,
  output logic [FETCH_W-1:0]    fetch_data,
  input  logic                  cpl_tvalid,
  output logic                  cpl_tready,
  input  logic [CPL_W-1:0]      cpl_tdata,
  input  logic                  cpl_tlast,
  input  logic [TID_W-1:0]      cpl_tid,
  input  logic                  cpl_tuser,

  // South register ring
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,

  // South test
  input  logic                  test_mode,
  input  logic                  bist_mode,
  input  logic                  scan_en,
  // Scan is stitched after synthesis, so the top chains are open here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAINS-1:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAINS-1:0]     scan_out,

  // Clocks and resets
  input  logic                  core_clk,
  input  logic                  ring_clk,
  input  logic                  scan_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_rst_n
);

  localparam int RST_XBAR   = 0;
  localparam int RST_CTRL   = 1;
  localparam int RST_BANK   = 2;
  localparam int RST_COPIES = RST_BANK + NBANK;

  // ==========================================================================
  // Clock multiplexers
  // ==========================================================================

  logic core_tree_clk;
  logic ring_tree_clk;

  mkc_clock_mux u_core_clock_mux (
    .clk0 (core_clk),
    .clk1 (scan_clk),
    .sel  (test_mode),
    .clk  (core_tree_clk)
  );

  mkc_clock_mux u_ring_clock_mux (
    .clk0 (ring_clk),
    .clk1 (scan_clk),
    .sel  (test_mode),
    .clk  (ring_tree_clk)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic                  ring_rst_sync_n;
  logic                  ring_rst_core_n;
  logic                  port_rst_n;
  logic [RST_COPIES-1:0] unit_rst_n;
  logic [SLICES-1:0]     slice_rst_n;
  logic                  generation;
  logic                  quarantine;
  logic                  open_count_q;

  mkc_top_reset #(
    .COPIES (RST_COPIES)
  ) u_reset (
    .core_clk        (core_tree_clk),
    .ring_clk        (ring_tree_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .readies_open    (open_count_q),
    .ring_rst_sync_n (ring_rst_sync_n),
    .ring_rst_core_n (ring_rst_core_n),
    .port_rst_n      (port_rst_n),
    .unit_rst_n      (unit_rst_n),
    .slice_rst_n     (slice_rst_n),
    .generation      (generation),
    .quarantine      (quarantine)
  );

  // ==========================================================================
  // Ready enable
  // ==========================================================================

  // Request, invalidate and completion readies rise only when every page
  // bank has been scrubbed and the block is out of BIST mode. Each bank row
  // is gathered in a register of its own, and every port and the completion
  // router take their own copy of the enable, because they stand at
  // opposite edges of the die.
  localparam int OPEN_INV    = PORTS;
  localparam int OPEN_CPL    = PORTS + 1;
  localparam int OPEN_COPIES = PORTS + 2;

  logic                   bist_mode_core;
  logic [NBANK-1:0]       scrub_done;
  logic [NBANK-1:0]       scrub_seen_q;
  logic [1:0]             scrub_row_q;
  logic                   open_west_q;
  logic                   open_east_q;
  logic [OPEN_COPIES-1:0] open_q;
  logic                   open_cpl_q;

  mkc_sync2 u_bist_mode_sync (
    .clk   (core_tree_clk),
    .rst_n (unit_rst_n[RST_CTRL]),
    .d     (bist_mode),
    .q     (bist_mode_core)
  );

  // Bank g serves slice g / 2, which stands in the lower row when its
  // number is even.
  // These registers take no reset of their own. Every port buffer holds its
  // ready low through a core reset, and the banks' scrub flags, low through
  // the reset and the scrub after it, clear the chain within five cycles.
  //
  // A west ready leaves through an edge register behind its buffer, so the
  // completion router takes its enable one register later, and every ready
  // rises in the same cycle. The quarantine count starts two cycles before
  // the readies rise, as the reset unit expects.
  always_ff @(posedge core_tree_clk) begin
    scrub_seen_q   <= scrub_done;
    scrub_row_q[0] <= &{scrub_seen_q[5:4], scrub_seen_q[1:0]};
    scrub_row_q[1] <= &{scrub_seen_q[7:6], scrub_seen_q[3:2]};
    open_west_q    <= (&scrub_row_q) & ~bist_mode_core;
    open_east_q    <= (&scrub_row_q) & ~bist_mode_core;
    open_q         <= {open_east_q, {(OPEN_COPIES - 1){open_west_q}}};
    open_cpl_q     <= open_q[OPEN_CPL];
    open_count_q   <= open_east_q;
  end

  // ==========================================================================
  // Port arrays
  // ==========================================================================

  logic [PORTS-1:0]            req_valid;
  logic [PORTS-1:0]            req_ready;
  logic [PORTS-1:0][REQ_W-1:0] req_data;
  logic [PORTS-1:0]            res_valid;
  logic [PORTS-1:0][RES_W-1:0] res_data;

  assign req_valid[0] = req0_valid;
  assign req_valid[1] = req1_valid;
  assign req_valid[2] = req2_valid;
  assign req_valid[3] = req3_valid;
  assign req_valid[4] = req4_valid;
  assign req_valid[5] = req5_valid;
  assign req_valid[6] = req6_valid;
  assign req_valid[7] = req7_valid;
  assign req_data[0]  = req0_data;
  assign req_data[1]  = req1_data;
  assign req_data[2]  = req2_data;
  assign req_data[3]  = req3_data;
  assign req_data[4]  = req4_data;
  assign req_data[5]  = req5_data;
  assign req_data[6]  = req6_data;
  assign req_data[7]  = req7_data;

  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];
  assign req2_ready = req_ready[2];
  assign req3_ready = req_ready[3];
  assign req4_ready = req_ready[4];
  assign req5_ready = req_ready[5];
  assign req6_ready = req_ready[6];
  assign req7_ready = req_ready[7];

  assign res0_valid = res_valid[0];
  assign res1_valid = res_valid[1];
  assign res2_valid = res_valid[2];
  assign res3_valid = res_valid[3];
  assign res4_valid = res_valid[4];
  assign res5_valid = res_valid[5];
  assign res6_valid = res_valid[6];
  assign res7_valid = res_valid[7];
  assign res0_data  = res_data[0];
  assign res1_data  = res_data[1];
  assign res2_data  = res_data[2];
  assign res3_data  = res_data[3];
  assign res4_data  = res_data[4];
  assign res5_data  = res_data[5];
  assign res6_data  = res_data[6];
  assign res7_data  = res_data[7];

  // ==========================================================================
  // Request and invalidate ports, T1 and T2
  // ==========================================================================

  logic [PORTS-1:0]            t2_valid;
  logic [PORTS-1:0]            t2_ready;
  logic [PORTS-1:0][REQ_W-1:0] t2_data;
  logic [PORTS-1:0][NBANK-1:0] t2_bank;
  logic [PORTS-1:0][SET_W-1:0] t2_set;

  for (genvar n = 0; n < PORTS; n++) begin : g_port
    mkc_top_req_port #(
      .WIDTH (REQ_W)
    ) u_port (
      .clk       (core_tree_clk),
      .rst_n     (port_rst_n),
      .test_mode (test_mode),
      .enable    (open_q[n]),
      .in_valid  (req_valid[n]),
      .in_ready  (req_ready[n]),
      .in_data   (req_data[n]),
      .t2_valid  (t2_valid[n]),
      .t2_ready  (t2_ready[n]),
      .t2_data   (t2_data[n]),
      .t2_bank   (t2_bank[n]),
      .t2_set    (t2_set[n])
    );
  end

  logic             inv_t2_valid;
  logic             inv_t2_ready;
  logic [INV_W-1:0] inv_t2_data;
  logic [NBANK-1:0] inv_t2_bank;
  logic [SET_W-1:0] inv_t2_set;

  mkc_top_req_port #(
    .WIDTH (INV_W)
  ) u_inv_port (
    .clk       (core_tree_clk),
    .rst_n     (port_rst_n),
    .test_mode (test_mode),
    .enable    (open_q[OPEN_INV]),
    .in_valid  (inv_valid),
    .in_ready  (inv_ready),
    .in_data   (inv_data),
    .t2_valid  (inv_t2_valid),
    .t2_ready  (inv_t2_ready),
    .t2_data   (inv_t2_data),
    .t2_bank   (inv_t2_bank),
    .t2_set    (inv_t2_set)
  );

  // ==========================================================================
  // Request crossbar, T3 and T4
  // ==========================================================================

  logic [NPIPE-1:0]             lk_valid;
  logic [NPIPE-1:0]             lk_inv;
  logic [NPIPE-1:0][SET_W-1:0]  lk_set;
  logic [NPIPE-1:0][PORT_W-1:0] lk_port;
  logic [NPIPE-1:0][REQ_W-1:0]  lk_data;
  logic [NPIPE-1:0]             lk_rsv;

  logic [NPIPE-1:0]             rsv_valid;
  logic [NPIPE-1:0]             rsv_pair;
  logic [NPIPE-1:0]             rsv_replay;
  logic [NPIPE-1:0][PORT_W-1:0] rsv_port;

  logic [NBANK-1:0]             pg_rel;
  logic [NBANK-1:0][SLOT_W-1:0] pg_rel_slot;
  logic [NBANK-1:0]             invd_credit;
  logic [NBANK-1:0]             queue_credit;

  mkc_top_req_xbar u_req_xbar (
    .clk         (core_tree_clk),
    .rst_n       (unit_rst_n[RST_XBAR]),
    .test_mode   (test_mode),
    .port_valid  (t2_valid),
    .port_ready  (t2_ready),
    .port_data   (t2_data),
    .port_bank   (t2_bank),
    .port_set    (t2_set),
    .inv_valid   (inv_t2_valid),
    .inv_ready   (inv_t2_ready),
    .inv_data    (inv_t2_data),
    .inv_bank    (inv_t2_bank),
    .inv_set     (inv_t2_set),
    .rsv_valid   (rsv_valid),
    .rsv_pair    (rsv_pair),
    .rsv_replay  (rsv_replay),
    .rsv_port    (rsv_port),
    .rel_valid   (pg_rel),
    .done_credit (queue_credit),
    .lk_valid    (lk_valid),
    .lk_inv      (lk_inv),
    .lk_set      (lk_set),
    .lk_port     (lk_port),
    .lk_data     (lk_data),
    .lk_rsv      (lk_rsv)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // As on the slice ports, the slots, slot requests and page query fields
  // are packed by pipe, and pg_valid and every group after it by set bank.
  logic [NBANK-1:0]               pg_valid;
  logic [NPIPE-1:0][2:0]          pg_op;
  logic [NPIPE-1:0][PI_W-1:0]     pg_index;
  logic [NPIPE-1:0][PE_W-1:0]     pg_entry;
  logic [NPIPE-1:0][OFFS_W-1:0]   pg_offset;
  logic [NPIPE-1:0][SHIFT_W-1:0]  pg_shift;
  logic [NPIPE-1:0]               pg_write;
  logic [NPIPE-1:0][STAT_W-1:0]   pg_status;
  logic [NPIPE-1:0][TAG_W-1:0]    pg_tag;
  logic [NPIPE-1:0][PORT_W-1:0]   pg_port;
  logic [NPIPE-1:0][SLOT_W-1:0]   pg_slot;

  logic [NBANK-1:0]               pg_miss;
  logic [NBANK-1:0][SLOT_W-1:0]   pg_miss_slot;
  logic [NBANK-1:0][PI_W-1:0]     pg_miss_index;
  logic [NBANK-1:0][SHIFT_W-1:0]  pg_miss_shift;

  logic [NBANK-1:0]               slice_fetch_valid;
  logic [NBANK-1:0]               slice_fetch_ready;
  logic [NBANK-1:0]               slice_fetch_page;
  logic [NBANK-1:0][ENTRY_W-1:0]  slice_fetch_entry;
  logic [NBANK-1:0][PI_W-1:0]     slice_fetch_index;

  logic [NBANK-1:0]               fill_valid;
  logic [SLICES-1:0][ENTRY_W-1:0] fill_entry;
  logic [SLICES-1:0]              fill_error;
  logic [SLICES-1:0][FILL_W-1:0]  fill_data;
  logic [NBANK-1:0]               fill_ready;

  logic [NBANK-1:0]               invd_valid;
  logic [NBANK-1:0][INVID_W-1:0]  invd_id;

  logic [SLICES-1:0][BIST_W-1:0]  slice_bist_ctl;
  logic [SLICES-1:0][SLICE_COLLARS-1:0] slice_bist_fail;

  logic [SLICES-1:0][SLICE_CHAINS-1:0]  slice_scan_out;

  mkc_slice u_slice0 (
    .core_clk      (core_tree_clk),
    .core_rst_n    (slice_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (slice_scan_out[0]),
    .bist_ctl      (slice_bist_ctl[0]),
    .bist_fail     (slice_bist_fail[0]),
    .lk_valid      (lk_valid[0*PIPES +: PIPES]),
    .lk_inv        (lk_inv[0*PIPES +: PIPES]),
    .lk_set        (lk_set[0*PIPES +: PIPES]),
    .lk_port       (lk_port[0*PIPES +: PIPES]),
    .lk_data       (lk_data[0*PIPES +: PIPES]),
    .lk_rsv        (lk_rsv[0*PIPES +: PIPES]),
    .rsv_valid     (rsv_valid[0*PIPES +: PIPES]),
    .rsv_pair      (rsv_pair[0*PIPES +: PIPES]),
    .rsv_replay    (rsv_replay[0*PIPES +: PIPES]),
    .rsv_port      (rsv_port[0*PIPES +: PIPES]),
    .pg_valid      (pg_valid[0*BANKS +: BANKS]),
    .pg_op         (pg_op[0*PIPES +: PIPES]),
    .pg_index      (pg_index[0*PIPES +: PIPES]),
    .pg_entry      (pg_entry[0*PIPES +: PIPES]),
    .pg_offset     (pg_offset[0*PIPES +: PIPES]),
    .pg_shift      (pg_shift[0*PIPES +: PIPES]),
    .pg_write      (pg_write[0*PIPES +: PIPES]),
    .pg_status     (pg_status[0*PIPES +: PIPES]),
    .pg_tag        (pg_tag[0*PIPES +: PIPES]),
    .pg_port       (pg_port[0*PIPES +: PIPES]),
    .pg_slot       (pg_slot[0*PIPES +: PIPES]),
    .pg_miss       (pg_miss[0*BANKS +: BANKS]),
    .pg_miss_slot  (pg_miss_slot[0*BANKS +: BANKS]),
    .pg_miss_index (pg_miss_index[0*BANKS +: BANKS]),
    .pg_miss_shift (pg_miss_shift[0*BANKS +: BANKS]),
    .pg_rel        (pg_rel[0*BANKS +: BANKS]),
    .pg_rel_slot   (pg_rel_slot[0*BANKS +: BANKS]),
    .fetch_valid   (slice_fetch_valid[0*BANKS +: BANKS]),
    .fetch_ready   (slice_fetch_ready[0*BANKS +: BANKS]),
    .fetch_page    (slice_fetch_page[0*BANKS +: BANKS]),
    .fetch_entry   (slice_fetch_entry[0*BANKS +: BANKS]),
    .fetch_index   (slice_fetch_index[0*BANKS +: BANKS]),
    .fill_valid    (fill_valid[0*BANKS +: BANKS]),
    .fill_entry    ({BANKS{fill_entry[0]}}),
    .fill_error    ({BANKS{fill_error[0]}}),
    .fill_data     ({BANKS{fill_data[0]}}),
    .fill_ready    (fill_ready[0*BANKS +: BANKS]),
    .invd_valid    (invd_valid[0*BANKS +: BANKS]),
    .invd_id       (invd_id[0*BANKS +: BANKS]),
    .invd_credit   (invd_credit[0*BANKS +: BANKS])
  );

  mkc_slice u_slice1 (
    .core_clk      (core_tree_clk),
    .core_rst_n    (slice_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (slice_scan_out[1]),
    .bist_ctl      (slice_bist_ctl[1]),
    .bist_fail     (slice_bist_fail[1]),
    .lk_valid      (lk_valid[1*PIPES +: PIPES]),
    .lk_inv        (lk_inv[1*PIPES +: PIPES]),
    .lk_set        (lk_set[1*PIPES +: PIPES]),
    .lk_port       (lk_port[1*PIPES +: PIPES]),
    .lk_data       (lk_data[1*PIPES +: PIPES]),
    .lk_rsv        (lk_rsv[1*PIPES +: PIPES]),
    .rsv_valid     (rsv_valid[1*PIPES +: PIPES]),
    .rsv_pair      (rsv_pair[1*PIPES +: PIPES]),
    .rsv_replay    (rsv_replay[1*PIPES +: PIPES]),
    .rsv_port      (rsv_port[1*PIPES +: PIPES]),
    .pg_valid      (pg_valid[1*BANKS +: BANKS]),
    .pg_op         (pg_op[1*PIPES +: PIPES]),
    .pg_index      (pg_index[1*PIPES +: PIPES]),
    .pg_entry      (pg_entry[1*PIPES +: PIPES]),
    .pg_offset     (pg_offset[1*PIPES +: PIPES]),
    .pg_shift      (pg_shift[1*PIPES +: PIPES]),
    .pg_write      (pg_write[1*PIPES +: PIPES]),
    .pg_status     (pg_status[1*PIPES +: PIPES]),
    .pg_tag        (pg_tag[1*PIPES +: PIPES]),
    .pg_port       (pg_port[1*PIPES +: PIPES]),
    .pg_slot       (pg_slot[1*PIPES +: PIPES]),
    .pg_miss       (pg_miss[1*BANKS +: BANKS]),
    .pg_miss_slot  (pg_miss_slot[1*BANKS +: BANKS]),
    .pg_miss_index (pg_miss_index[1*BANKS +: BANKS]),
    .pg_miss_shift (pg_miss_shift[1*BANKS +: BANKS]),
    .pg_rel        (pg_rel[1*BANKS +: BANKS]),
    .pg_rel_slot   (pg_rel_slot[1*BANKS +: BANKS]),
    .fetch_valid   (slice_fetch_valid[1*BANKS +: BANKS]),
    .fetch_ready   (slice_fetch_ready[1*BANKS +: BANKS]),
    .fetch_page    (slice_fetch_page[1*BANKS +: BANKS]),
    .fetch_entry   (slice_fetch_entry[1*BANKS +: BANKS]),
    .fetch_index   (slice_fetch_index[1*BANKS +: BANKS]),
    .fill_valid    (fill_valid[1*BANKS +: BANKS]),
    .fill_entry    ({BANKS{fill_entry[1]}}),
    .fill_error    ({BANKS{fill_error[1]}}),
    .fill_data     ({BANKS{fill_data[1]}}),
    .fill_ready    (fill_ready[1*BANKS +: BANKS]),
    .invd_valid    (invd_valid[1*BANKS +: BANKS]),
    .invd_id       (invd_id[1*BANKS +: BANKS]),
    .invd_credit   (invd_credit[1*BANKS +: BANKS])
  );

  mkc_slice u_slice2 (
    .core_clk      (core_tree_clk),
    .core_rst_n    (slice_rst_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (slice_scan_out[2]),
    .bist_ctl      (slice_bist_ctl[2]),
    .bist_fail     (slice_bist_fail[2]),
    .lk_valid      (lk_valid[2*PIPES +: PIPES]),
    .lk_inv        (lk_inv[2*PIPES +: PIPES]),
    .lk_set        (lk_set[2*PIPES +: PIPES]),
    .lk_port       (lk_port[2*PIPES +: PIPES]),
    .lk_data       (lk_data[2*PIPES +: PIPES]),
    .lk_rsv        (lk_rsv[2*PIPES +: PIPES]),
    .rsv_valid     (rsv_valid[2*PIPES +: PIPES]),
    .rsv_pair      (rsv_pair[2*PIPES +: PIPES]),
    .rsv_replay    (rsv_replay[2*PIPES +: PIPES]),
    .rsv_port      (rsv_port[2*PIPES +: PIPES]),
    .pg_valid      (pg_valid[2*BANKS +: BANKS]),
    .pg_op         (pg_op[2*PIPES +: PIPES]),
    .pg_index      (pg_index[2*PIPES +: PIPES]),
    .pg_entry      (pg_entry[2*PIPES +: PIPES]),
    .pg_offset     (pg_offset[2*PIPES +: PIPES]),
    .pg_shift      (pg_shift[2*PIPES +: PIPES]),
    .pg_write      (pg_write[2*PIPES +: PIPES]),
    .pg_status     (pg_status[2*PIPES +: PIPES]),
    .pg_tag        (pg_tag[2*PIPES +: PIPES]),
    .pg_port       (pg_port[2*PIPES +: PIPES]),
    .pg_slot       (pg_slot[2*PIPES +: PIPES]),
    .pg_miss       (pg_miss[2*BANKS +: BANKS]),
    .pg_miss_slot  (pg_miss_slot[2*BANKS +: BANKS]),
    .pg_miss_index (pg_miss_index[2*BANKS +: BANKS]),
    .pg_miss_shift (pg_miss_shift[2*BANKS +: BANKS]),
    .pg_rel        (pg_rel[2*BANKS +: BANKS]),
    .pg_rel_slot   (pg_rel_slot[2*BANKS +: BANKS]),
    .fetch_valid   (slice_fetch_valid[2*BANKS +: BANKS]),
    .fetch_ready   (slice_fetch_ready[2*BANKS +: BANKS]),
    .fetch_page    (slice_fetch_page[2*BANKS +: BANKS]),
    .fetch_entry   (slice_fetch_entry[2*BANKS +: BANKS]),
    .fetch_index   (slice_fetch_index[2*BANKS +: BANKS]),
    .fill_valid    (fill_valid[2*BANKS +: BANKS]),
    .fill_entry    ({BANKS{fill_entry[2]}}),
    .fill_error    ({BANKS{fill_error[2]}}),
    .fill_data     ({BANKS{fill_data[2]}}),
    .fill_ready    (fill_ready[2*BANKS +: BANKS]),
    .invd_valid    (invd_valid[2*BANKS +: BANKS]),
    .invd_id       (invd_id[2*BANKS +: BANKS]),
    .invd_credit   (invd_credit[2*BANKS +: BANKS])
  );

  mkc_slice u_slice3 (
    .core_clk      (core_tree_clk),
    .core_rst_n    (slice_rst_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (slice_scan_out[3]),
    .bist_ctl      (slice_bist_ctl[3]),
    .bist_fail     (slice_bist_fail[3]),
    .lk_valid      (lk_valid[3*PIPES +: PIPES]),
    .lk_inv        (lk_inv[3*PIPES +: PIPES]),
    .lk_set        (lk_set[3*PIPES +: PIPES]),
    .lk_port       (lk_port[3*PIPES +: PIPES]),
    .lk_data       (lk_data[3*PIPES +: PIPES]),
    .lk_rsv        (lk_rsv[3*PIPES +: PIPES]),
    .rsv_valid     (rsv_valid[3*PIPES +: PIPES]),
    .rsv_pair      (rsv_pair[3*PIPES +: PIPES]),
    .rsv_replay    (rsv_replay[3*PIPES +: PIPES]),
    .rsv_port      (rsv_port[3*PIPES +: PIPES]),
    .pg_valid      (pg_valid[3*BANKS +: BANKS]),
    .pg_op         (pg_op[3*PIPES +: PIPES]),
    .pg_index      (pg_index[3*PIPES +: PIPES]),
    .pg_entry      (pg_entry[3*PIPES +: PIPES]),
    .pg_offset     (pg_offset[3*PIPES +: PIPES]),
    .pg_shift      (pg_shift[3*PIPES +: PIPES]),
    .pg_write      (pg_write[3*PIPES +: PIPES]),
    .pg_status     (pg_status[3*PIPES +: PIPES]),
    .pg_tag        (pg_tag[3*PIPES +: PIPES]),
    .pg_port       (pg_port[3*PIPES +: PIPES]),
    .pg_slot       (pg_slot[3*PIPES +: PIPES]),
    .pg_miss       (pg_miss[3*BANKS +: BANKS]),
    .pg_miss_slot  (pg_miss_slot[3*BANKS +: BANKS]),
    .pg_miss_index (pg_miss_index[3*BANKS +: BANKS]),
    .pg_miss_shift (pg_miss_shift[3*BANKS +: BANKS]),
    .pg_rel        (pg_rel[3*BANKS +: BANKS]),
    .pg_rel_slot   (pg_rel_slot[3*BANKS +: BANKS]),
    .fetch_valid   (slice_fetch_valid[3*BANKS +: BANKS]),
    .fetch_ready   (slice_fetch_ready[3*BANKS +: BANKS]),
    .fetch_page    (slice_fetch_page[3*BANKS +: BANKS]),
    .fetch_entry   (slice_fetch_entry[3*BANKS +: BANKS]),
    .fetch_index   (slice_fetch_index[3*BANKS +: BANKS]),
    .fill_valid    (fill_valid[3*BANKS +: BANKS]),
    .fill_entry    ({BANKS{fill_entry[3]}}),
    .fill_error    ({BANKS{fill_error[3]}}),
    .fill_data     ({BANKS{fill_data[3]}}),
    .fill_ready    (fill_ready[3*BANKS +: BANKS]),
    .invd_valid    (invd_valid[3*BANKS +: BANKS]),
    .invd_id       (invd_id[3*BANKS +: BANKS]),
    .invd_credit   (invd_credit[3*BANKS +: BANKS])
  );
  // ==========================================================================
  // Page banks, P1 to P3
  // ==========================================================================

  logic [NBANK-1:0][BIST_W-1:0]  bank_bist_ctl;
  logic [NBANK-1:0]              entry_bist_fail;
  logic [NBANK-1:0]              tag_bist_fail;
  logic [NBANK-1:0]              bank_res_valid;
  logic [NBANK-1:0][PORTS-1:0]   bank_res_port;
  logic [NBANK-1:0][SLOT_W-1:0]  bank_res_slot;
  logic [NBANK-1:0][RES_W-1:0]   bank_res_data;

  // Page bank g serves set bank g and takes the queries of its pipe.
  for (genvar g = 0; g < NBANK; g++) begin : g_bank
    localparam int PIPE = g / PIPE_BANKS;

    mkc_top_page_bank u_bank (
      .clk             (core_tree_clk),
      .rst_n           (unit_rst_n[RST_BANK + g]),
      .test_mode       (test_mode),
      .bist_ctl        (bank_bist_ctl[g]),
      .entry_bist_fail (entry_bist_fail[g]),
      .tag_bist_fail   (tag_bist_fail[g]),
      .pg_valid        (pg_valid[g]),
      .pg_op           (pg_op[PIPE]),
      .pg_index        (pg_index[PIPE]),
      .pg_entry        (pg_entry[PIPE]),
      .pg_offset       (pg_offset[PIPE]),
      .pg_shift        (pg_shift[PIPE]),
      .pg_write        (pg_write[PIPE]),
      .pg_status       (pg_status[PIPE]),
      .pg_tag          (pg_tag[PIPE]),
      .pg_port         (pg_port[PIPE]),
      .pg_slot         (pg_slot[PIPE]),
      .miss_valid      (pg_miss[g]),
      .miss_slot       (pg_miss_slot[g]),
      .miss_index      (pg_miss_index[g]),
      .miss_shift      (pg_miss_shift[g]),
      .res_valid       (bank_res_valid[g]),
      .res_port        (bank_res_port[g]),
      .res_slot        (bank_res_slot[g]),
      .res_data        (bank_res_data[g]),
      .scrub_done      (scrub_done[g])
    );
  end

  // ==========================================================================
  // Result crossbar, R1 and R2
  // ==========================================================================

  mkc_top_res_xbar u_res_xbar (
    .clk        (core_tree_clk),
    .rst_n      (port_rst_n),
    .bank_valid (bank_res_valid),
    .bank_port  (bank_res_port),
    .bank_slot  (bank_res_slot),
    .bank_data  (bank_res_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .rel_valid  (pg_rel),
    .rel_slot   (pg_rel_slot)
  );

  // ==========================================================================
  // Invalidate done
  // ==========================================================================

  mkc_top_inv_done u_inv_done (
    .clk          (core_tree_clk),
    .rst_n        (port_rst_n),
    .test_mode    (test_mode),
    .invd_valid   (invd_valid),
    .invd_id      (invd_id),
    .invd_credit  (invd_credit),
    .queue_credit (queue_credit),
    .done_valid   (inv_done_valid),
    .done_id      (inv_done_id)
  );

  // ==========================================================================
  // Fetch arbiter and completion router
  // ==========================================================================

  logic [VA_W-1:0] desc_base;
  logic [VA_W-1:0] page_base;

  mkc_top_fetch_arb u_fetch_arb (
    .clk         (core_tree_clk),
    .rst_n       (port_rst_n),
    .test_mode   (test_mode),
    .generation  (generation),
    .quarantine  (quarantine),
    .desc_base   (desc_base),
    .page_base   (page_base),
    .bank_valid  (slice_fetch_valid),
    .bank_ready  (slice_fetch_ready),
    .bank_page   (slice_fetch_page),
    .bank_entry  (slice_fetch_entry),
    .bank_index  (slice_fetch_index),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_data  (fetch_data)
  );

  mkc_top_cpl_router u_cpl_router (
    .clk        (core_tree_clk),
    .rst_n      (port_rst_n),
    .test_mode  (test_mode),
    .enable     (open_cpl_q),
    .generation (generation),
    .quarantine (quarantine),
    .cpl_tvalid (cpl_tvalid),
    .cpl_tready (cpl_tready),
    .cpl_tdata  (cpl_tdata),
    .cpl_tlast  (cpl_tlast),
    .cpl_tid    (cpl_tid),
    .cpl_tuser  (cpl_tuser),
    .fill_ready (fill_ready),
    .fill_valid (fill_valid),
    .fill_entry (fill_entry),
    .fill_error (fill_error),
    .fill_data  (fill_data)
  );

  // ==========================================================================
  // BIST
  // ==========================================================================

  logic [BIST_W-1:0]  bist_ctl_root;
  logic [COLLARS-1:0] bist_fail_all;
  logic [COLLARS-1:0] bist_fail_sticky;
  logic               bist_start;
  logic               bist_running;
  logic               bist_done;
  logic               bist_pass;

  // Each slice's fail bits take one register at its test pins, because the
  // controller stands in the spine. The drain of the march covers the cycle.
  for (genvar s = 0; s < SLICES; s++) begin : g_fail
    logic [SLICE_COLLARS-1:0] fail;

    always_ff @(posedge core_tree_clk) begin
      if (!unit_rst_n[RST_CTRL]) begin
        fail <= '0;
      end else begin
        fail <= slice_bist_fail[s];
      end
    end

    assign bist_fail_all[s*SLICE_COLLARS +: SLICE_COLLARS] = fail;
  end

  // The page banks' fail bits take one register on their way as well.
  logic [NBANK-1:0] entry_fail_q;
  logic [NBANK-1:0] tag_fail_q;

  always_ff @(posedge core_tree_clk) begin
    if (!unit_rst_n[RST_CTRL]) begin
      entry_fail_q <= '0;
      tag_fail_q   <= '0;
    end else begin
      entry_fail_q <= entry_bist_fail;
      tag_fail_q   <= tag_bist_fail;
    end
  end

  // Collar order: slice s collar c at s*16+c, then page entry 0..7, then
  // page tag 0..7
  assign bist_fail_all[SLICES*SLICE_COLLARS +: NBANK]         = entry_fail_q;
  assign bist_fail_all[SLICES*SLICE_COLLARS + NBANK +: NBANK] = tag_fail_q;

  // Every fail bit takes one more register beside the controller, so that
  // the wire from the slices' test pins and the controller's pass reduction
  // fall in different cycles. The drain of the march covers this cycle too.
  logic [COLLARS-1:0] bist_fail_q;

  always_ff @(posedge core_tree_clk) begin
    if (!unit_rst_n[RST_CTRL]) begin
      bist_fail_q <= '0;
    end else begin
      bist_fail_q <= bist_fail_all;
    end
  end

  mkc_bist_ctrl u_bist_ctrl (
    .clk         (core_tree_clk),
    .rst_n       (unit_rst_n[RST_CTRL]),
    .bist_mode   (bist_mode_core),
    .start       (bist_start),
    .bist_ctl    (bist_ctl_root),
    .fail        (bist_fail_q),
    .running     (bist_running),
    .done        (bist_done),
    .pass        (bist_pass),
    .fail_sticky (bist_fail_sticky)
  );

  mkc_top_bist_fanout u_bist_fanout (
    .clk       (core_tree_clk),
    .rst_n     (unit_rst_n[RST_CTRL]),
    .bist_ctl  (bist_ctl_root),
    .slice_ctl (slice_bist_ctl),
    .bank_ctl  (bank_bist_ctl)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  mkc_ring_node u_ring_node (
    .ring_clk        (ring_tree_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_clk        (core_tree_clk),
    .core_rst_n      (unit_rst_n[RST_CTRL]),
    .ring_rst_core_n (ring_rst_core_n),
    .bist_mode       (bist_mode_core),
    .desc_base       (desc_base),
    .page_base       (page_base),
    .bist_start      (bist_start),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail_sticky)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // The top's own chains are stitched after placement, which replaces the
  // ties on their outputs.
  assign scan_out[SLICES*SLICE_CHAINS-1:0] = slice_scan_out;
  assign scan_out[CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
