# hold at every sram input pin at the fast corner, on the hand-off's timing netlist and fast parasitics
set build_dir $::env(BUILD_DIR)
set handoff_dir $build_dir/handoff
set top_cell [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tenino_dpd"}]
set margin [expr {[info exists ::env(SRAM_HOLD_MARGIN)] ? $::env(SRAM_HOLD_MARGIN) : 0.10}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/lib/checks.tcl

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}
read_verilog $handoff_dir/$top_cell.timing.v
link_design $top_cell

# the timing netlist leaves out the antenna diodes, whose pins in the spef are then not found
tee -variable log [list read_spef $handoff_dir/${top_cell}_fast.spef]
foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $log] {
  if {![regexp {has no (?:pin|node) ([^:\s]+):\S+\.$} $line -> instance] || [llength [get_cells -quiet $instance]] > 0} {
    fail "read_spef: $line"
  }
}

# the flow's function-mode constraints, which time the self-test pins as sign-off does
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# worst hold of each pin, by macro and port; a pin with no hold check must be tied
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *]
if {[llength $macros] == 0} {
  fail "no sram in $top_cell"
}
set misses {}
set timed 0
set tied 0
set report [open $build_dir/checks/sram_hold.rpt w]
foreach macro $macros {
  set worst {functional {} bist {}}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name in {A_CLK A_BIST_CLK}} {
      continue
    }
    set port [expr {[string match A_BIST_* $name] ? "bist" : "functional"}]
    set slack [get_property $pin slack_min]
    if {$slack eq "INF"} {
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] != 1 || ![string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        lappend misses "[get_full_name $pin] has no hold check and is not tied"
      }
      incr tied
      continue
    }
    incr timed
    puts $report [format "%s %s %.3f" [get_full_name $macro] $name $slack]
    if {$slack < $margin} {
      lappend misses [format "%s %.3f ns" [get_full_name $pin] $slack]
    }
    set current [dict get $worst $port]
    if {$current eq "" || $slack < [lindex $current 1]} {
      dict set worst $port [list $name $slack]
    }
  }
  foreach port {functional bist} {
    lassign [dict get $worst $port] name slack
    if {$name eq ""} {
      lappend misses "[get_full_name $macro] has no timed $port input"
      continue
    }
    puts [format "macro %s %s worst %s %+.3f ns" [get_full_name $macro] $port $name $slack]
  }
}
close $report

if {[llength $misses] > 0} {
  puts "FAIL sram_hold: [llength $misses] sram inputs under $margin ns or untimed at the fast corner: [join [lrange $misses 0 19] {, }]"
  exit 1
}
puts "PASS sram_hold: $timed sram inputs on [llength $macros] macros hold $margin ns or more at the fast corner, $tied tied"
