# nets from a reset synchronizer's output through the test bypass mux and buffers
proc reset_tree_nets {flop_name} {
  set block [ord::get_db_block]
  set flop [$block findInst $flop_name]
  if {$flop eq "NULL"} {
    error "reset synchronizer $flop_name not found"
  }
  set pending {}
  foreach iterm [$flop getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set nets {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^sg13g2_(buf|mux2)_} [$master getName]]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $nets
}

# timing-driven placement and setup repair string buffers along a reset that meets its recovery check late, so the reset tree is built by repair_design alone and held
proc hold_reset_tree {flop_name} {
  set nets [reset_tree_nets $flop_name]
  foreach net $nets {
    set_dont_touch [get_nets [$net getName]]
  }
  puts "reset tree of $flop_name: [llength $nets] nets held"
}

proc release_reset_tree {flop_name} {
  set nets [reset_tree_nets $flop_name]
  foreach net $nets {
    unset_dont_touch [get_nets [$net getName]]
  }
}
