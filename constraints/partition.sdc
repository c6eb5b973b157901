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
# Every port is registered next to its pin, so the top gets 60% of the period. That holds for
# the scan ports too: the scan flops time SI in every mode, and the top's wires between its scan
# ports and a partition's chain ends cross the die (about 420 ps at the slow corner). With 10%
# for them in func mode, the tracker's chain ends took 400 ps inside and the flat timing missed
# by 3.4 ps at scan_out[122].
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.6 * $core_period}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
