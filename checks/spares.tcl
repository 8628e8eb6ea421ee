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

proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [is_tie [$driver getInst]]} {
      return 1
    }
  }
  return 0
}

set problems {}

# cells that the change wired in, each with the inputs it leaves on the tie (NAME PIN=tie ...)
set used [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  if {[catch {open $::env(USED_SPARES)} listing]} {
    result spares 0 "cannot read the list of used spares: $listing"
    exit 1
  }
  foreach line [split [read $listing] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set name [lindex $line 0]
    set kept {}
    foreach word [lrange $line 1 end] {
      if {![regexp {^([A-Za-z0-9_]+)=tie$} $word - pin]} {
        lappend problems "used spare $name: cannot read '$word', PIN=tie expected"
        continue
      }
      lappend kept $pin
    }
    if {[dict exists $used $name]} {
      lappend problems "$name is listed twice"
    }
    dict set used $name $kept
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is listed as used and is not in the layout"
    } elseif {![string match spare_* $name] || [is_tie $inst]} {
      lappend problems "$name is listed as used and is no spare gate"
    }
  }
  close $listing
}

# placements of the release that the change starts from, by name
set reference [dict create]
if {[info exists ::env(SPARES_REFERENCE)] && $::env(SPARES_REFERENCE) ne ""} {
  if {[catch {open $::env(SPARES_REFERENCE)} start]} {
    result spares 0 "cannot read the reference layout: $start"
    exit 1
  }
  while {[gets $start line] >= 0} {
    if {[regexp {^\s*- (spare_\S+) \S+ .*\+ (FIXED|PLACED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $line - name status x y orient]} {
      set orient [string map {FN MY FS MX FW MX90 FE MY90 N R0 S R180 W R90 E R270} $orient]
      dict set reference $name [list $status $x $y $orient]
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
  }
  close $start
  if {![dict size $reference]} {
    lappend problems "the reference layout holds no spare cells"
  }
}

set counts [dict create]
set spares 0
set lines {}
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
  if {[dict size $reference]} {
    lassign [$inst getLocation] x y
    set now [list FIXED $x $y [$inst getOrient]]
    if {![dict exists $reference $name]} {
      lappend problems "$name is not in the reference layout"
    } elseif {[dict get $reference $name] ne $now} {
      lappend problems "$name is at [lrange $now 1 3], the reference at [lrange [dict get $reference $name] 1 3]"
    }
  }

  if {[dict exists $used $name] && ![is_tie $inst]} {
    set kept [dict get $used $name]
    set wiring {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set loads 0
        if {$net ne "NULL"} {
          set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {!$loads} {
          lappend problems "$name/$pin is used and drives nothing"
        }
        lappend wiring "$pin->[expr {$net eq "NULL" ? "open" : [$net getName]}]"
      } elseif {[tie_driven $net]} {
        if {$pin ni $kept} {
          lappend problems "$name/$pin is used and still on its tie"
        }
        lappend wiring "$pin=tie"
      } elseif {$pin in $kept} {
        lappend problems "$name/$pin is listed on its tie and is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      } elseif {$net eq "NULL"} {
        lappend problems "$name/$pin is used and open"
      } else {
        lappend wiring "$pin<-[$net getName]"
      }
    }
    foreach pin $kept {
      if {[$inst findITerm $pin] eq "NULL"} {
        lappend problems "$name has no pin $pin"
      }
    }
    lappend lines "  used $name [[$inst getMaster] getName]: [join $wiring { }]"
    continue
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
    if {![tie_driven $net]} {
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
if {[llength $lines]} {
  puts [join $lines "\n"]
}
set text "$spares spare cells in [llength [dict keys $plan]] regions as planned, every input tied, every output open, all fixed"
if {[dict size $used]} {
  set text "$spares spare cells in [llength [dict keys $plan]] regions as planned, [dict size $used] used as listed, every other input tied, every other output open, all fixed"
}
if {[dict size $reference]} {
  append text " at the reference places"
}
if {[llength $problems]} {
  set text "[llength $problems] faults: [join [lrange $problems 0 9] {; }]"
}
result spares [expr {$spares > 0 && ![llength $problems]}] $text

exit [expr {$failures > 0}]
