set ::clock_tree_built 1
foreach script {checks query rc} {
  source flow/lib/$script.tcl
}
source flow/capture_clear/lib.tcl
source flow/capture_clear/paths.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# the same paths on the start layout, for the record
read_routed $::env(ECO_START)
report_change_timing before $::env(BUILD_DIR)
