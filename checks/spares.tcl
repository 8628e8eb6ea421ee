source [file join [file dirname [info script]] read_layout.tcl]

# groups a region, and the cells of one group
set plan {drive 14 fit 10 mac 6 west 4 east 4}
set group {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_mux2_1 1
  sg13g2_buf_2 1
  sg13g2_dfrbpq_1 1
  sg13g2_tielo 3
}

proc is_tie {inst} {
  string match sg13g2_tie* [[$inst getMaster] getName]
}

set counts [dict create]
set problems {}
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spares
  set region [lindex [split $name _] 1]
  dict incr counts "$region [[$inst getMaster] getName]"

  if {![$inst isPlaced] || ![$inst isFixed]} {
    lappend problems "$name is not placed at a fixed site"
  }

  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[is_tie $inst]} {
        if {$net eq "NULL"} {
          lappend problems "$pin drives nothing"
          continue
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads > 8} {
          lappend problems "$pin drives $loads inputs, over the fanout limit of 8"
        }
        foreach load [$net getITerms] {
          if {![string match spare_* [[$load getInst] getName]]} {
            lappend problems "$pin reaches [[$load getInst] getName], which is no spare"
          }
        }
      } elseif {$net ne "NULL"} {
        lappend problems "$pin is connected to [$net getName]"
      }
      continue
    }
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [is_tie [$driver getInst]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend problems "$pin is not on a tie net"
    }
  }
}

# counts against the plan, by region and cell
set table {}
dict for {region groups} $plan {
  set row [format "  %-6s %3d groups:" $region $groups]
  dict for {cell each} $group {
    set expected [expr {$groups * $each}]
    set found 0
    if {[dict exists $counts "$region $cell"]} {
      set found [dict get $counts "$region $cell"]
    }
    append row " [string map {sg13g2_ {}} $cell] $found"
    if {$found != $expected} {
      lappend problems "$region holds $found $cell, the plan $expected"
    }
  }
  lappend table $row
}
foreach key [dict keys $counts] {
  if {![dict exists $plan [lindex $key 0]]} {
    lappend problems "[dict get $counts $key] [lindex $key 1] in region [lindex $key 0], which the plan lacks"
  }
}

puts [join $table "\n"]
set text "$spares spare cells in [llength [dict keys $plan]] regions as planned, every input tied, every output open, all fixed"
if {[llength $problems]} {
  set text "[llength $problems] faults: [join [lrange $problems 0 9] {; }]"
}
result spares [expr {$spares > 0 && ![llength $problems]}] $text

exit [expr {$failures > 0}]
