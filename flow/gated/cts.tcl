set build_dir $::env(BUILD_DIR)
set design_input $build_dir/2_place.odb
source flow/tenino_dpd/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set macro_room [expr {$fanout_limit - 2}]

proc is_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}
}

proc is_clock_gate {inst} {
  expr {![[$inst getMaster] isBlock] && [$inst findITerm GCLK] ne "NULL"}
}

proc is_sink {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return [expr {$pin in {A_CLK A_BIST_CLK}}]
  }
  expr {$pin eq "CLK" && ![is_clock_gate $inst]}
}

proc driver {net} {
  set output [$net getFirstOutput]
  expr {$output eq "NULL" ? "" : [$output getInst]}
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# every net below a clock net through buffers and inverters, as {net inverted loads sinks}
# gates end the walk, so a gated clock's leaves are found from the gate's own output
proc clock_nets {root} {
  set found {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        set flip [string match *inv* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      } elseif {[is_sink $iterm]} {
        incr sinks
      }
    }
    lappend found [list $net $inverted $loads $sinks]
  }
  return $found
}

proc clock_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach port {clk_core pclk} {
    lappend roots [[$block findBTerm $port] getNet]
  }
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
      lappend roots [[$inst findITerm GCLK] getNet]
    }
  }
  return $roots
}

# each gate beside its bank, at the middle of the registers that it clocks, then legalized
# placement puts a gate between its enable logic and its bank, up to a few hundred microns from the bank
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set xs {}
  set ys {}
  foreach found [clock_nets [[$inst findITerm GCLK] getNet]] {
    foreach iterm [[lindex $found 0] getITerms] {
      if {[$iterm isInputSignal] && [is_sink $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
        lassign [center [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set master [$inst getMaster]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement

# sram clock pins off the tree
# both ports of each macro leave the net, or the tree builder would give the self-test's clock pins a tree of their own
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set bist_pin [$inst findITerm A_BIST_CLK]
  set root [$clock_pin getNet]
  if {[$bist_pin getNet] ne $root} {
    error "cts: [$inst getName] has A_CLK on [$root getName] and A_BIST_CLK on [[$bist_pin getNet] getName]"
  }
  lappend sram_clocks [list $inst $root]
  $clock_pin disconnect
  $bist_pin disconnect
}

# gates held beside their banks while the tree is built, where CTS_HOLD_GATES is set
# the tree builder otherwise moves a gate up to 390 um off its bank, towards the tree (record 031)
set held_gates {}
if {[info exists ::env(CTS_HOLD_GATES)] && $::env(CTS_HOLD_GATES)} {
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
      lappend held_gates $inst
      $inst setPlacementStatus FIRM
    }
  }
}

# trees
# leaves of six leave room for a macro's two clock pins under the kit's fanout limit of eight
# the tree builder fills every leaf to the clustering size, so a larger one leaves no leaf with room
source tools/hooks/gated_cts.tcl
clock_tree_synthesis -sink_clustering_size $macro_room {*}$tree_options
foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}

# buffered leaves under every gate
# the tree builder leaves a gated clock of a few registers without a tree, so such a gate gets leaf buffers here
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_tree_cell [$iterm getInst]]} {
      lassign [center [[$iterm getInst] getBBox]] x y
      lappend nodes [list $x $y $iterm]
    }
  }
  if {[llength $nodes] == 0} {
    continue
  }
  set index 0
  foreach group [reset_tree_groups $nodes $macro_room] {
    set xs [lmap node $group {lindex $node 0}]
    set ys [lmap node $group {lindex $node 1}]
    set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $group] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $group] / $dbu}]
    set pins [lmap node $group {sta::db_to_sta_pin [lindex $node 2]}]
    set name clkbuf_gate_[incr index]_[$net getName]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
  }
  foreach entry [clock_nets $net] {
    [lindex $entry 0] setSigType CLOCK
  }
  puts "cts: [$inst getName] had [llength $nodes] sinks on [$net getName] and no tree, now $index leaf buffers"
}

# sram clock pins onto one leaf of the clock that A_CLK had in the netlist
# the nearest leaf of the same polarity with room for both pins, so that no leaf exceeds the fanout limit
foreach entry $sram_clocks {
  lassign $entry inst root
  set pins [list [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [center [$pin getBBox]] pin_x pin_y
    incr x [expr {$pin_x / 2}]
    incr y [expr {$pin_y / 2}]
  }
  set leaves {}
  foreach found [clock_nets $root] {
    lassign $found net inverted loads sinks
    set driver [driver $net]
    if {$inverted || $sinks == 0 || $loads > $macro_room || $driver eq ""} {
      continue
    }
    lassign [center [$driver getBBox]] driver_x driver_y
    lappend leaves [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net $loads]
  }
  if {[llength $leaves] == 0} {
    error "cts: no leaf of [$root getName] with room for the clock pins of [$inst getName]"
  }
  lassign [lindex [lsort -integer -index 0 $leaves] 0] distance leaf loads
  foreach pin $pins {
    $pin connect $leaf
  }
  puts [format "cts: %s A_CLK and A_BIST_CLK on %s beside %d sinks, %.1f um from its driver" \
    [$inst getName] [$leaf getName] $loads [expr {double($distance) / $dbu}]]
}

# the root buffer one size down
# at 150 ps the tree ends early: its routed arrivals spread over 1.03 to 1.38 ns, 30 ps under release 1.3's earliest (run 022)
# a root of sg13g2_buf_8 moves every clk_core sink about 70 to 90 ps later, inside release 1.3's 1.06 to 1.49 ns
set roots {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots [$iterm getInst]
  }
}
if {[llength $roots] != 1} {
  error "cts: clk_core drives [llength $roots] cells, where one root was expected"
}
set root_buffer [lindex $roots 0]
set built_cell [[$root_buffer getMaster] getName]
# the derivative has no earlier release's window to meet, and keeps the tree builder's root where CTS_ROOT_CELL is built
if {[info exists ::env(CTS_ROOT_CELL)]} {
  set root_cell [expr {$::env(CTS_ROOT_CELL) in {"" built} ? $built_cell : $::env(CTS_ROOT_CELL)}]
} elseif {$built_cell eq "sg13g2_buf_16"} {
  set root_cell sg13g2_buf_8
} else {
  error "cts: the root of clk_core is $built_cell, where sg13g2_buf_16 was expected"
}
if {$root_cell ne $built_cell} {
  $root_buffer swapMaster [[ord::get_db] findMaster $root_cell]
}
puts "cts: root buffer [$root_buffer getName] built as $built_cell, now $root_cell"

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# the tree evened out with the macros and any added leaves on it
# without this the routed tree of release 1.3's netlist reached 1.54 ns, past release 1.3's 1.49 ns, on one branch of the fit clock
source tools/hooks/cts_even.tcl
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency

# enable paths of the clock gates get 0.05 ns more than the other ends
# repair takes one margin for all ends, so the gates get theirs as extra setup uncertainty on their clock pins while it runs
set gate_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == CLK"]
set_clock_uncertainty -setup 0.31 $gate_clock_pins
repair_timing -setup -setup_margin 0.05
unset_clock_uncertainty -setup $gate_clock_pins

# hold margin of 0.1 ns into the srams and 0.03 ns elsewhere
# repair takes one margin for all ends, so the srams get theirs as extra uncertainty on their clock pins while it runs
set sram_clock_pins [get_pins {*/A_CLK */A_BIST_CLK}]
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

# leaves within the fanout limit, and both clock pins of each macro on one leaf with room for them
set faults 0
set leaf_count 0
set largest 0
foreach root [clock_roots] {
  foreach found [clock_nets $root] {
    lassign $found net inverted loads sinks
    if {$sinks == 0} {
      continue
    }
    incr leaf_count
    set largest [expr {max($largest, $loads)}]
    if {$loads > $fanout_limit} {
      puts "cts: leaf [$net getName] has $loads sinks"
      incr faults
    }
    if {$net eq $root && [driver $net] ne "" && [is_clock_gate [driver $net]]} {
      puts "cts: gated clock [$net getName] drives its registers unbuffered"
      incr faults
    }
  }
}
foreach entry $sram_clocks {
  set inst [lindex $entry 0]
  set net [[$inst findITerm A_CLK] getNet]
  set others -2
  foreach iterm [$net getITerms] {
    incr others [$iterm isInputSignal]
  }
  if {[[$inst findITerm A_BIST_CLK] getNet] ne $net || $others > $macro_room} {
    puts "cts: [$inst getName] clock pins are not on one leaf with room"
    incr faults
  }
}
puts "cts: $leaf_count leaves, largest $largest sinks"
if {$faults > 0} {
  error "cts: $faults clock leaves break the fanout limit or the macro rule"
}

# clock gates beside their banks, and their enables at the slow corner
# global placement places each gate, so distance is reported here and judged by the layout checks
puts [format "%-32s %6s %12s %10s %9s" gate sinks distance_um spread_um slack_ns]
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set points {}
  foreach found [clock_nets [[$inst findITerm GCLK] getNet]] {
    foreach iterm [[lindex $found 0] getITerms] {
      if {[$iterm isInputSignal] && [is_sink $iterm]} {
        lappend points [center [[$iterm getInst] getBBox]]
      }
    }
  }
  if {[llength $points] == 0} {
    error "cts: [$inst getName] clocks no register"
  }
  set x [expr {double([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points]}]
  set y [expr {double([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points]}]
  lassign [center [$inst getBBox]] gate_x gate_y
  set distance [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / $dbu}]
  set spread [expr {[tcl::mathop::+ {*}[lmap point $points {
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
  }]] / [llength $points] / $dbu}]

  set gate_pin [sta::db_to_sta_pin [$inst findITerm GATE]]
  with_output_to_variable text [list report_checks -path_delay max -scenes slow -to $gate_pin -format end -digits 3]
  if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "cts: no setup check at [$inst getName]/GATE"
  }
  puts [format "%-32s %6d %12.1f %10.1f %9.3f" [$inst getName] [llength $points] $distance $spread $slack]
  if {$slack < 0.10} {
    error "cts: enable of [$inst getName] has $slack ns, under the hand-off margin of 0.10 ns"
  }
}

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def
