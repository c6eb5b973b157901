set design $::env(DESIGN)
set build $::env(BUILD)
set level_lefs {}
set level_libs {}
source flow/common.tcl
source flow/$design.tcl

foreach lib [concat $libs(slow) $level_libs] { read_liberty $lib }
read_db $build/4_place.odb
read_sdc $::env(SDC)
source $rc_tcl

# GLOBAL ROUTE
# A trial on the placed top, to size the strip under the notch: overflow and the
# congestion report are read, nothing is kept.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -verbose -congestion_report_file $build/trial_groute.congestion.rpt
