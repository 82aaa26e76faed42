// ----------------------------------------------------------------------------
// mkc_top_port_buffer.sv
// Port buffer behind a ready loop of several registers
// ----------------------------------------------------------------------------

module mkc_top_port_buffer #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 4,
  parameter int LOOP       = 3,
  parameter bit LATE_READY = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             ready,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // A ready decision allows one push LOOP edges later, when in_valid meets
  // the same ready delayed by LOOP - 1 registers. Ready is set while the
  // entries that stay free after the edge cover the pushes still allowed by
  // earlier ready cycles and one more.
  localparam int SPARES = DEPTH - 1;
  localparam int CNT_W  = $clog2(DEPTH + 1);
  localparam int SUM_W  = $clog2(DEPTH + LOOP + 1);

  logic              head_valid;
  logic [WIDTH-1:0]  head_data;
  logic [CNT_W-1:0]  count;
  logic              spare_any;
  logic              spare_full;
  logic [SPARES-1:0] write_sel;
  logic [SPARES-1:0] read_sel;
  logic              ready_q;
  logic              ready_out;
  logic [LOOP-2:0]   ready_seen;

  logic              push;
  logic              pop;
  logic              head_free;
  logic              refill;
  logic              store;
  logic [CNT_W-1:0]  count_next;
  logic [SUM_W-1:0]  allowed;
  logic [SUM_W-1:0]  claimed;
  logic              ready_next;

  assign push      = in_valid & ready_seen[LOOP-2];
  assign pop       = head_valid & out_ready;
  assign head_free = ~head_valid | out_ready;
  assign refill    = head_free & spare_any;
  assign store     = push & ~(head_free & ~spare_any);

  // ==========================================================================
  // Occupancy and ready
  // ==========================================================================

  // Each flag is worked out for both values of the push, which selects
  // between them last, because it comes from a register at the far edge.
  logic [CNT_W-1:0] kept;
  logic             spare_any_next;
  logic             spare_full_next;

  assign kept            = count - CNT_W'(pop);
  assign count_next      = push ? kept + 1'b1 : kept;
  assign spare_any_next  = push ? (kept >= CNT_W'(1)) : (kept >= CNT_W'(2));
  assign spare_full_next = push ? (kept == CNT_W'(DEPTH - 1)) : (kept == CNT_W'(DEPTH));

  // Pushes still allowed after this edge: this cycle's ready and every
  // delayed copy but the one that qualifies this cycle's push.
  always_comb begin
    allowed = SUM_W'(ready_q);
    for (int k = 0; k < LOOP - 2; k++) begin
      allowed = allowed + SUM_W'(ready_seen[k]);
    end
  end

  assign claimed    = SUM_W'(kept) + allowed;
  assign ready_next = enable & (push ? (claimed < SUM_W'(DEPTH - 1)) : (claimed < SUM_W'(DEPTH)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      count      <= '0;
      spare_any  <= 1'b0;
      spare_full <= 1'b0;
      write_sel  <= SPARES'(1);
      read_sel   <= SPARES'(1);
      ready_q    <= 1'b0;
      ready_out  <= 1'b0;
      ready_seen <= '0;
    end else begin
      if (head_free) begin
        head_valid <= spare_any | push;
      end
      count      <= count_next;
      spare_any  <= spare_any_next;
      spare_full <= spare_full_next;
      if (store) begin
        write_sel <= {write_sel[SPARES-2:0], write_sel[SPARES-1]};
      end
      if (refill) begin
        read_sel <= {read_sel[SPARES-2:0], read_sel[SPARES-1]};
      end
      ready_q    <= ready_next;
      ready_out  <= ready_next;
      ready_seen <= (ready_seen << 1) | (LOOP - 1)'(ready_q);
    end
  end

  // ==========================================================================
  // Spare entries
  // ==========================================================================

  // The entry under the write pointer loads every cycle until a push claims
  // it, so its clock gate opens on registered state alone.
  logic [SPARES-1:0][WIDTH-1:0] spares;
  logic [WIDTH-1:0]             spare_head;

  for (genvar e = 0; e < SPARES; e++) begin : g_spare
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    mkc_clock_gate u_gate (
      .clk     (clk),
      .en      (write_sel[e] & ~spare_full),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign spares[e] = value;
  end

  always_comb begin
    spare_head = '0;
    for (int e = 0; e < SPARES; e++) begin
      spare_head = spare_head | ({WIDTH{read_sel[e]}} & spares[e]);
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  // A ready that comes from an input port arrives too late for a clock gate,
  // whose clock runs ahead of the registers. With LATE_READY the gate opens
  // on registered state whenever the head may take a value, and the ready
  // picks load or hold on the data side.
  logic head_clk;
  logic head_open;

  if (LATE_READY) begin : g_head_late
    assign head_open = spare_any | push;

    always_ff @(posedge head_clk) begin
      if (head_free) begin
        if (spare_any) begin
          head_data <= spare_head;
        end else begin
          head_data <= in_data;
        end
      end
    end
  end else begin : g_head_early
    assign head_open = head_free;

    always_ff @(posedge head_clk) begin
      if (spare_any) begin
        head_data <= spare_head;
      end else begin
        head_data <= in_data;
      end
    end
  end

  mkc_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_open),
    .test_en (test_mode),
    .gclk    (head_clk)
  );

  // The ready output is a copy of its own, so that the long wire to the
  // far edge hangs on no gate of the ready loop.
  assign ready     = ready_out;
  assign out_valid = head_valid;
  assign out_data  = head_data;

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

  overflow : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    push |-> (count != CNT_W'(DEPTH)));
`endif

endmodule
