// ----------------------------------------------------------------------------
// mkc_inv_driver.sv
// Driver of the invalidate port and monitor of its dones
// ----------------------------------------------------------------------------

module mkc_inv_driver
  import mkc_pkg::*;
  import mkc_tb_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  output logic               valid,
  input  logic               ready,
  output logic [INV_W-1:0]   data,
  input  logic               done_valid,
  input  logic [INVID_W-1:0] done_id
);

  bit          taken;
  logic        reset_seen;
  bit          armed;
  int unsigned waited;

  initial begin
    valid  = 1'b0;
    data   = '0;
    taken      = 1'b0;
    waited     = 0;
    reset_seen = 1'b1;
    armed      = 1'b0;
  end

  // Handshake and dones. A transfer at the first edge of a core reset may be
  // taken and is lost.
  always @(posedge core_clk) begin
    if (valid && ready) begin
      if (!core_rst_n && !reset_seen)
        bench_error("inv accepted a transfer during core reset");
      else if (core_rst_n)
        mkc_ref_model::invalidate_accepted(data);
      taken = 1'b1;
    end
    // Dones are judged from the first reset on, as the block may start in
    // any state.
    if (done_valid === 1'b1 && armed) begin
      if (!core_rst_n && !reset_seen)
        bench_error($sformatf("inv_done_valid during core reset (id %04h)", done_id));
      else if (core_rst_n)
        mkc_ref_model::invalidate_done(done_id);
    end
    if (!core_rst_n)
      armed = 1'b1;
    reset_seen = core_rst_n;
  end

  // Presentation
  always @(negedge core_clk) begin
    if (taken) begin
      if (inv_queue.size() != 0)
        void'(inv_queue.pop_front());
      valid  = 1'b0;
      taken  = 1'b0;
      waited = 0;
    end

    if (valid && inv_queue.size() == 0) begin
      valid  = 1'b0;
      waited = 0;
    end

    if (!valid && inv_queue.size() != 0) begin
      if (waited < inv_queue[0].delay)
        waited++;
      else begin
        valid = 1'b1;
        data  = inv_queue[0].data;
      end
    end
  end

endmodule
