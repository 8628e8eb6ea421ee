set build_dir $::env(BUILD_DIR)
set design_input $build_dir/1_floorplan.odb
source flow/tenino_dpd/setup.tcl

# drive path registers first, so that their logic gathers around them
source [expr {[info exists ::env(SLICES_SCRIPT)] ? $::env(SLICES_SCRIPT) : "flow/tenino_dpd/slices.tcl"}]

set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# the first pass is not timing-driven, because its repairs would buffer the tied scan outputs that stitching replaces
global_placement -density 0.6

# chains are stitched by location after the first placement
scan_stitch $build_dir/scan_chains.txt

# the reset nets stay whole through the timing-driven pass, whose repairs would chain buffers along them
hold_reset_nets u_rst_core.stage2
hold_reset_nets u_rst_apb.stage2
global_placement -timing_driven -density 0.6 -incremental

# reset trees, held from here to the end of the flow
build_reset_tree u_rst_core.stage2 reset_core
build_reset_tree u_rst_apb.stage2 reset_apb

estimate_parasitics -placement

# every port that switches gets a buffer at its pin
buffer_ports -inputs -outputs
# the nets between the ports and their buffers are held, or a later repair may remove a port's buffer or split its net
foreach port [get_ports -filter "direction == input || direction == output"] {
  if {[get_name $port] ni {clk_core pclk}} {
    set_dont_touch [get_nets -of_objects $port]
  }
}
repair_design
# the synchronizer outputs are held again once repair has buffered their scan branches
hold_reset_nets u_rst_core.stage2
hold_reset_nets u_rst_apb.stage2
# no pin swaps or gate clones, which leave the equivalence of the placed netlist with the rtl undecided
repair_timing -setup -sequence "unbuffer,sizeup,buffer"
detailed_placement
check_placement

global_connect
check_macros
check_supplies
check_constraints

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def

# placed timing, where the slow corner binds setup
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -path_group clk_core -group_path_count 3 -fields {slew fanout} -format full_clock
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_design_area

# congestion estimate, not saved
global_route -verbose -allow_congestion -congestion_report_file $build_dir/2_place_congestion.rpt
