proc bit_order {name} {
  set plain [string map {\\ ""} [lindex [split $name \$] 0]]
  if {[regexp {^(.*)\[(\d+)\]$} $plain -> base bit]} {
    return [list $base $bit]
  }
  return [list $plain 0]
}

proc compare_bits {a b} {
  lassign [bit_order [$a getName]] base_a bit_a
  lassign [bit_order [$b getName]] base_b bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  return [expr {$bit_a - $bit_b}]
}

proc stage_registers {patterns} {
  set found {}
  set seen [dict create]
  foreach pattern $patterns {
    set group {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] isSequential] && [string match $pattern $name] && ![dict exists $seen $name]} {
        dict set seen $name 1
        lappend group $inst
      }
    }
    set found [concat $found [lsort -command compare_bits $group]]
  }
  if {[llength $found] == 0} {
    fail "no register matches $patterns"
  }
  return $found
}

proc row_orientation {x y width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round($x * $dbu)}]
  set x1 [expr {round(($x + $width) * $dbu)}]
  set y0 [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return [$row getOrient]
    }
  }
  return ""
}

proc site_is_free {x y width} {
  if {![info exists ::slice_rows($y)]} {
    return 1
  }
  foreach span $::slice_rows($y) {
    lassign $span left right
    if {$x < $right && $left < $x + $width} {
      return 0
    }
  }
  return 1
}

proc fix_near {inst x y step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [microns [[$inst getMaster] getWidth]]
  set x [expr {$::core_left + [snap [expr {$x - $::core_left}] $::site_width]}]
  set y [expr {$::core_bottom + [snap [expr {$y - $::core_bottom + 1e-3}] $::row_height]}]
  for {set tries 0} {$tries < 40} {incr tries} {
    set orientation [row_orientation $x $y $width]
    if {$orientation ne "" && [site_is_free $x $y $width]} {
      $inst setOrient $orientation
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      lappend ::slice_rows($y) [list $x [expr {$x + $width}]]
      lappend ::slice_sites [list [$inst getName] $x $y $orientation]
      return $y
    }
    set y [expr {$y + $step}]
  }
  fail "no free site near $x $y for [$inst getName]"
}

proc place_columns {instances x top bottom gap} {
  set y $top
  set right $x
  foreach inst $instances {
    if {$y < $bottom} {
      set y $top
      set x [expr {$right + $gap}]
    }
    set placed [fix_near $inst $x $y [expr {-$::row_height}]]
    set right [expr {max($right, $x + [microns [[$inst getMaster] getWidth]])}]
    set y [expr {$placed - $::row_height}]
  }
  return $right
}

proc place_band {instances left right bottom rows} {
  set count [llength $instances]
  set per_row [expr {int(ceil(double($count) / $rows))}]
  set pitch [expr {($right - $left) / $per_row}]
  set top $bottom
  set index 0
  foreach inst $instances {
    set row [expr {$index / $per_row}]
    set column [expr {$index % $per_row}]
    set y [expr {$bottom + $row * $::row_height}]
    set placed [fix_near $inst [expr {$left + $column * $pitch}] $y $::row_height]
    set top [expr {max($top, $placed + $::row_height)}]
    incr index
  }
  return $top
}

proc macro_pin_x {inst} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] isBlock]} {
          return [microns [lindex [$iterm getAvgXY] 1]]
        }
        if {[[$driver getMaster] isSequential]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  fail "[$inst getName] has no macro pin in front of it"
}

proc place_at_macro_pins {instances above} {
  set top $above
  foreach inst $instances {
    set placed [fix_near $inst [expr {[macro_pin_x $inst] - 6.0}] $above $::row_height]
    set top [expr {max($top, $placed + $::row_height)}]
  }
  return $top
}

proc place_at_ports {instances x} {
  foreach inst $instances {
    set port_y ""
    foreach term {D Q} {
      set iterm [$inst findITerm $term]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        set port_y [microns [lindex [$bterm getFirstPinLocation] 2]]
      }
    }
    if {$port_y eq ""} {
      fail "[$inst getName] meets no port"
    }
    fix_near $inst $x [expr {$port_y - $::row_height / 2.0}] $::row_height
  }
}

proc cone_area {instances} {
  set seen [dict create]
  set area 0.0
  set nets {}
  foreach inst $instances {
    set iterm [$inst findITerm D]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[dict exists $seen [$driver getName]] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      dict set seen [$driver getName] 1
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $area
}

proc write_slice_sites {file} {
  set handle [open $file w]
  puts $handle "instance,x_um,y_um,orientation"
  foreach site $::slice_sites {
    lassign $site name x y orientation
    puts $handle [format "%s,%.3f,%.3f,%s" $name $x $y $orientation]
  }
  close $handle
}
