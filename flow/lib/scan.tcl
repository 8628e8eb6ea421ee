set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"}
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net $block scan_en]
  set swapped 0

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master_name]} {
      if {[scan_is_flop $inst] && [[$inst findITerm SCE] getNet] ne $enable} {
        error "scan: $name uses its scan mux for logic"
      }
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins $master_name]]

    # new cell in the old one's place
    set new [odb::dbInst_create $block $twin "${name}_scan"]
    $new setOrient [$inst getOrient]
    $new setLocation {*}[$inst getLocation]
    $new setPlacementStatus [$inst getPlacementStatus]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        [$new findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $new rename $name

    # shift enable now, scan data looped on itself until stitching
    [$new findITerm SCE] connect $enable
    [$new findITerm SCD] connect [scan_output_net $block $new]
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped to mux-scan"
  return $swapped
}

proc scan_root_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]

    # clock gates pass their clock input, buffers and inverters their one input
    if {[$cell findITerm GCLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match *inv* $master_name]} {
      set net [[$cell findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[string match *buf* $master_name]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# sync first stages may not close a chain, because the tester would read a metastable bit
proc scan_is_sync_first {inst} {
  regexp {(^|[./])stage1([\\\[$]|$)} [$inst getName]
}

# a flop whose reset pin is tied off holds an unknown value after reset, which scan_out would show in functional mode
proc scan_has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc scan_may_end {inst} {
  expr {![scan_is_sync_first $inst] && [scan_has_reset $inst]}
}

proc scan_serpentine {flops band_um going_north} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]
  set rows {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend rows [expr {$y / $band}] [list $x $flop]
  }
  set order [lsort -integer [dict keys $rows]]
  if {!$going_north} {
    set order [lreverse $order]
  }
  set result {}
  set eastward 1
  foreach row $order {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    foreach pair $sorted {
      lappend result [lindex $pair 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $result
}

# one strip per chain, up the west half and back down the east half
proc scan_order_strip {flops band_um} {
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach pair [lrange $by_x 0 [expr {$half - 1}]] {
    lappend west [lindex $pair 1]
  }
  foreach pair [lrange $by_x $half end] {
    lappend east [lindex $pair 1]
  }
  concat [scan_serpentine $west $band_um 1] [scan_serpentine $east $band_um 0]
}

proc scan_split {flops count} {
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set strips {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set strip {}
    foreach pair [lrange $by_x $first $last] {
      lappend strip [lindex $pair 1]
    }
    lappend strips $strip
  }
  return $strips
}

proc scan_buffer_port {block net name location} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  return $out
}

proc scan_port_location {block name} {
  set core [$block getCoreArea]
  set x [[$block getDieArea] xMin]
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - 10000))}]
  list $x [$core yMin]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# synthesis ties scan_out low through a buffer: rewire that buffer to the chain and drop the tie
proc scan_drive_output {block port qnet} {
  set port_net [scan_port_net $block $port]
  set net $port_net
  set input ""
  set tie ""
  while 1 {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match *tie* $master_name]} {
      set tie $cell
      break
    }
    if {![string match *buf* $master_name]} {
      error "scan: $port is driven by [$cell getName], not a tie"
    }
    if {[scan_sinks $net] != 1} {
      break
    }
    set input [$cell findITerm A]
    set net [$input getNet]
  }

  if {$input eq ""} {
    set base [string map {[ _ ] ""} $port]
    set bterm [$block findBTerm $port]
    $bterm disconnect
    set port_net [odb::dbNet_create $block "${base}_net"]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${base}_buffer"]
    $buffer setLocation {*}[scan_port_location $block $port]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $port_net
    set input [$buffer findITerm A]
  }
  $input disconnect
  $input connect $qnet

  if {$tie ne ""} {
    set tie_net [[scan_driver_of $tie] getNet]
    if {$tie_net eq "NULL" || [scan_sinks $tie_net] == 0} {
      odb::dbInst_destroy $tie
      if {$tie_net ne "NULL"} {
        odb::dbNet_destroy $tie_net
      }
    }
  }
}

proc scan_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan: [$inst getName] has no output"
}

proc scan_stitch {chain_file {plan {clk_core 7 pclk 1}} {band_um 40}} {
  set block [ord::get_db_block]

  # flops by root clock
  set domains {}
  set falling {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
      continue
    }
    set root [scan_root_clock $inst]
    if {$root eq ""} {
      error "scan: no clock port found behind [$inst getName]"
    }
    if {[lindex $root 1]} {
      dict lappend falling [lindex $root 0] $inst
      continue
    }
    dict lappend domains [lindex $root 0] $inst
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $plan $clock]} {
      error "scan: clock $clock has flip-flops but no chains"
    }
  }

  # chains by clock, west to east
  set chains {}
  set clocks {}
  dict for {clock count} $plan {
    if {![dict exists $domains $clock]} {
      error "scan: no flip-flops on $clock"
    }
    foreach strip [scan_split [dict get $domains $clock] $count] {
      lappend chains [scan_order_strip $strip $band_um]
      lappend clocks $clock
    }
  }

  # a falling-edge flop heads the chain of its clock whose head is nearest, where it adds no shift
  set heads {}
  dict for {clock flops} $falling {
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set best ""
      set index 0
      foreach chain $chains chain_clock $clocks {
        if {$chain_clock eq $clock && ![dict exists $heads $index]} {
          lassign [[lindex $chain 0] getLocation] head_x head_y
          set distance [expr {abs($head_x - $x) + abs($head_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $index]
          }
        }
        incr index
      }
      if {$best eq ""} {
        error "scan: no chain of $clock left to head for the falling-edge [$flop getName]"
      }
      dict set heads [lindex $best 1] $flop
    }
  }

  set out [open $chain_file w]
  puts $out "chain position clock instance"
  set index 0
  foreach chain $chains clock $clocks {
    # move sync first stages and unreset flops off the end
    set turns 0
    while {$turns < [llength $chain] && ![scan_may_end [lindex $chain end]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
      incr turns
    }
    if {![scan_may_end [lindex $chain end]]} {
      error "scan: chain $index has no flop that may end it"
    }
    if {[dict exists $heads $index]} {
      set chain [linsert $chain 0 [dict get $heads $index]]
    }

    set port_net [scan_port_net $block "scan_in\[$index\]"]
    set data [scan_buffer_port $block $port_net "scan_in_${index}_buffer" \
      [scan_port_location $block "scan_in\[$index\]"]]
    set position 0
    foreach flop $chain {
      set scd [$flop findITerm SCD]
      $scd disconnect
      $scd connect $data
      set data [scan_output_net $block $flop]
      if {$position == 0 && [dict exists $heads $index]} {
        puts $out "$index $position $clock/fall [$flop getName]"
      } else {
        puts $out "$index $position $clock [$flop getName]"
      }
      incr position
    }
    scan_drive_output $block "scan_out\[$index\]" $data
    puts "scan: chain $index on $clock, [llength $chain] flip-flops"
    incr index
  }
  close $out
  return $index
}

# the functional constraints hold scan_en low, so shift paths get their hold repair under the shift constraints
proc scan_repair_shift_hold {shift_sdc func_sdc parasitics} {
  read_constraints $shift_sdc
  estimate_parasitics $parasitics
  repair_timing -hold -hold_margin 0.03
  read_constraints $func_sdc
  estimate_parasitics $parasitics
}
