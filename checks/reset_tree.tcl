source [file join [file dirname [info script]] read_layout.tcl]
source flow/lib/rc.tcl

proc fail {message} {
  result reset_tree 0 $message
  exit 1
}
source flow/lib/query.tcl

# bounds for each synchronizer
# depth counts the bypass mux and every buffer in series, and insertion runs from the synchronizer's output (the reset pin in shift mode) to the latest sink at the release edge
set trees {
  u_rst_core.stage2 reset_core {depth 6 func {slow 2.05 fast 1.02} shift {slow 3.55 fast 1.62}}
  u_rst_apb.stage2  reset_apb  {depth 3 func {slow 1.0 fast 0.48} shift {slow 1.6 fast 0.68}}
}

# timing views and constraints as the flow reads them
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_platform_rc $platform_dir/setRC.tcl slow 1.11
set_platform_rc $platform_dir/setRC.tcl fast 0.89

# extracted wires on a routed layout, estimates on a placed one
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set spef [file tempfile spef_path .spef]
  close $spef
  write_spef $spef_path
  read_spef -corner slow $spef_path
  read_spef -corner fast $spef_path
  file delete $spef_path
} else {
  estimate_parasitics -placement
}

# rising arrival at a pin, early and late, from a clock edge in functional mode and from the unclocked reset pin in shift mode
proc arrival {pin corner mode} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set start [expr {$mode eq "func" ? {\([^)]*\)} : {(?:^|\n)}}]
  if {![regexp "$start r (\[-0-9.\]+|---):(\[-0-9.\]+|---)" $text -> early late]} {
    return {--- ---}
  }
  list $early $late
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the reset port behind a pin, through any buffers
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

puts [format "%-18s %-5s %-6s %6s %8s %6s %7s %8s %8s %8s" synchronizer mode corner sinks buffers depth bound min_ns max_ns bound_ns]
foreach {path name bound} $trees {
  set flop [$block findInst [find_register $path]]
  set output [$flop findITerm Q]

  # bypass mux on the synchronizer's output
  set muxes {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      lappend muxes [$iterm getInst]
    }
  }
  if {[llength $muxes] != 1} {
    result reset_tree 0 "$path drives [llength $muxes] bypass muxes, one expected"
    continue
  }
  set mux [lindex $muxes 0]

  # every cell below the mux, level by level, must be a buffer of the tree with at most eight loads
  set problems {}
  set sinks {}
  set buffers 0
  set depth 1
  set foreign 0
  set inverted {}
  set level [list [output_net $mux]]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads > 8} {
        lappend problems "[$net getName] has $loads loads"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
          # an inverter is a logic load of the tree (the gates' enables take the reset), and no reset pin may stand behind it
          lappend sinks [list $iterm $depth]
          lappend inverted $inst
        } elseif {[string match sg13g2_buf_* $master]} {
          incr buffers
          if {![string match ${name}_* [$inst getName]]} {
            incr foreign
          }
          if {[output_net $inst] ne "NULL"} {
            lappend next [output_net $inst]
          }
        } else {
          lappend sinks [list $iterm $depth]
        }
      }
    }
    if {[llength $next] > 0} {
      incr depth
    }
    set level $next
  }
  if {$foreign > 0} {
    lappend problems "$foreign buffers below the mux are not the tree's"
  }
  set hidden 0
  set pending {}
  foreach inst $inverted {
    lappend pending [output_net $inst]
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend pending [output_net [$iterm getInst]]
      } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        incr hidden
      }
    }
  }
  if {$hidden > 0} {
    lappend problems "$hidden reset pins stand behind an inverter off the tree"
  }
  if {$depth > [dict get $bound depth]} {
    lappend problems "$depth cells in series, at most [dict get $bound depth]"
  }
  set leaves [llength [lsearch -all -exact -index 1 $sinks $depth]]
  if {$leaves != [llength $sinks]} {
    lappend problems "[expr {[llength $sinks] - $leaves}] of [llength $sinks] sinks are not at the full depth"
  }

  # the synchronizer in functional mode, the reset pin behind the mux's other input when test_mode selects it
  set select [sta::pin_sim_logic_value [sta::db_to_sta_pin [$mux findITerm S]]]
  if {$select eq "1"} {
    set mode shift
    set port [source_port [$mux findITerm A1]]
    if {$port eq ""} {
      lappend problems "no reset pin found behind [$mux getName]/A1"
      set start_pin ""
    } else {
      set start_pin [get_ports $port]
      # the pin has no hold check in shift mode, which leaves it no early arrival, so the exception is lifted for this measure
      unset_path_exceptions -hold -from $start_pin
    }
  } else {
    set mode func
    set start_pin [sta::db_to_sta_pin $output]
  }

  foreach corner {slow fast} {
    set low ""
    set high ""
    if {$start_pin ne ""} {
      lassign [arrival $start_pin $corner $mode] start_early start_late
      foreach sink $sinks {
        lassign [arrival [sta::db_to_sta_pin [lindex $sink 0]] $corner $mode] early late
        if {$late eq "---"} {
          lappend problems "[[[lindex $sink 0] getInst] getName] has no arrival at $corner"
          continue
        }
        set late [expr {$late - $start_late}]
        set high [expr {$high eq "" ? $late : max($high, $late)}]
        if {$early ne "---" && $start_early ne "---"} {
          set early [expr {$early - $start_early}]
          set low [expr {$low eq "" ? $early : min($low, $early)}]
        }
      }
    }
    if {$high eq ""} {
      lappend problems "no arrival at the sinks of $path at $corner"
      set high -1
    } elseif {$high > [dict get $bound $mode $corner]} {
      lappend problems [format "insertion of %.3f ns at %s, at most %.3f" $high $corner [dict get $bound $mode $corner]]
    }
    if {$low eq ""} {
      lappend problems "no early arrival at the sinks of $path at $corner"
      set low -1
    }
    puts [format "%-18s %-5s %-6s %6d %8d %6d %7d %8.3f %8.3f %8.3f" $path $mode $corner [llength $sinks] $buffers $depth \
      [dict get $bound depth] $low $high [dict get $bound $mode $corner]]
  }

  set text [expr {[llength $problems] ? "$path: [join [lrange $problems 0 9] {; }]" : "$path: [llength $sinks] sinks through $buffers buffers, $depth cells in series"}]
  result reset_tree [expr {![llength $problems]}] $text
}

exit [expr {$failures > 0}]
