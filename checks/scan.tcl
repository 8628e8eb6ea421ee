source [file join [file dirname [info script]] read_layout.tcl]

# chains 0 to 6 shift in clk_core and chain 7 in pclk
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core pclk}

proc is_flop {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# buffers, inverters and delay cells pass a chain or a clock on unchanged in kind
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dlygate* $name]}
}

# the port that clocks a flop, through repeaters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the scan inputs and scan outputs reached from a net, through repeaters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal]} {
        continue
      }
      if {[is_scan_flop $inst] && [[$pin getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# trace every chain
set problems {}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set clock [lindex $chain_clocks $chain]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] is missing or open"
    lappend lengths 0
    continue
  }
  set length 0
  set net [$port getNet]
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "chain $chain forks or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $on_chain [$item getName]]} {
      lappend problems "chain $chain meets [$item getName] a second time"
      break
    }
    dict set on_chain [$item getName] $chain
    incr length
    set source [clock_source $item]
    if {$source ne $clock} {
      lappend problems "chain $chain holds [$item getName] clocked by '$source', not $clock"
    }
    set output [$item findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set output [$item findITerm Q_N]
    }
    set net [$output getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $end"
  }
  lappend lengths $length
}

# full scan
# the spare groups' flops wait unconnected for metal-only fixes, so they are counted apart
set plain 0
set stray 0
set spares 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  if {[string match spare_* [$inst getName]] && ![is_scan_flop $inst]} {
    incr spares
    continue
  }
  if {![is_scan_flop $inst]} {
    incr plain
  } elseif {![dict exists $on_chain [$inst getName]]} {
    incr stray
  }
}
if {$plain} {
  lappend problems "$plain flops are not scan flops"
}
if {$stray} {
  lappend problems "$stray scan flops are on no chain"
}

if {[wanted chains]} {
  result chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[llength $lengths] chains of [join $lengths {, }] flops, each in one clock, and $spares spare flops off the chains"}]
}

exit [expr {$failures > 0}]
