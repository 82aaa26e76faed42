// ----------------------------------------------------------------------------
// mkc_slice.sv
// Cache slice with two set banks and their pipes
// ----------------------------------------------------------------------------

module mkc_slice
  import mkc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_en,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]   scan_out,
  input  logic [BIST_W-1:0]         bist_ctl,
  output logic [SLICE_COLLARS-1:0]  bist_fail,

  // Slots from the crossbar
  input  logic [PIPES-1:0]          lk_valid,
  input  logic [PIPES-1:0]          lk_inv,
  input  logic [PIPES*SET_W-1:0]    lk_set,
  input  logic [PIPES*PORT_W-1:0]   lk_port,
  input  logic [PIPES*REQ_W-1:0]    lk_data,
  input  logic [PIPES-1:0]          lk_rsv,

  // Slot requests
  output logic [PIPES-1:0]          rsv_valid,
  output logic [PIPES-1:0]          rsv_pair,
  output logic [PIPES-1:0]          rsv_replay,
  output logic [PIPES*PORT_W-1:0]   rsv_port,

  // Page queries and verdicts. The query fields are packed by pipe, and
  // pg_valid and every group after it by set bank.
  output logic [BANKS-1:0]          pg_valid,
  output logic [PIPES*3-1:0]        pg_op,
  output logic [PIPES*PI_W-1:0]     pg_index,
  output logic [PIPES*PE_W-1:0]     pg_entry,
  output logic [PIPES*OFFS_W-1:0]   pg_offset,
  output logic [PIPES*SHIFT_W-1:0]  pg_shift,
  output logic [PIPES-1:0]          pg_write,
  output logic [PIPES*STAT_W-1:0]   pg_status,
  output logic [PIPES*TAG_W-1:0]    pg_tag,
  output logic [PIPES*PORT_W-1:0]   pg_port,
  output logic [PIPES*SLOT_W-1:0]   pg_slot,
  input  logic [BANKS-1:0]          pg_miss,
  input  logic [BANKS*SLOT_W-1:0]   pg_miss_slot,
  input  logic [BANKS*PI_W-1:0]     pg_miss_index,
  input  logic [BANKS*SHIFT_W-1:0]  pg_miss_shift,
  input  logic [BANKS-1:0]          pg_rel,
  input  logic [BANKS*SLOT_W-1:0]   pg_rel_slot,

  // Fills
  input  logic [BANKS-1:0]          fill_valid,
  input  logic [BANKS*ENTRY_W-1:0]  fill_entry,
  input  logic [BANKS-1:0]          fill_error,
  input  logic [BANKS*FILL_W-1:0]   fill_data,
  output logic [BANKS-1:0]          fill_ready,

  // Fetch requests
  output logic [BANKS-1:0]          fetch_valid,
  input  logic [BANKS-1:0]          fetch_ready,
  output logic [BANKS-1:0]          fetch_page,
  output logic [BANKS*ENTRY_W-1:0]  fetch_entry,
  output logic [BANKS*PI_W-1:0]     fetch_index,

  // Invalidate done
  output logic [BANKS-1:0]          invd_valid,
  output logic [BANKS*INVID_W-1:0]  invd_id,
  input  logic [BANKS-1:0]          invd_credit
);

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // ==========================================================================
  // BIST control and results
  // ==========================================================================

  logic [BIST_W-1:0]        bist_ctl_q;
  logic [SLICE_COLLARS-1:0] bist_fail_q;
  logic [BANKS-1:0]         fail_tag;
  logic [BANKS*WAYS-1:0]    fail_descriptor;
  logic [BANKS*3-1:0]       fail_parking;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_ctl_q  <= '0;
      bist_fail_q <= '0;
    end else begin
      bist_ctl_q  <= bist_ctl;
      bist_fail_q <= {fail_parking, fail_descriptor, fail_tag};
    end
  end

  assign bist_fail = bist_fail_q;

  // ==========================================================================
  // Pipes
  // ==========================================================================

  // Each pipe takes its reset from a register of its own, so the reset of
  // some 8,000 registers has a whole cycle to spread. The registers that send
  // events across the boundary also see the port, so no event leaves in the
  // cycle after the reset arrives.
  logic [PIPES-1:0] pipe_rst_n_q;

  always_ff @(posedge core_clk) begin
    pipe_rst_n_q <= {PIPES{core_rst_n}};
  end

  // Pipe p serves set banks FIRST to FIRST + PIPE_BANKS - 1.
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    localparam int FIRST = PIPE_BANKS * p;

    mkc_lookup_pipe u_pipe (
      .clk                  (core_clk),
      .rst_n                (pipe_rst_n_q[p]),
      .port_rst_n           (core_rst_n),
      .test_mode            (test_mode),
      .bist_ctl             (bist_ctl_q),
      .bist_fail_tag        (fail_tag[FIRST +: PIPE_BANKS]),
      .bist_fail_descriptor (fail_descriptor[WAYS*FIRST +: WAYS*PIPE_BANKS]),
      .bist_fail_parking    (fail_parking[3*FIRST +: 3*PIPE_BANKS]),
      .lk_valid             (lk_valid[p]),
      .lk_inv               (lk_inv[p]),
      .lk_set               (lk_set[SET_W*p +: SET_W]),
      .lk_port              (lk_port[PORT_W*p +: PORT_W]),
      .lk_data              (lk_data[REQ_W*p +: REQ_W]),
      .lk_rsv               (lk_rsv[p]),
      .rsv_valid            (rsv_valid[p]),
      .rsv_pair             (rsv_pair[p]),
      .rsv_replay           (rsv_replay[p]),
      .rsv_port             (rsv_port[PORT_W*p +: PORT_W]),
      .pg_valid             (pg_valid[FIRST +: PIPE_BANKS]),
      .pg_op                (pg_op[3*p +: 3]),
      .pg_index             (pg_index[PI_W*p +: PI_W]),
      .pg_entry             (pg_entry[PE_W*p +: PE_W]),
      .pg_offset            (pg_offset[OFFS_W*p +: OFFS_W]),
      .pg_shift             (pg_shift[SHIFT_W*p +: SHIFT_W]),
      .pg_write             (pg_write[p]),
      .pg_status            (pg_status[STAT_W*p +: STAT_W]),
      .pg_tag               (pg_tag[TAG_W*p +: TAG_W]),
      .pg_port              (pg_port[PORT_W*p +: PORT_W]),
      .pg_slot              (pg_slot[SLOT_W*p +: SLOT_W]),
      .pg_miss              (pg_miss[FIRST +: PIPE_BANKS]),
      .pg_miss_slot         (pg_miss_slot[SLOT_W*FIRST +: SLOT_W*PIPE_BANKS]),
      .pg_miss_index        (pg_miss_index[PI_W*FIRST +: PI_W*PIPE_BANKS]),
      .pg_miss_shift        (pg_miss_shift[SHIFT_W*FIRST +: SHIFT_W*PIPE_BANKS]),
      .pg_rel               (pg_rel[FIRST +: PIPE_BANKS]),
      .pg_rel_slot          (pg_rel_slot[SLOT_W*FIRST +: SLOT_W*PIPE_BANKS]),
      .fetch_valid          (fetch_valid[FIRST +: PIPE_BANKS]),
      .fetch_ready          (fetch_ready[FIRST +: PIPE_BANKS]),
      .fetch_page           (fetch_page[FIRST +: PIPE_BANKS]),
      .fetch_entry          (fetch_entry[ENTRY_W*FIRST +: ENTRY_W*PIPE_BANKS]),
      .fetch_index          (fetch_index[PI_W*FIRST +: PI_W*PIPE_BANKS]),
      .fill_valid           (fill_valid[FIRST +: PIPE_BANKS]),
      .fill_entry           (fill_entry[ENTRY_W*FIRST +: ENTRY_W*PIPE_BANKS]),
      .fill_error           (fill_error[FIRST +: PIPE_BANKS]),
      .fill_data            (fill_data[FILL_W*FIRST +: FILL_W*PIPE_BANKS]),
      .fill_ready           (fill_ready[FIRST +: PIPE_BANKS]),
      .invd_valid           (invd_valid[FIRST +: PIPE_BANKS]),
      .invd_id              (invd_id[INVID_W*FIRST +: INVID_W*PIPE_BANKS]),
      .invd_credit          (invd_credit[FIRST +: PIPE_BANKS])
    );
  end

endmodule
