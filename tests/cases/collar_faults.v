// ----------------------------------------------------------------------------
// collar_faults.v
// Macro with a deep input collar and muxed read data
// ----------------------------------------------------------------------------

// The address bit passes two cells that the collar's run register feeds, and
// read bit 0 reaches a functional register through a cell that run selects.
module collar_faults (clk, func_addr, func_data, result);
  input clk;
  input func_addr;
  input func_data;
  output result;
  wire run_n;
  wire addr_q_n;
  wire gated;
  wire gated_n;
  wire macro_addr;
  wire [127:0] read_data;
  wire read_mux;
  wire result_n;

  DFFHQNx1_ASAP7_75t_R \u_sram.u_collar.ctl_q[0]  (.CLK(clk), .D(func_data), .QN(run_n));
  DFFHQNx1_ASAP7_75t_R \u_pipe.addr_q  (.CLK(clk), .D(func_addr), .QN(addr_q_n));
  AND2x2_ASAP7_75t_R u_gate (.A(addr_q_n), .B(run_n), .Y(gated));
  INVx1_ASAP7_75t_R u_invert (.A(gated), .Y(gated_n));
  OR2x2_ASAP7_75t_R u_merge (.A(gated_n), .B(run_n), .Y(macro_addr));
  fakeram_256x128 \u_sram.u_macro  (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in({ 7'b0000000, macro_addr }),
    .wd_in(128'h0),
    .rd_out(read_data)
  );
  AO22x1_ASAP7_75t_R u_read_mux (.A1(read_data[0]), .A2(run_n), .B1(func_data), .B2(run_n), .Y(read_mux));
  DFFHQNx1_ASAP7_75t_R \u_pipe.result_q  (.CLK(clk), .D(read_mux), .QN(result_n));
  INVx1_ASAP7_75t_R u_out (.A(result_n), .Y(result));
endmodule
