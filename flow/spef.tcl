set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
set_thread_count $::env(THREADS)

# READ
read_db $::env(INPUT)

# EXTRACTION
# The rules file holds a single model, so one SPEF serves the slow and the fast corner.
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(OUTPUT)
puts "spef: [file size $::env(OUTPUT)] bytes"
