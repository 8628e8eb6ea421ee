set build_dir $::env(BUILD_DIR)
set design_input $build_dir/2_place.odb
source flow/tenino_dpd/setup.tcl

set block [ord::get_db_block]

# sram clock pins off the tree
# the tree builder would give the macros a tree of their own, clocked well ahead of the flip-flops that talk to them
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# trees
# leaves of seven, one under the kit's fanout limit, so that each has room for an sram clock pin
source tools/hooks/cts.tcl
clock_tree_synthesis -sink_clustering_size 7 {*}$tree_options

# sram clock pins onto the nearest leaf of their own clock with room for one more pin
foreach entry $sram_clocks {
  lassign $entry pin root
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set master_name [[$cell getMaster] getName]
      if {![$iterm isInputSignal]} {
        set driver $cell
        continue
      }
      if {[string match *buf* $master_name] || [string match *inv* $master_name]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$cell findITerm GCLK] eq "NULL"} {
        incr registers
      }
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$driver ne "" && $registers > 0 && $loads < 8} {
      lassign [$driver getLocation] dx dy
      lappend leaves [list [expr {abs($dx - $x) + abs($dy - $y)}] $net]
    }
  }
  if {[llength $leaves] == 0} {
    error "cts: no leaf with room for [[$pin getInst] getName]"
  }
  set leaf [lindex [lsort -integer -index 0 $leaves] 0 1]
  $pin connect $leaf
  puts "cts: [[$pin getInst] getName] clocked from [$leaf getName]"
}

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency
repair_timing -setup -setup_margin 0.05

# hold margin of 0.1 ns into the srams and 0.03 ns elsewhere
# repair takes one margin for all ends, so the srams get theirs as extra uncertainty on their clock pins while it runs
set sram_clock_pins [get_pins */A_CLK]
set_clock_uncertainty -hold 0.12 $sram_clock_pins
repair_timing -hold -hold_margin 0.03
unset_clock_uncertainty -hold $sram_clock_pins

scan_repair_shift_hold constraints/shift.sdc $::env(SDC_FILE) -placement

detailed_placement
check_placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def
