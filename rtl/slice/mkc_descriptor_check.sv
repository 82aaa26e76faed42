// ----------------------------------------------------------------------------
// mkc_descriptor_check.sv
// Bounds, rights and protection-domain checks
// ----------------------------------------------------------------------------

module mkc_descriptor_check
  import mkc_pkg::*;
(
  input  logic [DESC_START_W:0]   address,
  input  logic                    address_high,
  input  logic [DESC_START_W:0]   address_end,
  input  logic [PD_W-1:0]         domain,
  input  logic [ACC_W-1:0]        access,
  input  logic [DESC_START_W-1:0] region_start,
  input  logic [DESC_LEN_W-1:0]   region_length,
  input  logic [PD_W-1:0]         region_domain,
  input  logic [ACC_W-1:0]        region_rights,
  output logic [STAT_W-1:0]       status
);

  logic [DESC_START_W:0] region_end;
  logic                  bounds_ok;
  logic                  rights_ok;
  logic                  domain_ok;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The access end arrives as va + max(len, 1), so a zero-length access
  // needs only its first byte inside the region. Every region ends below
  // 2^49, and an address or access end at or above 2^49 arrives as
  // address_high alone.
  assign region_end = {1'b0, region_start} + {{(DESC_START_W + 1 - DESC_LEN_W){1'b0}}, region_length};
  assign bounds_ok  = !address_high && (address >= {1'b0, region_start}) && (address_end <= region_end);
  assign rights_ok  = ((access & ~region_rights) == '0);
  assign domain_ok  = (domain == region_domain);

  always_comb begin
    if (!bounds_ok) begin
      status = ST_BOUNDS;
    end else if (!rights_ok) begin
      status = ST_RIGHTS;
    end else if (!domain_ok) begin
      status = ST_DOMAIN;
    end else begin
      status = ST_OK;
    end
  end

endmodule
