# test bypass mux on a reset synchronizer's output, whose output net roots the tree
proc reset_tree_mux {path} {
  set block [ord::get_db_block]
  set flop [$block findInst [find_register $path]]
  set muxes {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      lappend muxes $inst
    }
  }
  if {[llength $muxes] != 1} {
    fail "[llength $muxes] bypass muxes on $path, one expected"
  }
  return [lindex $muxes 0]
}

# loads below a net through any buffers, and those buffers
proc reset_tree_loads {net} {
  set sinks {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

# groups of at most size nodes {x y object}, by halving along the longer side
# each cut falls where both halves need whole groups, so that no group is left short
proc reset_tree_groups {nodes size} {
  set count [llength $nodes]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set left [expr {$groups / 2}]
  set cut [expr {($count * $left + $groups - 1) / $groups}]
  concat [reset_tree_groups [lrange $sorted 0 $cut-1] $size] [reset_tree_groups [lrange $sorted $cut end] $size]
}

# half perimeter in microns
proc reset_tree_span {xs ys} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

# a buffer for a group, on the member nearest the group's centre so that it lands among placed cells
proc reset_tree_buffer {name group {at {}}} {
  set block [ord::get_db_block]
  set xs [lmap node $group {lindex $node 0}]
  set ys [lmap node $group {lindex $node 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
  set nearest [lindex [lsort -integer -index 0 [lmap node $group {
    list [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}] {*}$node
  }]] 0]
  if {$at ne ""} {
    set nearest [list 0 {*}$at]
  }

  # span of the group's pins and the buffer picks the drive
  lappend xs [lindex $nearest 1]
  lappend ys [lindex $nearest 2]
  set span [reset_tree_span $xs $ys]
  set cell sg13g2_buf_16
  foreach {reach candidate} {150 sg13g2_buf_2 400 sg13g2_buf_4 800 sg13g2_buf_8} {
    if {$span < $reach} {
      set cell $candidate
      break
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach node $group {
    [lindex $node 2] connect $net
  }
  list [lindex $nearest 1] [lindex $nearest 2] [$buffer findITerm A]
}

# fanout tree from a synchronizer's bypass mux to every reset pin and gate that it drives
# every level holds groups of at most eight, the kit's fanout limit
# reset pins that synthesis hung behind a pair of inverters, where the reset also feeds logic, go back onto the root
# only walks from an inverter below the root or its buffers are followed, so a tree of buffers alone is left as it was
proc reset_tree_fold_inverters {root} {
  set moved 0
  set pending {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_inv_* $master]} {
        lappend pending [list [$iterm getInst] 1]
      } elseif {[string match sg13g2_buf_* $master]} {
        set output [[reset_tree_output [$iterm getInst]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  set cells {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry inst inverted
    lappend cells $inst
    set net [[reset_tree_output $inst] getNet]
    if {$net eq "NULL"} {
      continue
    }
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_inv_* $master]} {
        lappend pending [list $load [expr {!$inverted}]]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend pending [list $load $inverted]
      } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        if {$inverted} {
          fail "[$load getName] takes the reset inverted"
        }
        $iterm disconnect
        $iterm connect $root
        incr moved
      }
    }
  }

  # cells left driving nothing, from the far end back
  foreach inst [lreverse $cells] {
    set net [[reset_tree_output $inst] getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$moved > 0} {
    puts "reset tree: $moved reset pins moved from behind inverters onto [$root getName]"
  }
}

proc reset_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc build_reset_tree {path name} {
  set block [ord::get_db_block]
  set mux [reset_tree_mux $path]
  set root [[$mux findITerm X] getNet]
  $root setDoNotTouch 0
  reset_tree_fold_inverters $root
  lassign [reset_tree_loads $root] sinks buffers

  # old buffering out, sinks off the root
  $root setDoNotTouch 0
  foreach buffer $buffers {
    $buffer setDoNotTouch 0
    [[$buffer findITerm X] getNet] setDoNotTouch 0
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }

  # levels from the leaves up
  set nodes [lmap iterm $sinks {
    concat [[$iterm getInst] getLocation] $iterm
  }]
  set levels 0
  for {set count [llength $nodes]} {$count > 8} {set count [expr {($count + 7) / 8}]} {
    incr levels
  }
  set made {}
  for {set level $levels} {$level >= 1} {incr level -1} {
    set index 0
    set nodes [lmap group [reset_tree_groups $nodes 8] {
      reset_tree_buffer ${name}_${level}_[incr index] $group
    }]
    dict set made $level $index
  }

  # the mux, a small cell, drives a top level within a buf_2's reach itself, and a root buffer beside it any other
  lassign [$mux getLocation] x y
  set xs [concat $x [lmap node $nodes {lindex $node 0}]]
  set ys [concat $y [lmap node $nodes {lindex $node 1}]]
  if {[reset_tree_span $xs $ys] < 150} {
    foreach node $nodes {
      [lindex $node 2] connect $root
    }
  } else {
    set top [reset_tree_buffer ${name}_0_1 $nodes [list $x $y]]
    dict set made 0 1
    [lindex $top 2] connect $root
  }

  # held from here to the end of the flow, but for the synchronizer's output, whose scan branch may need a buffer
  unset_dont_touch [get_nets [[[$mux findITerm A0] getNet] getName]]
  set_dont_touch [get_nets [$root getName]]
  foreach inst [$block getInsts] {
    if {[string match ${name}_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    }
  }

  puts "reset tree $name from $path: [llength $sinks] sinks, [llength $buffers] old buffers removed"
  foreach level [lsort -integer [dict keys $made]] {
    set fanouts {}
    set cells {}
    foreach inst [$block getInsts] {
      if {[string match ${name}_${level}_* [$inst getName]]} {
        lappend fanouts [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
        dict incr cells [[$inst getMaster] getName]
      }
    }
    puts [format "  level %d: %4d buffers, fanout %d to %d, %s" $level [dict get $made $level] \
      [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] $cells]
  }
}

# synchronizer output and bypass mux output held as they are
proc hold_reset_nets {path} {
  set mux [reset_tree_mux $path]
  foreach pin {A0 X} {
    set_dont_touch [get_nets [[[$mux findITerm $pin] getNet] getName]]
  }
}
