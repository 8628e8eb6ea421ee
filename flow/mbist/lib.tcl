# cells and nets that the layout change adds, touches and removes
set ::eco_added {}
set ::eco_removed {}
set ::eco_touched [dict create]
set ::eco_flops {}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "mbist: no cell $name"
  }
  return $master
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "mbist: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_cell {master name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    fail "mbist: instance $name exists already"
  }
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  lappend ::eco_added $inst
  return $inst
}

# a cell that the change itself added and no longer needs
proc eco_destroy_new {inst} {
  set index [lsearch -exact $::eco_added $inst]
  if {$index < 0} {
    fail "mbist: [$inst getName] is not a new cell"
  }
  set ::eco_added [lreplace $::eco_added $index $index]
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "mbist: [$inst getName] has no pin $pin"
  }
  eco_attach $iterm $net
}

# a pin onto a net, or off its net when net is NULL
proc eco_attach {iterm net} {
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  if {$held_inst} {
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    eco_held $old {$iterm disconnect}
  }
  if {$net ne "NULL"} {
    eco_held $net [list $iterm connect $net]
    eco_touch $net
  }
  if {$held_inst} {
    $inst setDoNotTouch 1
  }
}

# the release holds some nets (test_mode, the reset tree) against changes by repair, which a deliberate edit lifts for its own step
proc eco_held {net script} {
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  uplevel 1 $script
  if {$held} {
    $net setDoNotTouch 1
  }
}

# the net on a pin, which must exist
proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "mbist: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# a tie cell whose only load is the given pin, which the change then frees
proc eco_free_tie {inst pin} {
  set net [eco_pin_net $inst $pin]
  set driver [eco_driver $net]
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    fail "mbist: [$inst getName]/$pin is not tied"
  }
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    fail "mbist: the tie on [$inst getName]/$pin has other loads"
  }
  set tie [$driver getInst]
  lappend ::eco_removed [list [$tie getName] "tie of [$inst getName]/$pin, which the self-test now drives"]
  eco_attach [$inst findITerm $pin] NULL
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}

# a synthesized module's cells, under the instance path prefix, with its ports on the nets given
proc eco_import {file prefix port_nets} {
  source $file
  set count 0
  foreach cell $module_cells {
    lassign $cell master name pins
    # flops come in as their mux-scan twins, looped on themselves until they are stitched
    set scan [dict exists $::scan_twins $master]
    if {$scan} {
      set master [dict get $::scan_twins $master]
    }
    set inst [eco_cell $master $prefix$name]
    if {$scan} {
      eco_connect $inst SCE $::scan_enable
      lappend ::eco_flops $inst
    }
    foreach {pin net_name} $pins {
      if {[string match port:* $net_name]} {
        set bit [string range $net_name 5 end]
        if {![dict exists $port_nets $bit]} {
          fail "mbist: port $bit of $prefix has no net"
        }
        set net [dict get $port_nets $bit]
      } else {
        set net [eco_net $prefix$net_name]
      }
      eco_connect $inst $pin $net
    }
    if {$scan} {
      eco_connect $inst SCD [scan_output_net [ord::get_db_block] $inst]
    }
    incr count
  }
  puts "mbist: $count cells under $prefix"
  return $count
}

# one gate between a register's old next state and its D pin
# inputs name the gate's pins, with D for the old next state and Q for the register's own output
proc eco_gate_at_d {register master name inputs output} {
  set inst [eco_register $register]
  set old [eco_pin_net $inst D]
  set gate [eco_cell $master $name]
  foreach {pin source} $inputs {
    switch -- $source {
      D {set net $old}
      Q {set net [eco_pin_net $inst Q]}
      default {set net $source}
    }
    eco_connect $gate $pin $net
  }
  set new [eco_net "${name}_out"]
  eco_connect $gate $output $new
  eco_connect $inst D $new
  return $gate
}

# a register by its rtl path, and its output
proc eco_register {path} {
  eco_inst [find_register [string map {[ \\[ ] \\]} $path]]
}

proc eco_q {path} {
  eco_pin_net [eco_register $path] Q
}

# location of an instance's centre in dbu
proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# new cells start at the mean of the placed cells and pins they connect to, repeated so that chains of new cells settle between their ends
proc eco_seed_places {insts {rounds 30}} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
  }
  set place [dict create]
  foreach inst $insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [dict exists $new [$peer getName]]} {
          continue
        }
        # a widely spread net pulls nothing
        if {[llength [$net getITerms]] > 40} {
          continue
        }
        lassign [eco_centre $peer] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    dict set place [$inst getName] [list $sum_x $sum_y $count]
  }

  set current [dict create]
  foreach inst $insts {
    lassign [dict get $place [$inst getName]] sum_x sum_y count
    if {$count > 0} {
      dict set current [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set core [$block getCoreArea]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  foreach inst $insts {
    if {![dict exists $current [$inst getName]]} {
      dict set current [$inst getName] $middle
    }
  }

  for {set round 0} {$round < $rounds} {incr round} {
    set next [dict create]
    foreach inst $insts {
      lassign [dict get $place [$inst getName]] sum_x sum_y count
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer ne $inst && [dict exists $new [$peer getName]]} {
            lassign [dict get $current [$peer getName]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
      }
      if {$count > 0} {
        dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      } else {
        dict set next [$inst getName] [dict get $current [$inst getName]]
      }
    }
    set current $next
  }

  foreach inst $insts {
    lassign [dict get $current [$inst getName]] x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($y)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# sinks of a net, less its driver
proc eco_sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# the nearest leaf of a clock with room below the fanout limit, by the pattern of its nets' names
proc eco_nearest_leaf {inst pattern {limit 8} {skip {}}} {
  lassign [eco_centre $inst] x y
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![string match $pattern $name] || $name in $skip || [eco_sink_count $net] >= $limit} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [eco_centre [$driver getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "mbist: no leaf matching $pattern has room for [$inst getName]"
  }
  return $best
}

# groups of at most size sinks, in strips along x so that each group stays compact
proc eco_groups {insts size} {
  set count [llength $insts]
  if {$count == 0} {
    return {}
  }
  set groups_wanted [expr {($count + $size - 1) / $size}]
  set strips [expr {max(1, int(ceil(sqrt($groups_wanted))))}]
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[eco_centre $inst]}]]
  set per_strip [expr {($count + $strips - 1) / $strips}]
  set groups {}
  for {set start 0} {$start < $count} {incr start $per_strip} {
    set strip [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $per_strip - 1}]]]
    for {set first 0} {$first < [llength $strip]} {incr first $size} {
      lappend groups [lmap item [lrange $strip $first [expr {$first + $size - 1}]] {lindex $item 0}]
    }
  }
  return $groups
}

proc eco_mean_place {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [eco_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# a buffer for each group of sinks of one pin, driven from source, placed at the group's middle
proc eco_fanout_tree {source pin sinks master prefix {size 8}} {
  set buffers {}
  set index 0
  foreach group [eco_groups $sinks $size] {
    set buffer [eco_cell $master "${prefix}_$index"]
    lassign [eco_mean_place $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [eco_net "${prefix}_${index}_net"]
    foreach sink $group {
      eco_connect $sink $pin $net
    }
    set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}] 0]
    set output [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}}] 0]
    eco_connect $buffer $input $source
    eco_connect $buffer $output $net
    lappend buffers $buffer
    incr index
  }
  return $buffers
}

# chains of release 1.1 as lists of instance names, by chain index
proc eco_read_chains {file} {
  set chains [dict create]
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [regexp -inline -all {\S+} $line] chain position clock name
    dict lappend chains $chain [list $name $clock]
  }
  close $handle
  return $chains
}

# a new flop goes in ahead of the nearest chain flop of its own clock, or at the head of that chain
proc eco_stitch {chains_name flop clock {head 0}} {
  upvar $chains_name chains
  lassign [eco_centre $flop] x y
  set best ""
  set best_distance 0
  dict for {chain members} $chains {
    set position 0
    foreach member $members {
      lassign $member name member_clock
      if {$member_clock eq $clock && ![string match eco:* $name]} {
        lassign [eco_centre [eco_inst $name]] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $chain $position]
          set best_distance $distance
        }
      }
      incr position
    }
  }
  if {$best eq ""} {
    fail "mbist: no chain on $clock for [$flop getName]"
  }
  lassign $best chain position
  if {$head} {
    set position 0
  }
  set members [dict get $chains $chain]
  set next [eco_inst [lindex $members $position 0]]
  set data [eco_pin_net $next SCD]
  eco_connect $flop SCD $data
  eco_connect $flop SCE [eco_pin_net $next SCE]
  eco_connect $next SCD [scan_output_net [ord::get_db_block] $flop]
  # a falling-edge head is marked in the list, since it adds no shift to its chain
  dict set chains $chain [linsert $members $position [list [$flop getName] [expr {$head ? "$clock/fall" : $clock}]]]
  return $chain
}

proc eco_write_chains {chains file} {
  set handle [open $file w]
  puts $handle "chain position clock instance"
  foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach member [dict get $chains $chain] {
      lassign $member name clock
      puts $handle "$chain $position $clock $name"
      incr position
    }
  }
  close $handle
}

proc eco_iterm_place {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# pins of one macro in groups of at most size, each driven by a buffer beside its group, all from source
proc eco_pin_tree {source iterms master prefix {size 8}} {
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm {*}[eco_iterm_place $iterm]}]]
  set buffers {}
  set index 0
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lrange $sorted $first [expr {$first + $size - 1}]]
    set buffer [eco_cell $master "${prefix}_$index"]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [eco_net "${prefix}_${index}_net"]
    foreach item $group {
      eco_attach [lindex $item 0] $net
    }
    eco_connect $buffer A $source
    eco_connect $buffer X $net
    lappend buffers $buffer
    incr index
  }
  return $buffers
}
