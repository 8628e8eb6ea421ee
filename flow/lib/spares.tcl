# one spare group, and the tie cell that holds each cell's inputs
# the flop has a tie of its own, so that the gates' ties stay within the fanout limit of 8
set spare_group {
  nand0 sg13g2_nand2_1   0
  nand1 sg13g2_nand2_1   0
  nor0  sg13g2_nor2_1    0
  nor1  sg13g2_nor2_1    0
  inv0  sg13g2_inv_1     1
  inv1  sg13g2_inv_1     1
  mux   sg13g2_mux2_1    1
  buf   sg13g2_buf_2     1
  flop  sg13g2_dfrbpq_1  2
}
set spare_tie sg13g2_tielo

proc spare_box {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "spares: [llength $found] macros match $pattern, one expected"
  }
  set box [[lindex $found 0] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# free intervals of every row, less placed cells and blockages
proc spare_gaps {block} {
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
  }
  set gaps [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spans {}
    if {[dict exists $taken $y]} {
      set spans [dict get $taken $y]
    }
    foreach blocked $blockages {
      if {[$blocked yMin] < [$box yMax] && [$blocked yMax] > $y} {
        lappend spans [list [$blocked xMin] [$blocked xMax]]
      }
    }
    set left [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_left span_right
      if {$span_right <= $left || $span_left >= [$box xMax]} {
        continue
      }
      if {$span_left > $left} {
        dict lappend gaps $y [list $left $span_left [$box xMin] [$row getOrient]]
      }
      set left [expr {max($left, $span_right)}]
    }
    if {$left < [$box xMax]} {
      dict lappend gaps $y [list $left [$box xMax] [$box xMin] [$row getOrient]]
    }
  }
  return $gaps
}

# the free site nearest the target that holds the width, where a step across rows costs five times its length
proc spare_take_site {gaps_name x y width site} {
  upvar $gaps_name gaps
  set heights {}
  foreach height [dict keys $gaps] {
    lappend heights [list [expr {abs($height - $y) * 5}] $height]
  }
  set best ""
  set best_cost 0
  foreach entry [lsort -integer -index 0 $heights] {
    lassign $entry rise height
    if {$best ne "" && $rise >= $best_cost} {
      break
    }
    set index 0
    foreach interval [dict get $gaps $height] {
      lassign $interval left right origin orientation
      if {$right - $left >= $width} {
        set position [expr {min(max($x, $left), $right - $width)}]
        set position [expr {$origin + (($position - $origin) / $site) * $site}]
        if {$position < $left} {
          incr position $site
        }
        set cost [expr {$rise + abs($position - $x)}]
        if {$position + $width <= $right && ($best eq "" || $cost < $best_cost)} {
          set best [list $height $index $position $orientation]
          set best_cost $cost
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best height index position orientation
  lassign [lindex [dict get $gaps $height] $index] left right origin
  set pieces {}
  if {$position > $left} {
    lappend pieces [list $left $position $origin $orientation]
  }
  if {$position + $width < $right} {
    lappend pieces [list [expr {$position + $width}] $right $origin $orientation]
  }
  dict set gaps $height [lreplace [dict get $gaps $height] $index $index {*}$pieces]
  list $position $height $orientation
}

proc spare_place {gaps_name inst x y site} {
  upvar $gaps_name gaps
  set spot [spare_take_site gaps $x $y [[$inst getMaster] getWidth] $site]
  if {$spot eq ""} {
    fail "spares: no free site for [$inst getName]"
  }
  lassign $spot position height orientation
  $inst setOrient $orientation
  $inst setLocation $position $height
  $inst setPlacementStatus LOCKED
}

# groups on a regular grid in each region, rows by columns, denser where late fixes are likelier
# every cell goes into a gap that the placed design left, so no placed cell moves
# regions follow the macros and the drive path's bit-slice rows (status FIRM), so the set moves with the floorplan
proc place_spares {plan} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  lassign [spare_box {*g_tap*0*u_table*}] table0_left - - -
  lassign [spare_box {*g_tap*1*u_table*}] - - table1_right -
  lassign [spare_box {*u_cap_rfl*}] - north_bottom rfl_right -
  lassign [spare_box {*u_pmat*}] pmat_left pmat_bottom - -
  lassign [spare_box {*u_cap_drv*}] drive_left - - -

  set band_bottom [$core yMax]
  set band_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $table0_left && $x <= $table1_right} {
      set band_bottom [expr {min($band_bottom, $y)}]
      set band_top [expr {max($band_top, $y)}]
    }
  }
  if {$band_top <= $band_bottom} {
    fail "spares: no bit-slice rows over the tables"
  }

  set regions [dict create \
    drive [list $table0_left $band_bottom $table1_right $band_top] \
    fit [list $pmat_left $band_top $drive_left $pmat_bottom] \
    mac [list $rfl_right $band_top $pmat_left [$core yMax]] \
    west [list [$core xMin] [$core yMin] $table0_left $north_bottom] \
    east [list $table1_right [$core yMin] [$core xMax] $north_bottom]]

  set gaps [spare_gaps $block]
  set groups 0
  dict for {region grid} $plan {
    if {![dict exists $regions $region]} {
      fail "spares: no region $region"
    }
    lassign [dict get $regions $region] x0 y0 x1 y1
    lassign $grid rows columns
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}]
        set y [expr {$y0 + round(($row + 0.5) * ($y1 - $y0) / $rows)}]
        set name [format "spare_%s_%02d" $region $index]

        # cells first, each input listed under the tie that will hold it
        set loads [dict create]
        foreach {kind cell tie} $::spare_group {
          set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_$kind]
          spare_place gaps $inst $x $y $site
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              dict lappend loads $tie $iterm
            }
          }
        }

        dict for {tie inputs} $loads {
          if {[llength $inputs] > 8} {
            fail "spares: tie $tie of $name would drive [llength $inputs] inputs"
          }
          set inst [odb::dbInst_create $block [$db findMaster $::spare_tie] ${name}_tie$tie]
          spare_place gaps $inst $x $y $site
          set net [odb::dbNet_create $block ${name}_low$tie]
          [$inst getFirstOutput] connect $net
          foreach iterm $inputs {
            $iterm connect $net
          }
        }
        puts [format "spares: %s near %.2f %.2f" $name [microns $x] [microns $y]]
        incr index
        incr groups
      }
    }
  }

  # held against repair and removal
  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_*]
  puts "spares: $groups groups, [llength [get_cells spare_*]] cells"
  return $groups
}
