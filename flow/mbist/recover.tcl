proc recover_area {margin list_file {target 0} {hold_margin 0.03}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set max_fanout 8
  set max_load 0.15
  set max_capacitance 0.3
  # every change keeps this much above the margin for the wires that are routed again
  set setup_guard 0.3
  set removal_guard 0.3

  # sizes of each function
  set area {}
  set family {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      dict set area $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[regexp {^(.+)_([0-9]+)$} $name -> stem drive] && ![string match sg13g2_fill* $name] && ![string match sg13g2_decap* $name]} {
        dict lappend family $stem [list $drive $name]
      }
    }
  }
  set smaller {}
  dict for {stem sizes} $family {
    set sizes [lsort -integer -index 0 $sizes]
    for {set i 1} {$i < [llength $sizes]} {incr i} {
      dict set smaller [lindex $sizes $i 1] [lindex $sizes [expr {$i - 1}] 1]
    }
  }

  # cells that keep their size
  # clock, reset and spare cells, ties, port cells and clock gates stay, so the tree, the reset columns, the spare groups and the port timing views stay as released
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [regexp {^(clkbuf|reset_|spare_)} $name]
        || [regexp {^sg13g2_(tie|fill|decap|antenna|lgcp|slgcp)} $master]} {
      continue
    }
    set keep 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getBTerms]] > 0 || ([$iterm isOutputSignal] && [get_property [get_pins $name/[[$iterm getMTerm] getName]] is_clock])} {
        set keep 1
      }
    }
    if {!$keep} {
      dict set free $name 1
    }
  }
  set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  set recovered 0.0
  set resized {}

  # downsizing, most slack first
  set candidates {}
  foreach name [lsort [dict keys $free]] {
    set master [get_property [get_cells $name] ref_name]
    if {[dict exists $smaller $master]} {
      set slack [get_property [get_pins -of_objects [get_cells $name] -filter "direction==output"] slack_max]
      lappend candidates [list $name [lindex [lsort -real $slack] 0]]
    }
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  set changed 1
  while {$changed && ($target <= 0 || $recovered < $target)} {
    set changed 0
    foreach candidate $candidates {
      set name [lindex $candidate 0]
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![dict exists $smaller $master] || [lindex $candidate 1] < $margin + $setup_guard} {
        continue
      }
      set new_master [dict get $smaller $master]
      replace_cell $name $new_master
      set outputs [get_pins -of_objects $cell -filter "direction==output"]
      set drivers {}
      foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
        }
      }
      set good [expr {[list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]] eq $limits}]
      # a smaller cell keeps a fifth of its load limit in hand, because sign-off's extraction can read a rerouted net above the flow's
      foreach pin $outputs {
        if {[get_property $pin slack_max] < $margin + $setup_guard || [get_property $pin slack_min] < $hold_margin} {
          set good 0
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [get_property $net capacitance] > 0.8 * $max_capacitance} {
          set good 0
        }
      }
      foreach pin $drivers {
        if {[get_property $pin slack_min] < $hold_margin} {
          set good 0
        }
      }
      if {!$good} {
        replace_cell $name $master
        continue
      }
      if {![dict exists $resized $name]} {
        dict set resized $name $master
      }
      set recovered [expr {$recovered + [dict get $area $master] - [dict get $area $new_master]}]
      set changed 1
      if {$target > 0 && $recovered >= $target} {
        break
      }
    }
  }

  # repair buffers that the slack can spare
  # the timer sees a merged net without wire until it is routed again, so each removal is judged beforehand on its driver's resistance times the load it takes over, and the nets of one removal are left out of every other
  set removed {}
  set touched {}
  foreach name [lsort [dict keys $free]] {
    if {$target > 0 && $recovered >= $target} {
      break
    }
    set cell [get_cells $name]
    if {![regexp {^(rebuffer|split|hold|fanout|load_slew)} $name] || ![get_property $cell is_buffer] || [dict exists $resized $name]} {
      continue
    }
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set input_net [get_nets -of_objects $input]
    set output_net [get_nets -of_objects $output]
    set driver [get_pins -quiet -of_objects $input_net -filter "direction==output"]
    if {[llength $driver] != 1 || [dict exists $touched [get_full_name $input_net]] || [dict exists $touched [get_full_name $output_net]]} {
      continue
    }
    set driver_cell [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $free $driver_cell] && ![string match sg13g2_tie* [get_property [get_cells $driver_cell] ref_name]]} {
      continue
    }
    # the memories' inputs allow 0.6 ns of slew, which an unbuffered net from a small driver can exceed
    if {[llength [get_cells -quiet -of_objects [list $input_net $output_net] -filter "is_memory==1||is_macro==1"]] > 0} {
      continue
    }
    set fanout [expr {[llength [get_pins -of_objects $input_net -filter "direction==input"]] - 1 + [llength [get_pins -of_objects $output_net -filter "direction==input"]]}]
    set input_cap [get_property [get_property $input liberty_port] capacitance]
    set load [expr {[get_property $input_net capacitance] + [get_property $output_net capacitance] - $input_cap}]
    set penalty [expr {2.0 * [get_property [get_property $driver liberty_port] drive_resistance] * ([get_property $output_net capacitance] - $input_cap)}]
    set delay 0.0
    set arrivals [list [get_property $input arrival_min] [get_property $output arrival_min]]
    if {[string is double -strict [lindex $arrivals 0]] && [string is double -strict [lindex $arrivals 1]] && abs([lindex $arrivals 1]) < 1e6 && abs([lindex $arrivals 0]) < 1e6} {
      set delay [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
    }
    if {$fanout > $max_fanout || $load > $max_load
        || [get_property $driver slack_max] - $penalty < $margin + $setup_guard + $removal_guard
        || [get_property $output slack_min] - $delay < $hold_margin + $removal_guard} {
      continue
    }
    lappend removed [list $name [get_property $cell ref_name] [get_full_name $driver]]
    dict set touched [get_full_name $input_net] 1
    dict set touched [get_full_name $output_net] 1
    set recovered [expr {$recovered + [dict get $area [get_property $cell ref_name]]}]
  }
  # remove_buffers without names strips every buffer, the clock tree too
  if {[llength $removed] > 0} {
    remove_buffers [lmap entry $removed {lindex $entry 0}]
  }

  # nets to route again
  # the wires of a resized cell stay, and the router joins them to the new pins, because dropping them had it detour those nets in this crowded layout and cost up to 1 ns
  set reroute {}
  foreach entry $removed {
    lassign [split [lindex $entry 2] /] driver_cell driver_pin
    set net [[[$block findInst $driver_cell] findITerm $driver_pin] getNet]
    dict set reroute [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set reconnect {}
  foreach name [dict keys $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && ![dict exists $reroute [[$iterm getNet] getName]]} {
        dict set reconnect [[$iterm getNet] getName] 1
      }
    }
  }

  # list of changes
  set handle [open $list_file w]
  puts $handle "# change instance old_cell new_cell area_saved_um2"
  foreach entry $removed {
    lassign $entry name master
    puts $handle [format "removed %s %s - %.2f" $name $master [dict get $area $master]]
  }
  foreach name [lsort [dict keys $resized]] {
    set old_master [dict get $resized $name]
    set new_master [get_property [get_cells $name] ref_name]
    puts $handle [format "resized %s %s %s %.2f" $name $old_master $new_master [expr {[dict get $area $old_master] - [dict get $area $new_master]}]]
  }
  close $handle
  puts [format "recover_area: %d cells resized, %d buffers removed, %d nets to route again, %d to join to new pins, %.1f um2 recovered" \
    [dict size $resized] [llength $removed] [dict size $reroute] [dict size $reconnect] $recovered]
  return $recovered
}
