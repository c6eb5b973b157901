set design $::env(DESIGN)
set out $::env(BUILD)/synth
source flow/common.tcl
source tools/cell_counts.tcl
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# RVT is read first and sets the time unit (ps). SLVT serves logic alone, since its flops leak
# most for the least gain. The SRAM views come last.
foreach vt {RVT LVT SLVT} {
  foreach lib [lsearch -all -inline -glob $libs(slow) *_${vt}_SS_*] {
    if {$vt eq "SLVT" && [string match *_SEQ_* $lib]} continue
    read_liberty $lib
  }
}
read_liberty {*}$macro_libs

# Clock gating stays off, so clock gates come only from the RTL, and the layout's list serves otherwise.
set_dont_use [lsearch -all -inline -not -exact $dont_use ICG*]

# A higher leakage price for SLVT keeps its share under 35%.
set_layout_estimate -figures {leak_price 0.15}

read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs
flow_source $rc_tcl

# DESIGN
set boxes {}
foreach box $::env(BLACKBOXES) { lappend boxes -blackbox $box }
read_rtl -top $design {*}$boxes {*}$::env(RTL)
set_reset_inputs $::env(RESETS)

# Registers keep their names and places, so that the sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)

# Port budgets count from the mean clock arrival at the registers, so the clocks are taken as ideal
# here. An estimated tree would come off every output budget and add to every input budget.
set_clock_latency 0 [all_clocks]

# Synthesis aims 5% beyond the layout's late derate, to leave room for what placement and the tree lose.
set_timing_derate -late 1.10

# Always-enabled clock gates would go without this.
set clock_gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
write_netlist $out/$design.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt

summarize_cells $out/cell_usage.txt $out/cells.txt
