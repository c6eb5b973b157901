set core_period 952
set fabric_period 1250
set scan_en_value 0
source constraints/top.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
# Flat timing names the registers that the top's own session chose, since there the mean would
# count the partitions' registers too.
if {[info exists ::port_reference]} {
  set core_outside [list -clock core_clk -reference_pin [get_pins $::port_reference(core_clk)]]
  set fabric_outside [list -clock fabric_clk -reference_pin [get_pins $::port_reference(fabric_clk)]]
} else {
  set core_outside [at_mean_arrival core_clk]
  set fabric_outside [at_mean_arrival fabric_clk]
}

# Router channels
set router_inputs [get_ports -filter "direction == input" {req* rsp* inv* ack*}]
set router_outputs [get_ports -filter "direction == output" {req* rsp* inv* ack*}]
set_input_delay {*}$core_outside -max 380 $router_inputs
set_input_delay {*}$core_outside -min 0 $router_inputs
set_output_delay {*}$core_outside -max 380 $router_outputs
set_output_delay {*}$core_outside -min 0 $router_outputs

# Memory side
set memory_inputs [get_ports -filter "direction == input" mem_*]
set_input_delay {*}$fabric_outside -max 625 $memory_inputs
set_input_delay {*}$fabric_outside -min 0 $memory_inputs
set_output_delay {*}$fabric_outside -max 625 $memory_outputs
set_output_delay {*}$fabric_outside -min 0 $memory_outputs

# Scan chains
# The scan flops time SI whatever scan_en holds, but the chains carry no functional data in this
# mode, so their inputs keep only 10% of the period outside and the outputs 2%, since the
# sign-off takes no zero budget. The rest goes to the wires across the die between these ports
# and the partitions' chain ends. The shift mode holds them to their port budgets.
source constraints/scan_chains.tcl
set scan_budget [expr {0.1 * $core_period}]
set fabric_scan_inputs {}
set fabric_scan_outputs {}
for {set chain $scan_first_fabric_chain} {$chain <= $scan_last_chain} {incr chain} {
  lappend fabric_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend fabric_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_scan_inputs [delete_from_list [get_ports scan_in*] $fabric_scan_inputs]
set core_scan_outputs [delete_from_list [get_ports scan_out*] $fabric_scan_outputs]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set scan_output_budget [expr {0.02 * $core_period}]
set_output_delay {*}$core_outside -max $scan_output_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set scan_budget [expr {0.1 * $fabric_period}]
set_input_delay {*}$fabric_outside -max $scan_budget $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set scan_output_budget [expr {0.02 * $fabric_period}]
set_output_delay {*}$fabric_outside -max $scan_output_budget $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs
