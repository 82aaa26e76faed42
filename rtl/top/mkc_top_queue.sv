// ----------------------------------------------------------------------------
// mkc_top_queue.sv
// Small first-in first-out queue
// ----------------------------------------------------------------------------

module mkc_top_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  localparam int PTR_W = $clog2(DEPTH),
  localparam int CNT_W = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             nonempty,
  output logic [CNT_W-1:0] count,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [CNT_W-1:0] count_q;
  logic             nonempty_q;
  logic             take;
  logic [CNT_W-1:0] count_next;

  assign take = pop & nonempty_q;

  always_comb begin
    count_next = count_q;
    if (push & ~take) begin
      count_next = count_q + 1'b1;
    end else if (take & ~push) begin
      count_next = count_q - 1'b1;
    end
  end

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      count_q    <= '0;
      nonempty_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (take) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count_q    <= count_next;
      nonempty_q <= (count_next != '0);
    end
  end

  // Each entry has its own clock gate in place of a hold multiplexer.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             write;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign write = push & (write_ptr == PTR_W'(e));

    mkc_clock_gate u_gate (
      .clk     (clk),
      .en      (write),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[e] = value;
  end

  assign nonempty  = nonempty_q;
  assign count     = count_q;
  assign head_data = entries[read_ptr];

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
    push |-> (count_q != CNT_W'(DEPTH)) || take);
`endif

endmodule
