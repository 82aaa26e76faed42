// ----------------------------------------------------------------------------
// fakeregfile_64x64.v
// Behavioural model of the 64x64 1R1W register file macro
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
  rclk,
  wclk,
  ren_in,
  raddr_in,
  rdata_out,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input  wire        rclk;
  input  wire        wclk;
  input  wire        ren_in;
  input  wire [5:0]  raddr_in;
  output reg  [63:0] rdata_out;
  input  wire        wen_in;
  input  wire [5:0]  waddr_in;
  input  wire [63:0] wdata_in;
  input  wire [63:0] wmask_in;

  reg [63:0] mem [0:63];

  integer word;

  // Write port, bit-masked
  always @(posedge wclk) begin
    if (^wen_in === 1'bx) begin
      for (word = 0; word < 64; word = word + 1)
        mem[word] <= 64'bx;
    end else if (wen_in) begin
      if (^waddr_in === 1'bx) begin
        for (word = 0; word < 64; word = word + 1)
          mem[word] <= 64'bx;
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // Read port, registered; rdata_out holds while ren_in is low
  always @(posedge rclk) begin
    if (^ren_in === 1'bx) begin
      rdata_out <= 64'bx;
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
