# EXTRACTION
# set_extraction_rules_file fits laypnr's estimates of wire parasitics to the extraction rules.
# OpenROAD's estimates come from the values of set_layer_rc and set_wire_rc alone.
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# -for_timing hands the extracted parasitics to the timer at once. OpenROAD's extraction reaches
# the timer through write_spef and read_spef.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. OpenROAD's builder
# takes no skew limit.
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# repair_clock_tree evens out a built tree against the skew limit. OpenROAD has no such repair.
proc balance_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# PORTS UNDER CASE ANALYSIS
# repair_design leaves the net of a port under set_case_analysis with all its loads, and
# -case_ports buffers it too. OpenROAD's repair_design has no such option.
proc repair_design_held_ports {args} {
  repair_design -case_ports {*}$args
}

# REPAIR IN PLACE
# laypnr's repair_timing also moves cells, for shorter wires or along late paths, unless told
# -skip_cell_moves. OpenROAD's repair_timing moves none.
proc repair_timing_in_place {args} {
  repair_timing {*}$args -skip_cell_moves
}

# ROUTED REPAIR
# repair_routed_timing repairs a routed layout on extracted parasitics, routes and extracts again
# round by round, and undoes a round that loses. OpenROAD repairs on estimates only. The margins,
# rules and layers are the stage's own settings. The extra rounds go on while a round still gains.
proc repair_routed_layout {{rounds standard}} {
  switch -- $rounds {
    standard { set extra {} }
    extra { set extra {-more_rounds} }
    default { error "repair_routed_layout: rounds must be standard or extra, not $rounds" }
  }
  repair_routed_timing {*}$extra -setup_margin $::setup_margin -hold_margin $::hold_margin -all_gains \
    -extract_args [list -ext_model_file $::rcx_rules] \
    -design_args [list -case_ports -slew_margin $::slew_margin] \
    -route_args [list -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer]
}

# ROUTING CHECKS
# check_wiring follows each net's metal alone and returns its count of opens, dead ends, loops
# and joints. OpenROAD has no such count.
proc wiring_faults {} {
  return [check_wiring]
}

# The nets behind check_wiring's faults, read from its listing: each line names the net after
# the kind of fault.
proc wiring_fault_nets {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  check_wiring -verbose
  set listing [sta::redirect_string_end]
  set nets {}
  foreach line [split $listing "\n"] {
    if {[string index $line 0] eq "\[" || $line eq ""} { continue }
    foreach word $line {
      set net [$block findNet $word]
      if {$net ne "NULL"} {
        lappend nets $net
        break
      }
    }
  }
  return [lsort -unique $nets]
}

# detailed_route -check_only counts and reports the rule violations of a finished route and
# routes nothing. OpenROAD's detailed_route has no mode that only checks.
proc check_routing_rules {report} {
  detailed_route -check_only -output_drc $report
}
