# worst setup paths of the hand-off read-back, timed on the kit's standard-cell views and again on the platform's copy
set handoff_dir $::env(BUILD_DIR)/handoff
set top_cell [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tenino_dpd"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 3}]

# one scene a library, the same netlist, parasitics and constraints
define_corners kit platform
read_liberty -corner kit $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner platform $platform_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty -corner kit $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner platform $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_verilog $handoff_dir/$top_cell.timing.v
link_design $top_cell
read_spef -corner kit $handoff_dir/${top_cell}_slow.spef
read_spef -corner platform $handoff_dir/${top_cell}_slow.spef
read_sdc $handoff_dir/${top_cell}_func.sdc

# each of the kit's worst paths again through the same pins on the platform's views
foreach path_end [find_timing_paths -path_delay max -scenes kit -group_path_count $paths -endpoint_path_count 1 -sort_by_slack] {
  set pins {}
  foreach point [get_property $path_end points] {
    lappend pins [get_property $point pin]
  }
  foreach scene {kit platform} {
    report_checks -path_delay max -scenes $scene -from [lindex $pins 0] -through [lrange $pins 1 end-1] -to [lindex $pins end] -fields {slew cap} -digits 4
  }
}
