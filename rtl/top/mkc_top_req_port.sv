// ----------------------------------------------------------------------------
// mkc_top_req_port.sv
// Port edge registers, key hash and T2 buffer
// ----------------------------------------------------------------------------

module mkc_top_req_port
  import mkc_pkg::*;
#(
  parameter int WIDTH = REQ_W
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             t2_valid,
  input  logic             t2_ready,
  output logic [WIDTH-1:0] t2_data,
  output logic [NBANK-1:0] t2_bank,
  output logic [SET_W-1:0] t2_set
);

  localparam int BANK_W = $clog2(NBANK);
  localparam int ITEM_W = SET_W + NBANK + WIDTH;

  // ==========================================================================
  // T1 edge registers beside the pins
  // ==========================================================================

  // The pins take a plain register each, with no logic in front, because
  // the wire across the slice column leaves no time for the buffer's
  // control. The valid needs no reset, because the buffer also needs its
  // own delayed ready for a push, and that is low through a reset.
  logic             edge_valid;
  logic [WIDTH-1:0] edge_data;
  logic             edge_ready;
  logic             ready;

  always_ff @(posedge clk) begin
    edge_valid <= in_valid;
    edge_data  <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_ready <= 1'b0;
    end else begin
      edge_ready <= ready;
    end
  end

  assign in_ready = edge_ready;

  // ==========================================================================
  // Key hash
  // ==========================================================================

  logic [KEY_W-1:0]  key;
  logic [10:0]       hash;
  logic [BANK_W-1:0] bank;
  logic [NBANK-1:0]  bank_onehot;

  assign key         = edge_data[KEY_W-1:0];
  assign hash        = key_hash(key);
  assign bank        = hash[BANK_W-1:0];
  assign bank_onehot = NBANK'(1) << bank;

  // ==========================================================================
  // T2 buffer in the spine
  // ==========================================================================

  // The head of the buffer is the T2 register, whose only load is the long
  // wire to the crossbar.
  mkc_top_port_buffer #(
    .WIDTH (ITEM_W),
    .DEPTH (4),
    .LOOP  (3)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (enable),
    .in_valid  (edge_valid),
    .in_data   ({hash[10:3], bank_onehot, edge_data}),
    .ready     (ready),
    .out_valid (t2_valid),
    .out_ready (t2_ready),
    .out_data  ({t2_set, t2_bank, t2_data})
  );

endmodule
