// ----------------------------------------------------------------------------
// mkc_top_page_bank.sv
// Page bank of one set bank, stages P1 to P3
// ----------------------------------------------------------------------------

module mkc_top_page_bank
  import mkc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [BIST_W-1:0]     bist_ctl,
  output logic                  entry_bist_fail,
  output logic                  tag_bist_fail,

  input  logic                  pg_valid,
  input  logic [2:0]            pg_op,
  input  logic [PI_W-1:0]       pg_index,
  input  logic [PE_W-1:0]       pg_entry,
  input  logic [OFFS_W-1:0]     pg_offset,
  input  logic [SHIFT_W-1:0]    pg_shift,
  input  logic                  pg_write,
  input  logic [STAT_W-1:0]     pg_status,
  input  logic [TAG_W-1:0]      pg_tag,
  input  logic [PORT_W-1:0]     pg_port,
  input  logic [SLOT_W-1:0]     pg_slot,

  output logic                  miss_valid,
  output logic [SLOT_W-1:0]     miss_slot,
  output logic [PI_W-1:0]       miss_index,
  output logic [SHIFT_W-1:0]    miss_shift,

  output logic                  res_valid,
  output logic [PORTS-1:0]      res_port,
  output logic [SLOT_W-1:0]     res_slot,
  output logic [RES_W-1:0]      res_data,

  output logic                  scrub_done
);

  localparam logic [2:0] OP_LOOKUP     = 3'd0;
  localparam logic [2:0] OP_RESULT     = 3'd1;
  localparam logic [2:0] OP_CARRIED    = 3'd2;
  localparam logic [2:0] OP_FILL_READ  = 3'd3;
  localparam logic [2:0] OP_FILL_WRITE = 3'd4;
  localparam logic [2:0] OP_SCRUB      = 3'd5;

  localparam int ROW_W   = $clog2(PAGE_ROWS);
  localparam int TAGW_W  = PTAG_W + 1;
  localparam int TROW_W  = WAYS * TAGW_W;
  localparam int EROW_W  = WAYS * PE_W;

  // ==========================================================================
  // P1 query register
  // ==========================================================================

  logic                p1_valid;
  logic [2:0]          p1_op;
  logic [PI_W-1:0]     p1_index;
  logic [PE_W-1:0]     p1_entry;
  logic [OFFS_W-1:0]   p1_offset;
  logic [SHIFT_W-1:0]  p1_shift;
  logic                p1_write;
  logic [STAT_W-1:0]   p1_status;
  logic [TAG_W-1:0]    p1_tag;
  logic [PORT_W-1:0]   p1_port;
  logic [SLOT_W-1:0]   p1_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= pg_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_op     <= pg_op;
    p1_index  <= pg_index;
    p1_entry  <= pg_entry;
    p1_offset <= pg_offset;
    p1_shift  <= pg_shift;
    p1_write  <= pg_write;
    p1_status <= pg_status;
    p1_tag    <= pg_tag;
    p1_port   <= pg_port;
    p1_slot   <= pg_slot;
  end

  // ==========================================================================
  // Scrub after reset
  // ==========================================================================

  logic             scrub_active;
  logic [ROW_W-1:0] scrub_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_active <= 1'b1;
      scrub_row    <= '0;
    end else if (scrub_active) begin
      scrub_row <= scrub_row + 1'b1;
      if (scrub_row == ROW_W'(PAGE_ROWS - 1)) begin
        scrub_active <= 1'b0;
      end
    end
  end

  assign scrub_done = ~scrub_active;

  // ==========================================================================
  // P1 macro access
  // ==========================================================================

  logic              p1_lookup;
  logic              p1_fill_read;
  logic              p1_fill_write;
  logic              p1_scrub;
  logic              tag_ce;
  logic              tag_we;
  logic              entry_ce;
  logic              entry_we;
  logic [ROW_W-1:0]  row;
  logic [TROW_W-1:0] tag_rdata;
  logic [EROW_W-1:0] entry_rdata;
  logic [TROW_W-1:0] tag_merged;
  logic [EROW_W-1:0] entry_merged;
  logic [TROW_W-1:0] tag_wdata;
  logic [WAYS-1:0]   way_valid;
  logic [WAYS-1:0]   pointer;
  logic [WAYS-1:0]   victim;
  logic              install;
  logic [WAYS-1:0]   way_hit;
  logic              any_hit;

  assign p1_lookup     = p1_valid & (p1_op == OP_LOOKUP);
  assign p1_fill_read  = p1_valid & (p1_op == OP_FILL_READ);
  assign p1_fill_write = p1_valid & (p1_op == OP_FILL_WRITE);
  assign p1_scrub      = p1_valid & (p1_op == OP_SCRUB);

  assign tag_ce   = scrub_active | p1_lookup | p1_fill_read | p1_fill_write | p1_scrub;
  assign tag_we   = scrub_active | p1_scrub | install;
  assign entry_ce = ~scrub_active & (p1_lookup | p1_fill_read | p1_fill_write);
  assign entry_we = ~scrub_active & install;
  assign row      = scrub_active ? scrub_row : p1_index[ROW_W-1:0];

  // The write slot merges into the row that its read slot fetched, which the
  // macro presents now while the read slot makes its way compare at P2. A
  // page already in the row installs nothing, which puts the compare on the
  // write enables of both macros, one gate beyond the compare itself. The
  // victim select adds only the four valid bits and the pointer behind the
  // read data.
  assign install = p1_fill_write & ~any_hit;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w] = tag_rdata[w*TAGW_W + PTAG_W];
    end
    victim = pointer;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!way_valid[w]) begin
        victim    = '0;
        victim[w] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (victim[w]) begin
        tag_merged[w*TAGW_W +: TAGW_W] = {1'b1, p1_index[PI_W-1:ROW_W]};
        entry_merged[w*PE_W +: PE_W]   = p1_entry;
      end else begin
        tag_merged[w*TAGW_W +: TAGW_W] = tag_rdata[w*TAGW_W +: TAGW_W];
        entry_merged[w*PE_W +: PE_W]   = entry_rdata[w*PE_W +: PE_W];
      end
    end
  end

  assign tag_wdata = {TROW_W{p1_fill_write & ~scrub_active}} & tag_merged;

  // Round-robin pointer per bank, used when every way of the row is valid.
  // It moves at every fill write slot, installed or not, so that it stays
  // off the compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= WAYS'(1);
    end else if (p1_fill_write) begin
      pointer <= {pointer[WAYS-2:0], pointer[WAYS-1]};
    end
  end

  mkc_sram_256x128 u_tag (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (tag_ce),
    .we        (tag_we),
    .addr      (row),
    .wdata     (tag_wdata),
    .rdata     (tag_rdata),
    .bist_ctl  (bist_ctl),
    .bist_fail (tag_bist_fail)
  );

  mkc_sram_256x256 u_entry (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ce        (entry_ce),
    .we        (entry_we),
    .addr      (row),
    .wdata     (entry_merged),
    .rdata     (entry_rdata),
    .bist_ctl  (bist_ctl),
    .bist_fail (entry_bist_fail)
  );

  // ==========================================================================
  // P2 register and way compare
  // ==========================================================================

  logic                p2_valid;
  logic [2:0]          p2_op;
  logic [PI_W-1:0]     p2_index;
  logic [PE_W-1:0]     p2_entry;
  logic [OFFS_W-1:0]   p2_offset;
  logic [SHIFT_W-1:0]  p2_shift;
  logic                p2_write;
  logic [STAT_W-1:0]   p2_status;
  logic [TAG_W-1:0]    p2_tag;
  logic [PORT_W-1:0]   p2_port;
  logic [SLOT_W-1:0]   p2_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_op     <= p1_op;
    p2_index  <= p1_index;
    p2_entry  <= p1_entry;
    p2_offset <= p1_offset;
    p2_shift  <= p1_shift;
    p2_write  <= p1_write;
    p2_status <= p1_status;
    p2_tag    <= p1_tag;
    p2_port   <= p1_port;
    p2_slot   <= p1_slot;
  end

  logic            p2_lookup;
  logic            p2_carried;
  logic            p2_result;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = tag_rdata[w*TAGW_W + PTAG_W] & (tag_rdata[w*TAGW_W +: PTAG_W] == p2_index[PI_W-1:ROW_W]);
    end
  end

  assign any_hit    = |way_hit;
  assign p2_lookup  = p2_valid & (p2_op == OP_LOOKUP);
  assign p2_carried = p2_valid & (p2_op == OP_CARRIED);
  assign p2_result  = p2_valid & (p2_op == OP_RESULT);

  // ==========================================================================
  // P3 register
  // ==========================================================================

  // A carried entry takes the place of way 0 so that P3 has one way select.
  logic                p3_valid;
  logic                p3_result_only;
  logic [WAYS-1:0]     p3_hit;
  logic [EROW_W-1:0]   p3_row;
  logic [PI_W-1:0]     p3_index;
  logic [OFFS_W-1:0]   p3_offset;
  logic [SHIFT_W-1:0]  p3_shift;
  logic                p3_write;
  logic [STAT_W-1:0]   p3_status;
  logic [TAG_W-1:0]    p3_tag;
  logic [PORT_W-1:0]   p3_port;
  logic [SLOT_W-1:0]   p3_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid   <= 1'b0;
      miss_valid <= 1'b0;
    end else begin
      p3_valid   <= p2_result | p2_carried | (p2_lookup & any_hit);
      miss_valid <= p2_lookup & ~any_hit;
    end
  end

  always_ff @(posedge clk) begin
    p3_result_only <= (p2_op == OP_RESULT);
    if (p2_op == OP_CARRIED) begin
      p3_hit <= WAYS'(1);
      p3_row <= {entry_rdata[EROW_W-1:PE_W], p2_entry};
    end else begin
      p3_hit <= way_hit;
      p3_row <= entry_rdata;
    end
    p3_index  <= p2_index;
    p3_offset <= p2_offset;
    p3_shift  <= p2_shift;
    p3_write  <= p2_write;
    p3_status <= p2_status;
    p3_tag    <= p2_tag;
    p3_port   <= p2_port;
    p3_slot   <= p2_slot;
  end

  assign miss_slot  = p3_slot;
  assign miss_index = p3_index;
  assign miss_shift = p3_shift;

  // ==========================================================================
  // P3 way select, physical address and result format
  // ==========================================================================

  logic [PE_W-1:0]     entry;
  logic                present;
  logic                writable;
  logic [STAT_W-1:0]   status;
  logic                status_ok;
  logic [OFFS_W-1:0]   offset_mask;
  logic [VA_W-1:0]     pa;
  logic [ATTR_W-1:0]   attr;
  logic [RES_W-1:0]    result;

  always_comb begin
    entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      entry = entry | ({PE_W{p3_hit[w]}} & p3_row[w*PE_W +: PE_W]);
    end
  end

  assign present  = entry[PE_PRESENT];
  assign writable = entry[PE_WRITABLE];

  always_comb begin
    if (p3_result_only) begin
      status = p3_status;
    end else if (!present) begin
      status = ST_NOT_MAPPED;
    end else if (p3_write && !writable) begin
      status = ST_READ_ONLY;
    end else begin
      status = ST_OK;
    end
  end

  assign status_ok = (status == ST_OK);

  // Offset bits inside a page of 4 KiB << shift
  always_comb begin
    for (int i = 0; i < OFFS_W; i++) begin
      offset_mask[i] = (i < 12) || (SHIFT_W'(i - 12) < p3_shift);
    end
  end

  // The offset replaces the low bits of the frame address.
  logic [VA_W-1:0] frame;
  logic [VA_W-1:0] low_mask;

  assign frame    = {{(VA_W - PE_PPN_W - 12){1'b0}}, entry[PE_PPN_LSB +: PE_PPN_W], 12'b0};
  assign low_mask = {{(VA_W - OFFS_W){1'b0}}, offset_mask};
  assign pa       = (frame & ~low_mask) | {{(VA_W - OFFS_W){1'b0}}, p3_offset & offset_mask};
  assign attr = entry[PE_ATTR_LSB +: ATTR_W];

  always_comb begin
    result = '0;
    result[RES_PA_LSB +: VA_W]       = {VA_W{status_ok}} & pa;
    result[RES_TAG_LSB +: TAG_W]     = p3_tag;
    result[RES_STAT_LSB +: STAT_W]   = status;
    result[RES_SHIFT_LSB +: SHIFT_W] = {SHIFT_W{status_ok}} & p3_shift;
    result[RES_ATTR_LSB +: ATTR_W]   = {ATTR_W{status_ok}} & attr;
  end

  // ==========================================================================
  // Result register toward the result crossbar
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_port <= PORTS'(1) << p3_port;
    res_slot <= p3_slot;
    res_data <= result;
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

  logic fill_read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_read_last <= 1'b0;
    end else begin
      fill_read_last <= p1_fill_read;
    end
  end

  fill_pair : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    p1_fill_write |-> fill_read_last && (p2_index == p1_index));
  single_page : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    p2_lookup |-> $onehot0(way_hit));
  quiet_scrub : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    scrub_active |-> !p1_valid);
  known_op : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    p1_valid |-> p1_op <= OP_SCRUB);
`endif

endmodule
