set check clock_gates
source [file join [file dirname [info script]] clock_timing.tcl]

# the enable keeps the hand-off's margin of 0.10 ns on the kit's views
set slack_bar [expr {[info exists ::env(GATE_SLACK)] ? $::env(GATE_SLACK) : 0.10}]

# a gate lies within 100 um of its bank's centroid, which puts it inside or at the edge of a bank of 64 registers
# (64 scan registers with about twice their area of logic fill a square of 150 um at the block's 53% utilization)
# a bank spread wider than that, as under the gates of whole units, holds its gate to the bank's own mean spread instead
set distance_bar [expr {[info exists ::env(GATE_DISTANCE)] ? $::env(GATE_DISTANCE) : 100.0}]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the bank of a gate: clock pins below its output through buffers and inverters, up to the next gate
proc bank {gate} {
  set pins {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[is_sink $iterm]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set problems {}
set gates 0
puts [format "%-28s %6s %12s %10s %9s %9s" gate sinks distance_um spread_um limit_um slack_ns]
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  incr gates
  set name [$inst getName]
  set pins [bank $inst]
  if {[llength $pins] == 0} {
    lappend problems "$name clocks no register"
    continue
  }

  # distance from the gate to the centroid of its bank, and the bank's own spread about it
  set points [lmap pin $pins {center [[$pin getInst] getBBox]}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [center [$inst getBBox]] gate_x gate_y
  set distance [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / $dbu}]
  set spread [expr {[tcl::mathop::+ {*}[lmap point $points {
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
  }]] / [llength $points] / $dbu}]
  set limit [expr {max($distance_bar, $spread)}]

  # setup of the enable at the slow corner
  set gate_pin [sta::db_to_sta_pin [$inst findITerm GATE]]
  with_output_to_variable text [list report_checks -path_delay max -scenes slow -to $gate_pin -format end -digits 3]
  if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    puts [format "%-28s %6d %12.1f %10.1f %9.1f %9s" $name [llength $pins] $distance $spread $limit none]
    lappend problems "$name has no setup check on its enable"
    continue
  }
  puts [format "%-28s %6d %12.1f %10.1f %9.1f %9.3f" $name [llength $pins] $distance $spread $limit $slack]
  if {$slack < $slack_bar} {
    lappend problems [format "%s enable slack %.3f ns, under %.2f" $name $slack $slack_bar]
  }
  if {$distance > $limit} {
    lappend problems [format "%s lies %.1f um from its bank's centroid, over %.1f" $name $distance $limit]
  }
}
if {$gates == 0} {
  lappend problems "no clock gate found in $::env(LAYOUT)"
}

set text [expr {[llength $problems] ? [join $problems "; "] : \
  [format "%d gates, each within its limit of its bank's centroid and with at least %.2f ns on its enable" $gates $slack_bar]}]
result clock_gates [expr {![llength $problems]}] $text

exit [expr {$failures > 0}]
