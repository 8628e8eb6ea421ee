# a routed DEF with the timing views and constraints of the layout flow
proc read_routed {def} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
  set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_def $def

  define_corners slow fast
  read_liberty -corner slow $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach sram $srams {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
  }
  foreach file $::env(SDC_FILES) {
    read_constraints $file
  }
  set_platform_rc $platform_dir/setRC.tcl slow 1.11
  set_platform_rc $platform_dir/setRC.tcl fast 0.89
  set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "capture_clear: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "capture_clear: [$net getName] has no driver"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# a spare is free while every input sits on a tie cell and every output is open
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match sg13g2_tie* [[[[net_driver $net] getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# spare groups by name, each with its free cells by master
proc spare_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_[a-z]+_[0-9]+)_} $name -> group] || ![spare_free $inst]} {
      continue
    }
    dict lappend groups $group [[$inst getMaster] getName] $inst
  }
  return $groups
}

# the first free cell of a master in a group, by name
proc spare_cell {cells master} {
  set found {}
  foreach {cell_master inst} $cells {
    if {$cell_master eq $master} {
      lappend found [$inst getName] $inst
    }
  }
  if {![llength $found]} {
    return NULL
  }
  return [lindex [lsort -stride 2 -index 0 $found] 1]
}

# a pin moved onto a net, the nets on both sides noted as touched
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    fail "capture_clear: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  dict set ::touched $name 1
  return $net
}

# a net's wiring as fixed special wires, which the router neither moves nor routes
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
