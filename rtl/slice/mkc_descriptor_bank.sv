// ----------------------------------------------------------------------------
// mkc_descriptor_bank.sv
// Descriptor macros of one set bank and way multiplexer
// ----------------------------------------------------------------------------

module mkc_descriptor_bank
  import mkc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [BIST_W-1:0] bist_ctl,
  output logic [WAYS-1:0]   bist_fail,

  // S3 access
  input  logic [WAYS-1:0]   access_ways,
  input  logic              write,
  input  logic [SET_W-1:0]  access_set,
  input  logic [DESC_W-1:0] write_data,

  // S4 way multiplexer
  input  logic [WAYS-1:0]   read_select,
  output logic [DESC_W-1:0] read_data
);

  logic [DESC_W-1:0] way_data [WAYS];

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    mkc_sram_256x128 #(
      .CLOCK_GATE (1'b1)
    ) u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .ce        (access_ways[way]),
      .we        (write),
      .addr      (access_set),
      .wdata     (write_data),
      .rdata     (way_data[way]),
      .bist_ctl  (bist_ctl),
      .bist_fail (bist_fail[way])
    );
  end

  // ==========================================================================
  // Way multiplexer
  // ==========================================================================

  always_comb begin
    read_data = '0;
    for (int way = 0; way < WAYS; way++) begin
      read_data = read_data | (way_data[way] & {DESC_W{read_select[way]}});
    end
  end

endmodule
