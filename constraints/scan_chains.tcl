# SCAN CHAIN COUNTS
# The counts are the RTL package's, so the ports, the stitch, the constraints and the checks agree.
set package [open rtl/dir_pkg.sv]
set package_text [read $package]
close $package
foreach name {BANKS BANK_CHAINS TRACKER_CHAINS TOP_CORE_CHAINS TOP_FABRIC_CHAINS} {
  if {![regexp "localparam int $name *= *(\[0-9\]+);" $package_text -> value]} {
    error "scan chains: rtl/dir_pkg.sv has no $name"
  }
  set scan_count($name) $value
}
set scan_first_top_chain [expr {$scan_count(BANKS) * $scan_count(BANK_CHAINS) + $scan_count(TRACKER_CHAINS)}]
set scan_first_fabric_chain [expr {$scan_first_top_chain + $scan_count(TOP_CORE_CHAINS)}]
set scan_last_chain [expr {$scan_first_fabric_chain + $scan_count(TOP_FABRIC_CHAINS) - 1}]
