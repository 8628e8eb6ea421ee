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

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# the tables by query, in tap order
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *g_tap*u_table*u_macro [$inst getName]]} {
    lappend tables [list [$inst getName] $inst]
  }
}
set tables [lmap entry [lsort -dictionary -index 0 $tables] {lindex $entry 1}]
if {[llength $tables] != 3} {
  fail "[llength $tables] tables found, three expected"
}

# the drive band runs from the tables' halo to the middle of the block
set halo 20.0
set flop_width [microns [[[lindex [stage_registers {u_drive.s0_*}] 0] getMaster] getWidth]]
set table_left {}
set table_right {}
foreach table $tables {
  lassign [box_um $table] left - right table_top
  lappend table_left $left
  lappend table_right $right
}
lassign [box_um [find_instance *u_cap_rfl*u_macro]] - north_bottom - -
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

# each delayed tap's delay line at the address pins of its own table
foreach tap {1 2} {
  set delay [stage_registers [list u_drive.g_tap*${tap}*.dly_*]]
  set address_x [expr {([lindex $table_left $tap] + [lindex $table_right $tap]) / 2.0}]
  place_band $delay [expr {$address_x - 60.0}] [expr {$address_x + 60.0}] $band_bottom 4
}

# each tap's S4 at the table's output pins and S5 to S7 in rows above, Q to the west and I to the east
set band_stages {
  {s3_q s3_frac s4_q s4_frac s3_use_table s3_i s4_i}
  {s5_gain_q s5_q s5_gain_i s5_i}
  {s6_iq s6_qi s6_ii s6_qq}
  {s7_prod_q s7_prod_i}
}
set tap_tops {}
foreach tap {0 1 2} left $table_left right $table_right {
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
  lappend tap_tops $y
}

# the sum in the middle third of tap 1's table, above its products, so that tap 0's and tap 2's products each travel
# about one table width, and the output stage at its pins on the east edge
set s8 [stage_registers {u_drive.s8_sum_q* u_drive.s8_sum_i* u_drive.s8_*}]
set s8_width [expr {([lindex $table_right 1] - [lindex $table_left 1]) / 3.0}]
set s8_left [expr {[lindex $table_left 1] + $s8_width}]
set s8_rows [expr {int(ceil([llength $s8] * $flop_width * 2.0 / $s8_width))}]
set y [expr {[lindex $tap_tops 1] + [cone_area $s8] / ($s8_width * 0.5)}]
place_band $s8 $s8_left [expr {$s8_left + $s8_width}] $y $s8_rows
set s9 [stage_registers {u_drive.drv_out_*}]
place_at_ports $s9 [expr {$core_right - $flop_width}]

# the apb slave's handshake and response registers at its pins in the south-east
# the bridge otherwise draws them about 370 um towards the core, away from the pclk root, where the tree builder leaves their
# clock gate u_cg_apb
set ready_x [microns [lindex [[$block findBTerm apb_pready] getFirstPinLocation] 1]]
foreach inst [stage_registers {u_apb.state* u_apb.pready* u_apb.pslverr* u_apb.bridge_req*}] {
  fix_near $inst $ready_x [expr {$core_bottom + $row_height}] $row_height
}

# the self-test's enable register beside the rest of its bank, between the tables of taps 1 and 2
# it drives A_BIST_EN of all seven macros, and placement otherwise draws it 1.5 mm west to their centre, where the branch
# of its clock gate u_cg_mbist reached it last of all clk_core's registers
set bist_on [stage_registers {u_mbist.bist_on*}]
if {[llength $bist_on] != 1} {
  fail "[llength $bist_on] self-test enable registers found, one expected"
}
fix_near $bist_on [expr {([lindex $table_right 1] + [lindex $table_left 2]) / 2.0}] $band_bottom $row_height

# capture read registers under their buffer's data pins
# the sram's read path is the longest into a register, and the fit engine reads these words, so fixing them at the north row also draws the fit's logic towards the buffers it reads
foreach buffer {drv fwd rfl} {
  set registers [stage_registers [list u_capture.cap_${buffer}_rdata* u_capture.${buffer}_rdata*]]
  lassign [box_um [find_instance *u_cap_${buffer}*u_macro]] - buffer_bottom - -
  foreach inst $registers {
    fix_near $inst [expr {[macro_pin_x $inst] - 6.0}] [expr {$buffer_bottom - $row_height}] [expr {-$row_height}]
  }
}

write_slice_sites $build_dir/slices.csv
puts "slices: [llength $slice_sites] drive path and capture read registers fixed"
