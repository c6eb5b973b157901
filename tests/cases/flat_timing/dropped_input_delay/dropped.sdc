unset_input_delay -clock fabric_clk [get_ports {mem_rsp_data[65]}]
