# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# DERATES
source constraints/derates.sdc

# TEST MODE
# scan_en picks shift or capture in every scan flop and clock gate, and each mode holds it still.
set_case_analysis $scan_en_value [get_ports scan_en]

# PORT ENVIRONMENT
set memory_outputs [get_ports -filter "direction == output" mem_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [delete_from_list [all_outputs] $memory_outputs]
set_load 10 $memory_outputs

# CLOCK CROSSINGS
# core_clk and fabric_clk are asynchronous. Every path between them ends at a synchronizer or at
# a bridge FIFO word that a synchronized pointer qualifies, so each is bounded to one core period
# and has no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# RESETS
# Both resets are asynchronous pins that reach only the first stage of their synchronizers,
# so they get the same bound as a crossing and no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
