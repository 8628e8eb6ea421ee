set build_dir $::env(BUILD_DIR)
set handoff_dir $build_dir/handoff
set top_cell [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tenino_dpd"}]
set sdc_file $::env(HANDOFF_SDC)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/lib/checks.tcl

# the chip's view of the block, at the slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_verilog $handoff_dir/$top_cell.timing.v
link_design $top_cell

# parasitics
# the timing netlist leaves out the antenna diodes, whose pins in the SPEF are then not found, and any other fault stops the check
tee -variable log [list read_spef $handoff_dir/${top_cell}_slow.spef]
set absent {}
foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $log] {
  if {![regexp {has no (?:pin|node) ([^:\s]+):\S+\.$} $line -> instance] || [llength [get_cells -quiet $instance]] > 0} {
    fail "read_spef: $line"
  }
  dict set absent $instance 1
}
puts "parasitics: [dict size $absent] cells of the layout outside the timing netlist ([join [dict keys $absent] {, }])"

# text of the constraints
set handle [open $sdc_file]
set text [read $handle]
close $handle
set previous ""
set number 0
foreach line [split $text \n] {
  incr number
  set word [lindex [regexp -inline {^\s*([a-z_]+)} $line] 1]
  if {$word eq "source"} {
    fail "$sdc_file line $number sources another file: $line"
  }
  if {$word in {set_case_analysis set_disable_timing set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_logic_zero set_logic_one set_data_check} && ![string match {#*} $previous]} {
    fail "$sdc_file line $number gives no reason above its exception: $line"
  }
  if {[string trim $line] ne ""} {
    set previous [string trim $line]
  }
}

# constraints
if {[catch {tee -variable log [list read_sdc $sdc_file]} error]} {
  fail "read_sdc $sdc_file failed: $error"
}
set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|not found).*$} $log]
if {[llength $faults] > 0} {
  puts [join $faults \n]
  fail "[llength $faults] constraints in $sdc_file match nothing or fail"
}
report_worst_slack -max
report_worst_slack -min
puts "read back: $sdc_file applies cleanly on the timing netlist and its parasitics"
