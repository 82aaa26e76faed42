tb/mkc_tb_pkg.sv
tb/mkc_ref_model.sv
tb/mkc_req_driver.sv
tb/mkc_inv_driver.sv
tb/mkc_result_monitor.sv
tb/mkc_host_memory.sv
tb/mkc_ring_master.sv
tb/mkc_port_checker.sv
tb/mkc_tb.sv
