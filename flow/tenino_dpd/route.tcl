set build_dir $::env(BUILD_DIR)
set design_input $build_dir/3_cts.odb
set ::clock_tree_built 1
source flow/tenino_dpd/setup.tcl

# global route
# crowding on Metal2 is what slows the detailed route, so the lower layers keep more room
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/congestion.rpt -verbose

# repair on global routes, with the tree fixed
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
# the routed repair on extracted wires keeps the margin for extraction, so this repair aims low and spends no more area than global routes ask
repair_timing -setup -setup_margin 0.05
# extra hold uncertainty on the sram clock pins gives their inputs 0.1 ns of margin
# SRAM_HOLD_PINS adds the self-test clock pins, whose inputs the macros' views time from A_BIST_CLK
set sram_hold_pins */A_CLK
if {[info exists ::env(SRAM_HOLD_PINS)] && $::env(SRAM_HOLD_PINS) ne ""} {
  set sram_hold_pins $::env(SRAM_HOLD_PINS)
}
set sram_clock_pins [get_pins $sram_hold_pins]
set_clock_uncertainty -hold 0.12 $sram_clock_pins
repair_timing -hold -hold_margin 0.03
unset_clock_uncertainty -hold $sram_clock_pins
scan_repair_shift_hold constraints/shift.sdc $::env(SDC_FILE) -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

# fill before the detailed route
# plain fill only, because decap cells break M1.b next to the rails
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# detailed route
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set handle [open $build_dir/route_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations} {
  fail "detailed route left $violations violations (route_drc.rpt)"
}
check_antennas

write_db $build_dir/4_route.odb
write_def $build_dir/4_route.def
