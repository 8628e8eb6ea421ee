proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_constraints {file} {
  tee -variable log [list read_sdc $file]
  set misses [regexp -all -inline -line {^.*not found.*$} $log]
  if {[llength $misses] > 0} {
    fail "[llength $misses] names in $file match nothing"
  }
}

proc check_constraints {} {
  tee -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set findings [regexp -all -inline -line {^.*\S.*$} $log]
  if {[llength $findings] > 0} {
    fail "timing checks found [llength $findings] lines of faults"
  }
  puts "constraints: every endpoint timed"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[$block getTech] getManufacturingGrid]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set faults 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0 || [$box xMin] % $grid != 0} {
      puts "macro $name is off the placement grid"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [string compare $name [$other getName]] > 0} {
        continue
      }
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    fail "$faults macro faults"
  }
  puts "macros: [llength $macros] placed legally"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open_pins < 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    fail "$open_pins supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
      fail "supply $net: $result"
    }
  }
  puts "supplies: every supply pin on the grid"
}
