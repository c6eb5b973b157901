# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
source constraints/derates.sdc
# The SRAM macros have a typical view only, so they take twice the cells' derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]

# TEST MODE
# scan_en picks shift or capture in every scan flop and clock gate, and each mode holds it still.
set_case_analysis $scan_en_value [get_ports scan_en]

# PORT ENVIRONMENT
# The partition's timing views are written without input drivers, because the top
# times its own cells in front of these pins.
if {![info exists ::env(PARTITION_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port is registered next to its pin, so the top gets 60% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.6 * $core_period}]
set scan_ports [get_ports {scan_in* scan_out*}]
set inputs [delete_from_list [all_inputs -no_clocks] $scan_ports]
set outputs [delete_from_list [all_outputs] $scan_ports]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chains
# The chains carry no functional data while scan_en is low, yet the scan flops time SI in
# every mode. So in func mode their ports give the top only 10% of the period, which the
# top's own bound on its scan wiring matches; shift mode holds them to the shift budget.
set scan_budget [expr {$scan_en_value ? 0.6 * $core_period : 0.1 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
