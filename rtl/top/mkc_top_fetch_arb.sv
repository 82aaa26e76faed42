// ----------------------------------------------------------------------------
// mkc_top_fetch_arb.sv
// Fetch request arbiter toward the DMA engine
// ----------------------------------------------------------------------------

module mkc_top_fetch_arb
  import mkc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           generation,
  input  logic                           quarantine,
  input  logic [VA_W-1:0]                desc_base,
  input  logic [VA_W-1:0]                page_base,

  input  logic [NBANK-1:0]               bank_valid,
  output logic [NBANK-1:0]               bank_ready,
  input  logic [NBANK-1:0]               bank_page,
  input  logic [NBANK-1:0][ENTRY_W-1:0]  bank_entry,
  input  logic [NBANK-1:0][PI_W-1:0]     bank_index,

  output logic                           fetch_valid,
  input  logic                           fetch_ready,
  output logic [FETCH_W-1:0]             fetch_data
);

  localparam int BANK_W = $clog2(NBANK);
  localparam int ITEM_W = 1 + ENTRY_W + PI_W;
  localparam int OUT_W  = FETCH_KIND + 1;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // The slice drives valid from a register and sees ready one cycle before
  // this register does, so a transfer is the pair of the two registered bits.
  logic [NBANK-1:0]              in_valid;
  logic [NBANK-1:0]              in_ready;
  logic [NBANK-1:0]              in_page;
  logic [NBANK-1:0][ENTRY_W-1:0] in_entry;
  logic [NBANK-1:0][PI_W-1:0]    in_index;
  logic [NBANK-1:0]              take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_ready <= '0;
    end else begin
      in_valid <= bank_valid;
      in_ready <= bank_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_page  <= bank_page;
    in_entry <= bank_entry;
    in_index <= bank_index;
  end

  assign take = in_valid & in_ready;

  // ==========================================================================
  // Queues per set bank
  // ==========================================================================

  logic [NBANK-1:0]             waiting;
  logic [NBANK-1:0][ITEM_W-1:0] head_item;
  logic [NBANK-1:0]             grant;

  // The loop keeps the name g_pipe, under which the layout places each
  // ready register beside its slice.
  for (genvar p = 0; p < NBANK; p++) begin : g_pipe
    logic [1:0] count;
    logic       empty_next;

    mkc_top_queue #(
      .WIDTH (ITEM_W),
      .DEPTH (2)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .push      (take[p]),
      .push_data ({in_page[p], in_entry[p], in_index[p]}),
      .pop       (grant[p]),
      .nonempty  (waiting[p]),
      .count     (count),
      .head_data (head_item[p])
    );

    // Ready only into an empty queue: one transfer may still be on its way.
    // The ready register stands beside the slice's fetch pins.
    logic ready_pin;

    assign empty_next = (count == 2'd0) ? ~take[p] : ((count == 2'd1) & grant[p] & ~take[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_pin <= 1'b0;
      end else begin
        ready_pin <= empty_next;
      end
    end

    assign bank_ready[p] = ready_pin;
  end

  // ==========================================================================
  // Round-robin over the set banks
  // ==========================================================================

  logic             out_ready;
  logic             out_room;
  logic             host_valid;
  logic             host_free;
  logic             pick_valid;
  logic             pick_free;
  logic [NBANK-1:0] request;

  assign host_free = ~host_valid | out_room;
  assign pick_free = ~pick_valid | host_free;
  assign request   = waiting & {NBANK{pick_free & ~quarantine}};

  mkc_top_rr_arb #(
    .N (NBANK)
  ) u_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (1'b1),
    .grant   (grant)
  );

  // Descriptor entries are 64 bytes and page entries 8 bytes. Each bank's
  // displacement is formed from its queue head beside the arbiter, so the
  // grant drives one AND-OR level into the pick register.
  logic [NBANK-1:0][VA_W-1:0] head_displacement;
  logic                       item_page;
  logic [ENTRY_W-1:0]         item_entry;
  logic [VA_W-1:0]            item_displacement;
  logic [BANK_W-1:0]          bank;

  for (genvar p = 0; p < NBANK; p++) begin : g_displacement
    logic [PI_W-1:0] index;

    assign index = head_item[p][PI_W-1:0];

    always_comb begin
      if (head_item[p][ITEM_W-1]) begin
        head_displacement[p] = {{(VA_W - PI_W - 3){1'b0}}, index, 3'b0};
      end else begin
        head_displacement[p] = {{(VA_W - 30){1'b0}}, index[KEY_W-1:8], 6'b0};
      end
    end
  end

  always_comb begin
    item_page         = 1'b0;
    item_entry        = '0;
    item_displacement = '0;
    bank              = '0;
    for (int p = 0; p < NBANK; p++) begin
      item_page         = item_page | (grant[p] & head_item[p][ITEM_W-1]);
      item_entry        = item_entry | ({ENTRY_W{grant[p]}} & head_item[p][PI_W +: ENTRY_W]);
      item_displacement = item_displacement | ({VA_W{grant[p]}} & head_displacement[p]);
      bank              = bank | ({BANK_W{grant[p]}} & BANK_W'(p));
    end
  end

  // ==========================================================================
  // Pick register
  // ==========================================================================

  logic              pick_page;
  logic [TID_W-1:0]  pick_tid;
  logic [VA_W-1:0]   pick_base;
  logic [VA_W-1:0]   pick_displacement;
  logic              pick_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (pick_free) begin
      pick_valid <= |grant;
    end
  end

  mkc_clock_gate u_pick_gate (
    .clk     (clk),
    .en      (|grant),
    .test_en (test_mode),
    .gclk    (pick_clk)
  );

  // Base and displacement are chosen before this register, so only the sum
  // follows. Transaction identifier: generation, set bank, miss entry
  always_ff @(posedge pick_clk) begin
    pick_page         <= item_page;
    pick_tid          <= {generation, bank, item_entry};
    pick_displacement <= item_displacement;
    if (item_page) begin
      pick_base <= page_base;
    end else begin
      pick_base <= desc_base;
    end
  end

  // ==========================================================================
  // Host address
  // ==========================================================================

  logic [OUT_W-1:0] out_next;

  always_comb begin
    out_next = '0;
    out_next[FETCH_ADDR_LSB +: VA_W] = pick_base + pick_displacement;
    out_next[FETCH_TID_LSB +: TID_W] = pick_tid;
    out_next[FETCH_KIND]             = pick_page;
  end

  // ==========================================================================
  // Host address register
  // ==========================================================================

  // The sum is registered beside the pick, so that only a wire runs to the
  // east edge.
  logic [OUT_W-1:0] host_word;
  logic             host_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
    end else if (host_free) begin
      host_valid <= pick_valid;
    end
  end

  mkc_clock_gate u_host_gate (
    .clk     (clk),
    .en      (host_free & pick_valid),
    .test_en (test_mode),
    .gclk    (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_word <= out_next;
  end

  // ==========================================================================
  // Output queue at the east edge
  // ==========================================================================

  // The queue stands in the east edge channel beside the pins. Its head is
  // a register, so fetch_valid and fetch_data leave from flops. fetch_ready
  // reaches the head's hold multiplexer and a few control flops, and never
  // a clock gate. Its ready crosses to the host register in the spine, where
  // out_room is the copy that the queue itself uses to qualify a push.
  logic [OUT_W-1:0] out_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_room <= 1'b0;
    end else begin
      out_room <= out_ready;
    end
  end

  mkc_top_port_buffer #(
    .WIDTH      (OUT_W),
    .DEPTH      (4),
    .LOOP       (2),
    .LATE_READY (1'b1)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (1'b1),
    .in_valid  (host_valid),
    .in_data   (host_word),
    .ready     (out_ready),
    .out_valid (fetch_valid),
    .out_ready (fetch_ready),
    .out_data  (out_data)
  );

  assign fetch_data = {{(FETCH_W - OUT_W){1'b0}}, out_data};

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

  for (genvar p = 0; p < NBANK; p++) begin : g_check
    no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      take[p] |-> g_pipe[p].count != 2'd2 || grant[p]);
  end
`endif

endmodule
