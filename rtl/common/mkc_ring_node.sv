// ----------------------------------------------------------------------------
// mkc_ring_node.sv
// Register ring node and configuration registers
// ----------------------------------------------------------------------------

module mkc_ring_node
  import mkc_pkg::*;
(
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               ring_in_valid,
  input  logic [RING_W-1:0]  ring_in_data,
  output logic               ring_out_valid,
  output logic [RING_W-1:0]  ring_out_data,
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               ring_rst_core_n,
  input  logic               bist_mode,
  output logic [63:0]        desc_base,
  output logic [63:0]        page_base,
  output logic               bist_start,
  input  logic               bist_running,
  input  logic               bist_done,
  input  logic               bist_pass,
  input  logic [COLLARS-1:0] bist_fail
);

  // ==========================================================================
  // Ring side
  // ==========================================================================

  localparam int HDR_WRITE  = 15;
  localparam int HDR_SERVED = 14;
  localparam int HDR_NODE   = 8;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_TAKE,
    RING_WAIT,
    RING_BUSY,
    RING_HEADER,
    RING_DATA
  } ring_state_t;

  ring_state_t        ring_state_q;
  logic               data_next_q;
  logic               out_valid_q;
  logic [RING_W-1:0]  out_data_q;
  logic [RING_W-1:0]  hold_header_q;
  logic [RING_W-1:0]  hold_data_q;
  logic               req_q;
  logic               ack_sync;
  logic [RING_W-1:0]  core_rdata_q;

  // A header with this node's id and served clear opens an access. Both
  // flits are held until the core side answers, then sent on back to back.
  logic addressed;
  logic take_data;

  assign addressed = ring_in_valid
                  && !data_next_q
                  && ring_state_q == RING_IDLE
                  && ring_in_data[HDR_NODE +: 6] == RING_NODE_ID
                  && !ring_in_data[HDR_SERVED];
  assign take_data = ring_in_valid && data_next_q && ring_state_q == RING_TAKE;

  // Flit framing
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_next_q <= 1'b0;
    end else if (ring_in_valid) begin
      data_next_q <= !data_next_q;
    end
  end

  // Output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else if (ring_state_q == RING_HEADER) begin
      out_valid_q <= 1'b1;
      out_data_q  <= hold_header_q | RING_W'(1 << HDR_SERVED);
    end else if (ring_state_q == RING_DATA) begin
      out_valid_q <= 1'b1;
      out_data_q  <= hold_data_q;
    end else begin
      out_valid_q <= ring_in_valid && !addressed && !take_data;
      out_data_q  <= ring_in_data;
    end
  end

  // Access and handshake. After a ring reset a new request waits for the
  // synchronized acknowledge to fall, so an answer to a request from before
  // the reset is never taken for a new one. The hold registers reset to a
  // read of address 0x00, which has no side effect, in case the core side
  // still acts on a request that the reset has just withdrawn.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state_q  <= RING_IDLE;
      hold_header_q <= '0;
      hold_data_q   <= '0;
      req_q         <= 1'b0;
    end else begin
      case (ring_state_q)
        RING_IDLE: begin
          if (addressed) begin
            hold_header_q <= ring_in_data;
            ring_state_q  <= RING_TAKE;
          end
        end
        RING_TAKE: begin
          if (take_data) begin
            hold_data_q  <= ring_in_data;
            ring_state_q <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (!ack_sync) begin
            req_q        <= 1'b1;
            ring_state_q <= RING_BUSY;
          end
        end
        RING_BUSY: begin
          if (ack_sync) begin
            req_q        <= 1'b0;
            ring_state_q <= RING_HEADER;
            if (!hold_header_q[HDR_WRITE]) begin
              hold_data_q <= core_rdata_q;
            end
          end
        end
        RING_HEADER: begin
          ring_state_q <= RING_DATA;
        end
        default: begin
          ring_state_q <= RING_IDLE;
        end
      endcase
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

  // ==========================================================================
  // Crossing
  // ==========================================================================

  logic req_sync;
  logic ack_q;

  // The core half of the handshake takes the ring reset, as the core domain
  // sees it, and not the core reset. An access that is open at a core reset
  // is then answered after the release, and a core reset cannot clear read
  // data that the ring side has yet to take.
  mkc_sync2 u_req_sync (
    .clk   (core_clk),
    .rst_n (ring_rst_core_n),
    .d     (req_q),
    .q     (req_sync)
  );

  mkc_sync2 u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // The hold registers are read in the core domain only while the request
  // is open, and they do not change from before req_q rises until after it
  // falls. core_rdata_q is read in the ring domain only while ack_q is high.
  logic              core_write;
  logic [7:0]        core_addr;
  logic [RING_W-1:0] core_wdata;
  logic              access;

  assign core_write = hold_header_q[HDR_WRITE];
  assign core_addr  = hold_header_q[7:0];
  assign core_wdata = hold_data_q;

  // An access waits while the core reset is active, because the registers
  // that it reads or writes are held in reset, and is made after the release.
  assign access = req_sync && !ack_q && core_rst_n;

  // ==========================================================================
  // Core-side registers
  // ==========================================================================

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_BIST_CTRL   = 8'h01;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h02;
  localparam logic [7:0] ADDR_DESC_BASE   = 8'h04;
  localparam logic [7:0] ADDR_PAGE_BASE   = 8'h08;
  localparam logic [7:0] ADDR_BIST_FAIL   = 8'h10;

  logic [63:0]       desc_base_q;
  logic [63:0]       page_base_q;
  logic              start_q;
  logic [RING_W-1:0] read_value;

  // Read multiplexer
  always_comb begin
    case (core_addr)
      ADDR_ID:                read_value = RING_ID_VALUE;
      ADDR_BIST_STATUS:       read_value = {13'd0, bist_running, bist_pass, bist_done};
      ADDR_DESC_BASE:         read_value = desc_base_q[15:0];
      ADDR_DESC_BASE + 8'd1:  read_value = desc_base_q[31:16];
      ADDR_DESC_BASE + 8'd2:  read_value = desc_base_q[47:32];
      ADDR_DESC_BASE + 8'd3:  read_value = desc_base_q[63:48];
      ADDR_PAGE_BASE:         read_value = page_base_q[15:0];
      ADDR_PAGE_BASE + 8'd1:  read_value = page_base_q[31:16];
      ADDR_PAGE_BASE + 8'd2:  read_value = page_base_q[47:32];
      ADDR_PAGE_BASE + 8'd3:  read_value = page_base_q[63:48];
      ADDR_BIST_FAIL:         read_value = bist_fail[15:0];
      ADDR_BIST_FAIL + 8'd1:  read_value = bist_fail[31:16];
      ADDR_BIST_FAIL + 8'd2:  read_value = bist_fail[47:32];
      ADDR_BIST_FAIL + 8'd3:  read_value = bist_fail[63:48];
      ADDR_BIST_FAIL + 8'd4:  read_value = bist_fail[79:64];
      default:                read_value = '0;
    endcase
  end

  // Handshake and read data
  always_ff @(posedge core_clk) begin
    if (!ring_rst_core_n) begin
      ack_q        <= 1'b0;
      core_rdata_q <= '0;
    end else if (access) begin
      ack_q        <= 1'b1;
      core_rdata_q <= read_value;
    end else if (!req_sync) begin
      ack_q        <= 1'b0;
    end
  end

  // Writes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_base_q <= '0;
      page_base_q <= '0;
      start_q     <= 1'b0;
    end else begin
      start_q <= access
              && core_write
              && core_addr == ADDR_BIST_CTRL
              && core_wdata[0]
              && bist_mode
              && !bist_running;
      for (int word = 0; word < 4; word++) begin
        if (access && core_write && core_addr == ADDR_DESC_BASE + 8'(word)) begin
          desc_base_q[16*word +: 16] <= core_wdata;
        end
        if (access && core_write && core_addr == ADDR_PAGE_BASE + 8'(word)) begin
          page_base_q[16*word +: 16] <= core_wdata;
        end
      end
    end
  end

  assign desc_base  = desc_base_q;
  assign page_base  = page_base_q;
  assign bist_start = start_q;

endmodule
