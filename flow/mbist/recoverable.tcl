set build_dir $::env(BUILD_DIR)
set design_input build/tenino_dpd/5_final.odb
set ::clock_tree_built 1
source flow/tenino_dpd/setup.tcl
source flow/mbist/recover.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set block [ord::get_db_block]

# area that release 1.1 gives back at the kit's setup margin of +0.10 ns, before the change is built
exec python3 flow/scripts/scale_rules.py $platform_dir/rcx_patterns.rules $build_dir/rules_max.rules 1.12
exec python3 flow/scripts/scale_rules.py $platform_dir/rcx_patterns.rules $build_dir/rules_min.rules 0.88
set extraction_max [list -ext_model_file $build_dir/rules_max.rules]
set extraction_min [list -ext_model_file $build_dir/rules_min.rules]

proc report_timing_state {step} {
  extract_parasitics -for_timing {*}$::extraction_min
  report_worst_slack -min -digits 3
  extract_parasitics -for_timing {*}$::extraction_max
  report_worst_slack -max -digits 3
  puts "recoverable: $step: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count] violations"
}

report_timing_state "release 1.1"
global_route -start_incremental
remove_fillers
set recovered [recover_area 0.10 $build_dir/recoverable.txt]
global_route -end_incremental
detailed_route
check_antennas
report_timing_state "after recovery and routing"
puts [format "recoverable: %.0f um2 at +0.10 ns" $recovered]
