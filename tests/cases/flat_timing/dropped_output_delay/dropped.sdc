unset_output_delay -clock fabric_clk [get_ports mem_req_valid]
