// ----------------------------------------------------------------------------
// fakeram_256x128.v
// Behavioural model of the 256x128 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [127:0] rd_out;
  input  wire [7:0]   addr_in;
  input  wire         we_in;
  input  wire [127:0] wd_in;
  input  wire         clk;
  input  wire         ce_in;

  reg [127:0] mem [0:255];

  integer word;

  // A write replaces the addressed word and leaves rd_out as it was. A read
  // updates rd_out after the edge, and rd_out holds while ce_in is low.
  // Unknown controls corrupt the array and the read data, so a four-state
  // simulation sees them.
  always @(posedge clk) begin
    if (^ce_in === 1'bx) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= 128'bx;
      rd_out <= 128'bx;
    end else if (ce_in) begin
      if (^we_in === 1'bx || ^addr_in === 1'bx) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= 128'bx;
        rd_out <= 128'bx;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
