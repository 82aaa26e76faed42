// ----------------------------------------------------------------------------
// mkc_top_req_port.sv
// Port skid, key hash and T2 transport register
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
  output logic [NPIPE-1:0] t2_pipe,
  output logic [SET_W-1:0] t2_set
);

  localparam int PIPE_W = $clog2(NPIPE);

  // ==========================================================================
  // T1 skid and input register
  // ==========================================================================

  logic             t1_valid;
  logic [WIDTH-1:0] t1_data;
  logic             t2_load;

  mkc_top_skid #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (enable),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (t1_valid),
    .out_ready (t2_load),
    .out_data  (t1_data)
  );

  // ==========================================================================
  // Key hash
  // ==========================================================================

  logic [KEY_W-1:0]  key;
  logic [10:0]       hash;
  logic [PIPE_W-1:0] pipe;
  logic [NPIPE-1:0]  pipe_onehot;

  assign key         = t1_data[KEY_W-1:0];
  assign hash        = key_hash(key);
  assign pipe        = hash[PIPE_W-1:0];
  assign pipe_onehot = NPIPE'(1) << pipe;

  // ==========================================================================
  // T2 register
  // ==========================================================================

  // The valid is held twice: one copy for the load decision here and one
  // whose only load is the long wire to the crossbar.
  logic t2_held;

  assign t2_load = ~t2_held | t2_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_held  <= 1'b0;
      t2_valid <= 1'b0;
    end else if (t2_load) begin
      t2_held  <= t1_valid;
      t2_valid <= t1_valid;
    end
  end

  logic t2_clk;

  mkc_clock_gate u_t2_gate (
    .clk     (clk),
    .en      (t2_load & t1_valid),
    .test_en (test_mode),
    .gclk    (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_data <= t1_data;
    t2_pipe <= pipe_onehot;
    t2_set  <= hash[10:3];
  end

endmodule
