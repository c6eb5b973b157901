# The core clock defined on the reset port reaches no clock pin.
create_clock -name core_clk -period 952 [get_ports core_rst_n]
