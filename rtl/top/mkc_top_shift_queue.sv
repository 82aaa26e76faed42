// ----------------------------------------------------------------------------
// mkc_top_shift_queue.sv
// Queue whose head is always the first register
// ----------------------------------------------------------------------------

module mkc_top_shift_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // The head comes straight from a register, so a late pop decision does
  // not have to pass a read multiplexer first.
  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic                        take;

  assign take = pop & valid[0];

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Entry e takes the incoming word when it is the first free one after
  // this cycle's shift, or the word behind it when the queue shifts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (take) begin
          if (e == DEPTH - 1) begin
            valid[e] <= push & valid[e];
          end else begin
            valid[e] <= valid[e + 1] | (push & valid[e]);
          end
        end else begin
          if (e == 0) begin
            valid[e] <= valid[e] | push;
          end else begin
            valid[e] <= valid[e] | (push & valid[e - 1]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (take) begin
        if (e == DEPTH - 1) begin
          entries[e] <= push_data;
        end else if (valid[e + 1]) begin
          entries[e] <= entries[e + 1];
        end else begin
          entries[e] <= push_data;
        end
      end else if (~valid[e]) begin
        entries[e] <= push_data;
      end
    end
  end

  assign head_valid = valid[0];
  assign head_data  = entries[0];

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
    push |-> !valid[DEPTH-1] || take);
`endif

endmodule
