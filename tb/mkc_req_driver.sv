// ----------------------------------------------------------------------------
// mkc_req_driver.sv
// Driver of one lookup request port
// ----------------------------------------------------------------------------

module mkc_req_driver
  import mkc_pkg::*;
  import mkc_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic             valid,
  input  logic             ready,
  output logic [REQ_W-1:0] data
);

  bit          taken;
  logic        reset_seen;
  int unsigned waited;

  initial begin
    valid  = 1'b0;
    data   = '0;
    taken      = 1'b0;
    waited     = 0;
    reset_seen = 1'b1;
  end

  // Transfers are judged on the rising edge, inputs change on the falling one.
  // A transfer at the first edge of a core reset may be taken and is lost.
  always @(posedge core_clk) begin
    if (valid && ready) begin
      if (!core_rst_n && !reset_seen)
        bench_error($sformatf("req%0d accepted a transfer during core reset", PORT));
      else if (core_rst_n)
        mkc_ref_model::lookup_accepted(PORT, data);
      taken = 1'b1;
    end
    reset_seen = core_rst_n;
  end

  always @(negedge core_clk) begin
    if (taken) begin
      if (req_queue[PORT].size() != 0)
        void'(req_queue[PORT].pop_front());
      valid  = 1'b0;
      taken  = 1'b0;
      waited = 0;
    end

    // A reset flushes the queue under a presented request.
    if (valid && req_queue[PORT].size() == 0) begin
      valid  = 1'b0;
      waited = 0;
    end

    if (!valid && req_queue[PORT].size() != 0) begin
      if (waited < req_queue[PORT][0].delay)
        waited++;
      else begin
        valid = 1'b1;
        data  = req_queue[PORT][0].data;
      end
    end
  end

endmodule
