// ----------------------------------------------------------------------------
// mkc_top_req_xbar.sv
// Request crossbar from the ports to the pipes
// ----------------------------------------------------------------------------

module mkc_top_req_xbar
  import mkc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic [PORTS-1:0]              port_valid,
  output logic [PORTS-1:0]              port_ready,
  input  logic [PORTS-1:0][REQ_W-1:0]   port_data,
  input  logic [PORTS-1:0][NBANK-1:0]   port_bank,
  input  logic [PORTS-1:0][SET_W-1:0]   port_set,

  input  logic                          inv_valid,
  output logic                          inv_ready,
  input  logic [INV_W-1:0]              inv_data,
  input  logic [NBANK-1:0]              inv_bank,
  input  logic [SET_W-1:0]              inv_set,

  input  logic [NPIPE-1:0]              rsv_valid,
  input  logic [NPIPE-1:0]              rsv_pair,
  input  logic [NPIPE-1:0]              rsv_replay,
  input  logic [NPIPE-1:0][PORT_W-1:0]  rsv_port,

  input  logic [NBANK-1:0]              rel_valid,
  input  logic [NBANK-1:0]              done_credit,

  output logic [NPIPE-1:0]              lk_valid,
  output logic [NPIPE-1:0]              lk_inv,
  output logic [NPIPE-1:0][SET_W-1:0]   lk_set,
  output logic [NPIPE-1:0][PORT_W-1:0]  lk_port,
  output logic [NPIPE-1:0][REQ_W-1:0]   lk_data,
  output logic [NPIPE-1:0]              lk_rsv
);

  localparam int SRC     = PORTS + 1;
  localparam int INV_SRC = PORTS;
  localparam int ITEM_W  = REQ_W + NBANK + SET_W;
  localparam int IITEM_W = INV_W + NBANK + SET_W;
  localparam int PARK_W  = $clog2(SLOTS + 1);
  localparam int INVC_W  = $clog2(INV_ENTRIES + 1);

  // ==========================================================================
  // Input skids
  // ==========================================================================

  // The grant is taken from these registered heads, so a lost grant never
  // reaches back into T2 and T1 in the same cycle. Each head is a register
  // of its own, so the grant and the data multiplexer start from flops and
  // not from a read pointer. Each ready is a register, high while the spare
  // is empty.
  logic [PORTS-1:0]            head_valid;
  logic [PORTS-1:0][REQ_W-1:0] head_data;
  logic [PORTS-1:0][NBANK-1:0] head_bank;
  logic [PORTS-1:0][SET_W-1:0] head_set;
  logic [SRC-1:0]              pop;

  for (genvar s = 0; s < PORTS; s++) begin : g_skid
    mkc_top_skid #(
      .WIDTH (ITEM_W)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .enable    (1'b1),
      .in_valid  (port_valid[s]),
      .in_ready  (port_ready[s]),
      .in_data   ({port_set[s], port_bank[s], port_data[s]}),
      .out_valid (head_valid[s]),
      .out_ready (pop[s]),
      .out_data  ({head_set[s], head_bank[s], head_data[s]})
    );
  end

  logic             inv_head_valid;
  logic [INV_W-1:0] inv_head_data;
  logic [NBANK-1:0] inv_head_bank;
  logic [SET_W-1:0] inv_head_set;

  mkc_top_skid #(
    .WIDTH (IITEM_W)
  ) u_inv_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (1'b1),
    .in_valid  (inv_valid),
    .in_ready  (inv_ready),
    .in_data   ({inv_set, inv_bank, inv_data}),
    .out_valid (inv_head_valid),
    .out_ready (pop[INV_SRC]),
    .out_data  ({inv_head_set, inv_head_bank, inv_head_data})
  );

  // ==========================================================================
  // Reserved slots
  // ==========================================================================

  logic [NPIPE-1:0] rsv_slot;
  logic [PORTS-1:0] port_block;

  mkc_top_rsv_sched u_rsv (
    .clk        (clk),
    .rst_n      (rst_n),
    .rsv_valid  (rsv_valid),
    .rsv_pair   (rsv_pair),
    .rsv_replay (rsv_replay),
    .rsv_port   (rsv_port),
    .slot       (rsv_slot),
    .port_block (port_block)
  );

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Parking credits are kept per set bank and invalidate credits per pipe.
  logic [NBANK-1:0][PARK_W-1:0] park_credit;
  logic [NPIPE-1:0][INVC_W-1:0] inv_credit;
  logic [NBANK-1:0]             park_ok;
  logic [NPIPE-1:0]             inv_ok;
  logic [NBANK-1:0]             issue_lookup;
  logic [NPIPE-1:0]             issue_request;
  logic [NPIPE-1:0]             issue_inv;
  logic [NPIPE-1:0]             pipe_done_credit;

  // A pipe's done credit comes from the done queue of one of its banks. The
  // top takes one done per cycle, so two never come together.
  always_comb begin
    for (int p = 0; p < NPIPE; p++) begin
      pipe_done_credit[p] = |done_credit[PIPE_BANKS*p +: PIPE_BANKS];
    end
  end

  // The counters are kept with registered flags of their own, so that the
  // grant starts from flops and not from a compare of the count.
  for (genvar b = 0; b < NBANK; b++) begin : g_credit
    logic [PARK_W-1:0] park_next;

    always_comb begin
      park_next = park_credit[b];
      if (issue_lookup[b] & ~rel_valid[b]) begin
        park_next = park_credit[b] - 1'b1;
      end else if (rel_valid[b] & ~issue_lookup[b]) begin
        park_next = park_credit[b] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        park_credit[b] <= PARK_W'(SLOTS);
        park_ok[b]     <= 1'b1;
      end else begin
        park_credit[b] <= park_next;
        park_ok[b]     <= park_next != '0;
      end
    end
  end

  for (genvar p = 0; p < NPIPE; p++) begin : g_inv_credit
    logic [INVC_W-1:0] inv_next;

    always_comb begin
      inv_next = inv_credit[p];
      if (issue_inv[p] & ~pipe_done_credit[p]) begin
        inv_next = inv_credit[p] - 1'b1;
      end else if (pipe_done_credit[p] & ~issue_inv[p]) begin
        inv_next = inv_credit[p] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inv_credit[p] <= INVC_W'(INV_ENTRIES);
        inv_ok[p]     <= 1'b1;
      end else begin
        inv_credit[p] <= inv_next;
        inv_ok[p]     <= inv_next != '0;
      end
    end
  end

  // ==========================================================================
  // T3 grant per pipe
  // ==========================================================================

  logic [NPIPE-1:0][SRC-1:0] request;
  logic [NPIPE-1:0][SRC-1:0] grant;

  always_comb begin
    for (int p = 0; p < NPIPE; p++) begin
      for (int s = 0; s < PORTS; s++) begin
        request[p][s] = head_valid[s]
                      & (|(head_bank[s][PIPE_BANKS*p +: PIPE_BANKS] & park_ok[PIPE_BANKS*p +: PIPE_BANKS]))
                      & ~port_block[s] & ~rsv_slot[p];
      end
      request[p][INV_SRC] = inv_head_valid & (|inv_head_bank[PIPE_BANKS*p +: PIPE_BANKS]) & inv_ok[p]
                          & ~rsv_slot[p];
    end
  end

  for (genvar p = 0; p < NPIPE; p++) begin : g_grant
    mkc_top_rr_arb #(
      .N (SRC)
    ) u_arb (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[p]),
      .advance (1'b1),
      .grant   (grant[p])
    );

    assign issue_request[p] = |grant[p][PORTS-1:0];
    assign issue_inv[p]     = grant[p][INV_SRC];

    // A lookup takes a parking credit of the bank of its key.
    if (PIPE_BANKS == 1) begin : g_one_bank
      assign issue_lookup[p] = issue_request[p];
    end else begin : g_two_banks
      for (genvar b = 0; b < PIPE_BANKS; b++) begin : g_bank
        logic [PORTS-1:0] to_bank;

        for (genvar s = 0; s < PORTS; s++) begin : g_source
          assign to_bank[s] = grant[p][s] & head_bank[s][PIPE_BANKS*p + b];
        end

        assign issue_lookup[PIPE_BANKS*p + b] = |to_bank;
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int p = 0; p < NPIPE; p++) begin
      pop = pop | grant[p];
    end
  end

  // ==========================================================================
  // T3 data multiplexer
  // ==========================================================================

  logic [NPIPE-1:0][REQ_W-1:0]  data_next;
  logic [NPIPE-1:0][SET_W-1:0]  set_next;
  logic [NPIPE-1:0][PORT_W-1:0] port_next;

  always_comb begin
    for (int p = 0; p < NPIPE; p++) begin
      data_next[p] = {{(REQ_W - INV_W){1'b0}}, {INV_W{grant[p][INV_SRC]}} & inv_head_data};
      set_next[p]  = {SET_W{grant[p][INV_SRC]}} & inv_head_set;
      port_next[p] = '0;
      for (int s = 0; s < PORTS; s++) begin
        data_next[p] = data_next[p] | ({REQ_W{grant[p][s]}} & head_data[s]);
        set_next[p]  = set_next[p] | ({SET_W{grant[p][s]}} & head_set[s]);
        port_next[p] = port_next[p] | ({PORT_W{grant[p][s]}} & PORT_W'(s));
      end
    end
  end

  // ==========================================================================
  // T4 register
  // ==========================================================================

  logic [NPIPE-1:0]             t4_valid;
  logic [NPIPE-1:0]             t4_inv;
  logic [NPIPE-1:0]             t4_rsv;
  logic [NPIPE-1:0][REQ_W-1:0]  t4_data;
  logic [NPIPE-1:0][SET_W-1:0]  t4_set;
  logic [NPIPE-1:0][PORT_W-1:0] t4_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t4_valid <= '0;
      t4_inv   <= '0;
      t4_rsv   <= '0;
    end else begin
      t4_valid <= issue_request | issue_inv;
      t4_inv   <= issue_inv;
      t4_rsv   <= rsv_slot;
    end
  end

  always_ff @(posedge clk) begin
    t4_data <= data_next;
    t4_set  <= set_next;
    t4_port <= port_next;
  end

  // ==========================================================================
  // T5 transport register beside each slice
  // ==========================================================================

  // The crossbar stands in the middle of the spine and the slices' lk_ pins
  // take only a short wire, so every pipe gets one more register at its
  // slice. Every pipe has it, which keeps the latency from T3 to R2 equal.
  for (genvar p = 0; p < NPIPE; p++) begin : g_link
    logic              valid;
    logic              inv;
    logic              rsv;
    logic [REQ_W-1:0]  data;
    logic [SET_W-1:0]  set;
    logic [PORT_W-1:0] port;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        inv   <= 1'b0;
        rsv   <= 1'b0;
      end else begin
        valid <= t4_valid[p];
        inv   <= t4_inv[p];
        rsv   <= t4_rsv[p];
      end
    end

    always_ff @(posedge clk) begin
      data <= t4_data[p];
      set  <= t4_set[p];
      port <= t4_port[p];
    end

    assign lk_valid[p] = valid;
    assign lk_inv[p]   = inv;
    assign lk_rsv[p]   = rsv;
    assign lk_data[p]  = data;
    assign lk_set[p]   = set;
    assign lk_port[p]  = port;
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

  for (genvar b = 0; b < NBANK; b++) begin : g_check_bank
    park_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      rel_valid[b] && !issue_lookup[b] |-> park_credit[b] < PARK_W'(SLOTS));
  end

  for (genvar p = 0; p < NPIPE; p++) begin : g_check
    inv_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      pipe_done_credit[p] && !issue_inv[p] |-> inv_credit[p] < INVC_W'(INV_ENTRIES));
    one_done : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      $onehot0(done_credit[PIPE_BANKS*p +: PIPE_BANKS]));
    one_issue : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      $onehot0({rsv_slot[p], grant[p]}));
  end

  logic [SRC-1:0][NPIPE-1:0] grant_by_source;

  always_comb begin
    for (int s = 0; s < SRC; s++) begin
      for (int p = 0; p < NPIPE; p++) begin
        grant_by_source[s][p] = grant[p][s];
      end
    end
  end

  for (genvar s = 0; s < SRC; s++) begin : g_check_source
    one_pipe : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      $onehot0(grant_by_source[s]));
  end
`endif

endmodule
