set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set slice_sites {}
array unset slice_rows

proc box_um {pattern} {
  set box [[find_instance $pattern] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# the drive band runs from the tables' halo to the middle of the block
set halo 20.0
set flop_width [microns [[[lindex [stage_registers {u_drive.s0_*}] 0] getMaster] getWidth]]
lassign [box_um {*g_tap*0*u_table*u_macro}] table0_left - table0_right table_top
lassign [box_um {*g_tap*1*u_table*u_macro}] table1_left - table1_right -
lassign [box_um {*u_cap_rfl*u_macro}] - north_bottom - -
set band_bottom [expr {$table_top + $halo}]
set band_top [expr {($table_top + $north_bottom) / 2.0 + 2 * $row_height}]
set band_height [expr {$band_top - $band_bottom}]

# columns get as much room as the logic in front of them needs at half density
proc column_gap {registers} {
  return [expr {[cone_area $registers] / ($::band_height * 0.5)}]
}

# input stages as columns at the west end, the port register at its pin
set s0 [stage_registers {u_drive.s0_*}]
place_at_ports $s0 $core_left
set x [expr {$core_left + $flop_width}]
foreach stage {s1 s2} {
  set registers [stage_registers [list u_drive.${stage}_*]]
  set x [expr {$x + [column_gap $registers]}]
  set x [place_columns $registers $x $band_top $band_bottom $row_height]
}

# delay line at the address pins of tap 1
set delay [stage_registers {u_drive.g_tap*1*.dly_*}]
set address_x [expr {($table1_left + $table1_right) / 2.0}]
place_band $delay [expr {$address_x - 60.0}] [expr {$address_x + 60.0}] $band_bottom 4

# each tap's S4 at the table's output pins and S5 to S7 in rows above, Q to the west and I to the east
set band_stages {
  {s3_q s3_frac s4_q s4_frac s3_use_table s3_i s4_i}
  {s5_gain_q s5_q s5_gain_i s5_i}
  {s6_iq s6_qi s6_ii s6_qq}
  {s7_prod_q s7_prod_i}
}
foreach tap {0 1} left [list $table0_left $table1_left] right [list $table0_right $table1_right] {
  set tap_prefix u_drive.g_tap*${tap}*
  set y [place_at_macro_pins [stage_registers [list $tap_prefix.s4_entry_* $tap_prefix.s4_slope_*]] $band_bottom]
  foreach names $band_stages {
    set patterns {}
    foreach name $names {
      lappend patterns $tap_prefix.${name}*
    }
    set registers [stage_registers $patterns]
    set rows [expr {int(ceil([llength $registers] * $flop_width * 2.0 / ($right - $left)))}]
    set y [expr {$y + [cone_area $registers] / (($right - $left) * 0.5)}]
    set y [place_band $registers $left $right $y $rows]
  }
}

# sum between the tables, output stage at its pin on the east edge
set s8 [stage_registers {u_drive.s8_sum_q* u_drive.s8_sum_i* u_drive.s8_*}]
place_columns $s8 [expr {($table0_right + $table1_left) / 2.0 - $flop_width}] $band_top $band_bottom $row_height
set s9 [stage_registers {u_drive.drv_out_*}]
place_at_ports $s9 [expr {$core_right - $flop_width}]

# capture read registers under their buffer's data pins
# the sram's read path is the longest into a register, and the fit engine reads these words, so fixing them at the north row also draws the fit's logic towards the buffers it reads
foreach buffer {drv fwd rfl} {
  set registers [stage_registers [list u_capture.cap_${buffer}_rdata* u_capture.${buffer}_rdata*]]
  lassign [box_um *u_cap_${buffer}*u_macro] - buffer_bottom - -
  foreach inst $registers {
    fix_near $inst [expr {[macro_pin_x $inst] - 6.0}] [expr {$buffer_bottom - $row_height}] [expr {-$row_height}]
  }
}

write_slice_sites $build_dir/slices.csv
puts "slices: [llength $slice_sites] drive path and capture read registers fixed"
