set build_dir $::env(BUILD_DIR)
set design_input $build_dir/4_route.odb
set ::clock_tree_built 1
source flow/tenino_dpd/setup.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# routed timing on extracted wires
# the extraction is nominal and sign-off reads the slow corner with 12% more capacitance, which cost the worst path 0.27 ns, so the repair keeps 0.35 ns in hand
# cells on paths with more slack than that are given back for area, which keeps the routed design at the planned utilization
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extraction
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_routed_timing -setup_margin 0.35 -hold_margin 0.03 -recover -extract_args $extraction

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

extract_parasitics -for_timing {*}$extraction
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -format end

write_db $build_dir/4_eco.odb
write_def $build_dir/4_eco.def
