// ----------------------------------------------------------------------------
// mkc_ring_master.sv
// Register ring master with one packet outstanding
// ----------------------------------------------------------------------------

module mkc_ring_master
  import mkc_pkg::*;
  import mkc_tb_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  output logic              in_valid,
  output logic [RING_W-1:0] in_data,
  input  logic              out_valid,
  input  logic [RING_W-1:0] out_data
);

  localparam int TIMEOUT = 400;       // ring cycles for a packet to come back

  logic [RING_W-1:0] flits [$];
  longint unsigned   flit_ring_cycle [$];
  bit                busy;
  int unsigned       packets;

  // Time stamps of the last packet, in core cycles, and the release of the
  // last core reset in ring cycles, written by the bench
  longint unsigned   head_core_cycle;
  longint unsigned   data_core_cycle;
  longint unsigned   core_release_ring_cycle = 0;

  // Triggered as the data flit of a packet is driven onto ring_in
  event              data_flit;

  initial begin
    in_valid = 1'b0;
    in_data  = '0;
    busy     = 1'b0;
    packets  = 0;
  end

  // Nothing is judged before the first ring reset.
  bit armed = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      armed = 1'b1;
    if (out_valid === 1'b1 && armed && ring_rst_n) begin
      if (!busy)
        bench_error($sformatf("ring_out flit %04h with no packet outstanding", out_data));
      flits.push_back(out_data);
      flit_ring_cycle.push_back(ring_cycle);
      if (flits.size() == 2)
        data_core_cycle = cycle;
    end
  end

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic logic [15:0] header(input bit write, input logic [5:0] node, input logic [7:0] address);
    return {write, 1'b0, node, address};
  endfunction

  // Sends one packet and waits for it to return. ok is 0 when a ring reset
  // cut the packet off. A packet that the node serves must be back within 16
  // ring cycles of its data flit, counted from the end of a core reset that
  // came meanwhile, and any other packet one cycle after it went in.
  task automatic transfer(input logic [15:0] head, input logic [15:0] payload,
                          output logic [15:0] back_head, output logic [15:0] back_payload,
                          output bit ok);
    int unsigned     waited;
    longint unsigned data_in;
    longint unsigned deadline;
    bit              served;
    ok           = 1'b0;
    back_head    = '0;
    back_payload = '0;
    served       = head[13:8] == RING_NODE_ID && !head[14];
    flits.delete();
    flit_ring_cycle.delete();
    busy = 1'b1;
    @(negedge ring_clk);
    in_valid = 1'b1;
    in_data  = head;
    head_core_cycle = cycle;
    @(negedge ring_clk);
    in_data  = payload;
    data_in  = ring_cycle;
    -> data_flit;
    @(negedge ring_clk);
    in_valid = 1'b0;
    in_data  = '0;
    waited   = 0;
    while (flits.size() < 2 && waited < TIMEOUT && ring_rst_n) begin
      @(negedge ring_clk);
      waited++;
    end
    busy = 1'b0;
    packets++;
    if (!ring_rst_n)
      return;
    if (flits.size() < 2) begin
      bench_error($sformatf("ring packet %04h %04h did not return in %0d ring cycles", head, payload, TIMEOUT));
      return;
    end
    back_head    = flits[0];
    back_payload = flits[1];
    if (flits.size() > 2)
      bench_error($sformatf("ring returned %0d flits for one packet", flits.size()));
    if (flit_ring_cycle[1] != flit_ring_cycle[0] + 1)
      bench_error($sformatf("ring packet %04h came back with its flits %0d cycles apart", head,
                            flit_ring_cycle[1] - flit_ring_cycle[0]));
    if (served) begin
      deadline = data_in + 17;
      if (core_release_ring_cycle > data_in)
        deadline = core_release_ring_cycle + 17;
      if (flit_ring_cycle[1] > deadline)
        bench_error($sformatf("ring packet %04h served %0d ring cycles after its data flit, limit 16",
                              head, flit_ring_cycle[1] - data_in - 1));
    end else if (flit_ring_cycle[1] != data_in + 1)
      bench_error($sformatf("ring packet %04h for another node forwarded after %0d cycles, expected 1",
                            head, flit_ring_cycle[1] - data_in));
    ok = 1'b1;
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] value, output bit ok);
    logic [15:0] head;
    logic [15:0] back_head;
    logic [15:0] back_payload;
    head = header(1'b1, RING_NODE_ID, address);
    transfer(head, value, back_head, back_payload, ok);
    if (!ok)
      return;
    if (back_head != (head | 16'h4000))
      bench_error($sformatf("ring write %02h returned header %04h, expected %04h", address, back_head, head | 16'h4000));
    if (back_payload != value)
      bench_error($sformatf("ring write %02h returned data %04h, expected %04h", address, back_payload, value));
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] value, output bit ok);
    logic [15:0] head;
    logic [15:0] back_head;
    head = header(1'b0, RING_NODE_ID, address);
    transfer(head, 16'hDEAD, back_head, value, ok);
    if (!ok)
      return;
    if (back_head != (head | 16'h4000))
      bench_error($sformatf("ring read %02h returned header %04h, expected %04h", address, back_head, head | 16'h4000));
  endtask

  task automatic write_checked(input logic [7:0] address, input logic [15:0] value);
    bit ok;
    write(address, value, ok);
    if (!ok)
      bench_error($sformatf("ring write %02h was lost", address));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    bit          ok;
    read(address, value, ok);
    if (!ok)
      bench_error($sformatf("ring read %02h was lost", address));
    else if (value !== expected)
      bench_error($sformatf("ring read %02h gave %04h, expected %04h", address, value, expected));
  endtask

  // A packet for another node, or one already served, must pass unchanged.
  task automatic pass_through(input logic [15:0] head, input logic [15:0] payload);
    logic [15:0] back_head;
    logic [15:0] back_payload;
    bit          ok;
    transfer(head, payload, back_head, back_payload, ok);
    if (ok && (back_head != head || back_payload != payload))
      bench_error($sformatf("ring packet %04h %04h came back as %04h %04h", head, payload, back_head, back_payload));
  endtask

  // Cut the outstanding packet off at a ring reset.
  always @(negedge ring_rst_n) begin
    in_valid = 1'b0;
    in_data  = '0;
  end

endmodule
