set build_dir $::env(BUILD_DIR)
set design_input $build_dir/4_route.odb
set ::clock_tree_built 1
source flow/tenino_dpd/setup.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# routed timing on extracted wires, at sign-off's spread of capacitance
# the chip times the block with the kit's views and 12% more capacitance than the nominal extraction, which cost the fit engine's long wires 0.4 ns, so setup is repaired on rules scaled up by 12% and hold on rules scaled down by 12%
exec python3 flow/scripts/scale_rules.py $platform_dir/rcx_patterns.rules $build_dir/rules_max.rules 1.12
exec python3 flow/scripts/scale_rules.py $platform_dir/rcx_patterns.rules $build_dir/rules_min.rules 0.88
set extraction_max [list -ext_model_file $build_dir/rules_max.rules]
set extraction_min [list -ext_model_file $build_dir/rules_min.rules]
extract_parasitics -for_timing {*}$extraction_max
report_worst_slack -max -digits 3
repair_routed_timing -setup_margin 0.12 -recover -skip_hold -extract_args $extraction_max
extract_parasitics -for_timing {*}$extraction_min
report_worst_slack -min -digits 3
repair_routed_timing -setup_margin 0.12 -hold_margin 0.03 -extract_args $extraction_min

# spare groups for metal-only fixes, as rows and columns a region, in the gaps that the repaired layout leaves
# they go in after the repair, which gives area back only above a slack threshold, so they change none of its choices
global_route -start_incremental
remove_fillers
place_spares {drive {2 7} fit {2 5} mac {2 3} west {2 2} east {2 2}}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -end_incremental
detailed_route
check_antennas

# the routes after the repair
drt::check_drc -output_file $build_dir/eco_drc.rpt
set handle [open $build_dir/eco_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations} {
  fail "the routed repair left $violations violations (eco_drc.rpt)"
}

extract_parasitics -for_timing {*}$extraction_max
report_worst_slack -max -digits 3
extract_parasitics -for_timing {*}$extraction_min
report_worst_slack -min -digits 3
extract_parasitics -for_timing {*}$extraction_max
report_checks -path_delay max -scenes slow -group_path_count 5 -format end

write_db $build_dir/4_eco.odb
write_def $build_dir/4_eco.def
