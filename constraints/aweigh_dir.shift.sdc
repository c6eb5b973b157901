set core_period 8000
set fabric_period 8000
set scan_en_value 1
source constraints/top.sdc

# PORT BUDGETS
# Every port has 3200 ps outside, on the clock of its own domain. The last chains are the top's
# fabric chains.
source /opt/signoff/sdc.tcl
source constraints/scan_chains.tcl
# Flat timing names the registers that the top's own session chose, since there the mean would
# count the partitions' registers too.
if {[info exists ::port_reference]} {
  set core_outside [list -clock core_clk -reference_pin [get_pins $::port_reference(core_clk)]]
  set fabric_outside [list -clock fabric_clk -reference_pin [get_pins $::port_reference(fabric_clk)]]
} else {
  set core_outside [at_mean_arrival core_clk]
  set fabric_outside [at_mean_arrival fabric_clk]
}
set fabric_chain_inputs {}
set fabric_chain_outputs {}
for {set chain $scan_first_fabric_chain} {$chain <= $scan_last_chain} {incr chain} {
  lappend fabric_chain_inputs [get_ports "scan_in\[$chain\]"]
  lappend fabric_chain_outputs [get_ports "scan_out\[$chain\]"]
}

# Core domain
set core_inputs [delete_from_list [get_ports -filter "direction == input" {req* rsp* inv* ack* scan_in*}] $fabric_chain_inputs]
set core_outputs [delete_from_list [get_ports -filter "direction == output" {req* rsp* inv* ack* scan_out*}] $fabric_chain_outputs]
set_input_delay {*}$core_outside -max 3200 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3200 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Fabric domain
set fabric_inputs [concat [get_ports -filter "direction == input" mem_*] $fabric_chain_inputs]
set fabric_outputs [concat $memory_outputs $fabric_chain_outputs]
set_input_delay {*}$fabric_outside -max 3200 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3200 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
