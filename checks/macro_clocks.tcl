source [file join [file dirname [info script]] read_layout.tcl]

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

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

# root of a leaf through buffers and inverters: a port or a gate's output, and whether the leaf is inverted from it
proc root_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list [expr {[llength $ports] ? "port [lindex $ports 0]" : "undriven"}] $inverted]
    }
    set inst [$output getInst]
    if {![is_tree_cell $inst]} {
      return [list "[$inst getName]/[[$output getMTerm] getName]" $inverted]
    }
    set inverted [expr {$inverted ^ [string match *inv* [[$inst getMaster] getName]]}]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list "[$inst getName] without input" $inverted]
    }
    set net [$input getNet]
  }
  return [list "a loop" $inverted]
}

# leaves: every net that reaches a register or macro clock pin, but the tied clocks of spare registers
set leaves {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![is_sink $iterm]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
if {[dict size $leaves] == 0} {
  result macro_clocks 0 "no register clock pin found in $::env(LAYOUT)"
  exit 1
}

set problems {}
set largest 0
dict for {name net} $leaves {
  set count [loads $net]
  set largest [expr {max($largest, $count)}]
  if {$count > $fanout_limit} {
    lappend problems "leaf $name has $count sinks"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
    lappend problems "gate [[$driver getInst] getName] drives its registers without leaf buffers"
  }

  # every leaf comes from a clock port or a gate through buffers and inverters
  # a leaf may be inverted, as the netlist clocks its falling-edge registers through an inverter
  set root [lindex [root_of $net] 0]
  if {![string match "port *" $root] && ![string match */GCLK $root]} {
    lappend problems "leaf $name comes from $root"
  }
}

# both clock pins of each macro on one leaf with room for them
set macros 0
puts [format "%-36s %-34s %6s %6s %s" macro leaf sinks others root]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set clock_net [[$inst findITerm A_CLK] getNet]
  set bist_net [[$inst findITerm A_BIST_CLK] getNet]
  if {$clock_net eq "NULL" || $bist_net eq "NULL"} {
    lappend problems "$name has a clock pin on no net"
    continue
  }
  if {$clock_net ne $bist_net} {
    lappend problems "$name has A_CLK on [$clock_net getName] and A_BIST_CLK on [$bist_net getName]"
  }
  foreach net [lsort -unique [list $clock_net $bist_net]] {
    set count [loads $net]
    set own 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        incr own
      }
    }
    set others [expr {$count - $own}]
    lassign [root_of $net] root inverted
    puts [format "%-36s %-34s %6d %6d %s%s" $name [$net getName] $count $others $root [expr {$inverted ? ", inverted" : ""}]]
    if {$others > $macro_room} {
      lappend problems "$name shares [$net getName] with $others other sinks"
    }
    if {$inverted} {
      lappend problems "$name is clocked from the inverse of $root"
    }
  }
}
if {$macros == 0} {
  lappend problems "no macro found in $::env(LAYOUT)"
}

set text [expr {[llength $problems] ? [join $problems "; "] : \
  "[dict size $leaves] leaves of at most $largest sinks, and each of $macros macros has both clock pins on one leaf with room"}]
result macro_clocks [expr {![llength $problems]}] $text

exit [expr {$failures > 0}]
