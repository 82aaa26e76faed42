// ----------------------------------------------------------------------------
// mkc_page_index.sv
// Page index from address, region start and page size
// ----------------------------------------------------------------------------

module mkc_page_index
  import mkc_pkg::*;
(
  input  logic                   clk,

  // S5 operands, counted in 4 KiB pages (address bits 48:12, start bits 47:12)
  input  logic [36:0]            address_page,
  input  logic [35:0]            start_page,
  input  logic [SHIFT_W-1:0]     shift,
  input  logic [DESC_BASE_W-1:0] table_base,

  // S6 index
  output logic [PI_W-1:0]        index
);

  // Both page numbers are shifted at S5 and subtracted at S6, because the
  // shift and the subtraction together do not fit one cycle.
  logic [22:0]            address_number_q;
  logic [22:0]            start_number_q;
  logic [DESC_BASE_W-1:0] table_base_q;
  logic [22:0]            page_number;

  always_ff @(posedge clk) begin
    address_number_q <= 23'(address_page >> shift);
    start_number_q   <= 23'(start_page >> shift);
    table_base_q     <= table_base;
  end

  assign page_number = address_number_q - start_number_q;
  assign index       = {table_base_q, page_number};

endmodule
