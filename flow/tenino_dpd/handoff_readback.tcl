set build_dir $::env(BUILD_DIR)
set handoff_dir $build_dir/handoff
set top_cell [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tenino_dpd"}]
set sdc_file $::env(HANDOFF_SDC)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "slow"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/lib/checks.tcl

# the chip's view of the block at one corner, each corner in a session of its own
switch $corner {
  slow {
    set cell_view slow_1p08V_125C
    set sram_view slow_1p08V_125C
  }
  fast {
    set cell_view fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    fail "no corner $corner"
  }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}
read_verilog $handoff_dir/$top_cell.timing.v
link_design $top_cell

# parasitics
# the timing netlist leaves out the antenna diodes, whose pins in the SPEF are then not found, and any other fault stops the check
tee -variable log [list read_spef $handoff_dir/${top_cell}_$corner.spef]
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

# the hand-off's bars: setup keeps the chip's 0.10 ns margin, and hold is met
set setup_min [expr {[info exists ::env(HANDOFF_SETUP_MIN)] ? $::env(HANDOFF_SETUP_MIN) : 0.10}]
set hold_min [expr {[info exists ::env(HANDOFF_HOLD_MIN)] ? $::env(HANDOFF_HOLD_MIN) : 0.0}]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "read back at the %s corner: setup %+.3f ns, hold %+.3f ns" $corner $setup $hold]
if {$setup < $setup_min} {
  fail [format "setup at the %s corner is %+.3f ns, under the hand-off's %+.2f ns" $corner $setup $setup_min]
}
if {$hold < $hold_min} {
  fail [format "hold at the %s corner is %+.3f ns, under %+.2f ns" $corner $hold $hold_min]
}
puts "read back: $sdc_file applies cleanly on the timing netlist and its parasitics at the $corner corner"
