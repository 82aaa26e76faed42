// ----------------------------------------------------------------------------
// mkc_top_skid.sv
// Two-entry skid buffer with registered ready
// ----------------------------------------------------------------------------

module mkc_top_skid #(
  parameter int WIDTH     = 8,
  parameter bit HEAD_GATE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             push;
  logic             head_free;
  logic             head_valid_next;
  logic             spare_valid_next;

  assign push      = in_valid & ready_q;
  assign head_free = ~head_valid | out_ready;

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  // The pop may come late from a grant, so it selects between next states
  // that are formed without it.
  assign head_valid_next  = head_free ? (spare_valid | push) : 1'b1;
  assign spare_valid_next = head_free ? (spare_valid & push) : (spare_valid | push);

  // Ready is its own flop, cleared while the enable is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready_q     <= enable & ~spare_valid_next;
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================

  // The gates open on registered state only, because valid and ready may
  // arrive late from a port or a grant. The spare loads whenever ready is
  // high, which is exactly while it is empty. The head takes a clock gate
  // where the pop is known early, and a hold multiplexer behind a late one.
  logic spare_clk;

  mkc_clock_gate u_spare_gate (
    .clk     (clk),
    .en      (ready_q),
    .test_en (test_mode),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  if (HEAD_GATE) begin : g_head_gate
    logic head_clk;

    mkc_clock_gate u_head_gate (
      .clk     (clk),
      .en      (head_free),
      .test_en (test_mode),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (spare_valid) begin
        head_data <= spare_data;
      end else begin
        head_data <= in_data;
      end
    end
  end else begin : g_head_hold
    always_ff @(posedge clk) begin
      if (head_free) begin
        if (spare_valid) begin
          head_data <= spare_data;
        end else begin
          head_data <= in_data;
        end
      end
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = head_valid;
  assign out_data  = head_data;

endmodule
