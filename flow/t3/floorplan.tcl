set build_dir $::env(BUILD_DIR)
set design_input $build_dir/synth/$::env(TOP).v
source flow/tenino_dpd/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# planned cell area from the netlist
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
      incr flops
    }
  }
}

set sram_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      incr sram_inputs
    }
  }
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# scan flop over plain flop, two delay cells a macro input for hold, 12% for tree and repair
# the first routed layout grew by 11.8% over the scan and hold estimate, so 12% puts the routed design at 53%
set scan_area [expr {$flops * ([master_area sg13g2_sdfrbpq_1] - [master_area sg13g2_dfrbpq_1])}]
set hold_area [expr {$sram_inputs * 2 * [master_area sg13g2_dlygate4sd3_1]}]
set planned_area [expr {($cell_area + $scan_area + $hold_area) * 1.12}]
set utilization 0.53
set core_target [expr {($planned_area + $macro_area) / $utilization}]


# die at 4:1 on the row and site grids, with margins for pin access, and the core inside it at the planned utilization
set site_width 0.48
set row_height 3.78
set core_left [expr {21 * $site_width}]
set core_bottom [expr {3 * $row_height}]
set die_rows [expr {int(sqrt($core_target / 4.0) / $row_height)}]
while 1 {
  set die_top [expr {$die_rows * $row_height}]
  set die_right [expr {round(4.0 * $die_top / $site_width) * $site_width}]
  set core_width [expr {$die_right - 2 * $core_left}]
  set core_height [expr {$die_top - 2 * $core_bottom}]
  if {$core_width * $core_height >= $core_target} {
    break
  }
  incr die_rows
}
# a build that must drop into an earlier release's slot takes that release's die instead, given as DIE_SIZE (width height in um)
if {[info exists ::env(DIE_SIZE)] && $::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_right die_top
  set core_width [expr {$die_right - 2 * $core_left}]
  set core_height [expr {$die_top - 2 * $core_bottom}]
  puts [format "outline: die %.2f x %.2f um taken from DIE_SIZE, not from the planned utilization" $die_right $die_top]
}
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts [format "outline: cells %.0f um2 (%d flops, %d macro inputs), planned %.0f um2, macros %.0f um2" \
  $cell_area $flops $sram_inputs $planned_area $macro_area]
puts [format "outline: die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um at %.1f%% utilization" \
  $die_right $die_top [expr {$die_right * $die_top}] $core_width $core_height \
  [expr {100.0 * ($planned_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

make_tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro rows
set halo 20.0
# the patterns end at the macro itself, since the self-test puts compare registers under the same instances
set north_row {*u_cap_fwd*u_macro *u_cap_rfl*u_macro *u_pmat*u_macro *u_cap_drv*u_macro}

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

proc macro_size {pattern} {
  set master [[find_instance $pattern] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc place_on_grid {pattern x y orientation} {
  place_inst_on_grid [find_instance $pattern] $x $y $orientation
}

proc place_inst_on_grid {inst x y orientation} {
  set x [expr {$::core_left + [snap [expr {$x - $::core_left}] $::site_width]}]
  set y [expr {$::core_bottom + [snap [expr {$y - $::core_bottom}] $::row_height]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts [format "macro %-40s %-3s %9.2f %8.2f" [$inst getName] $orientation $x $y]
}

# north row with pins facing south, the feedback channel wide enough for its pins and two halos
set pin_step 0.96
set feedback_ports [concat fb_valid [find_ports fb_fwd_i*] [find_ports fb_fwd_q*] [find_ports fb_rfl_i*] [find_ports fb_rfl_q*]]
set feedback_channel [expr {2 * $halo + [llength $feedback_ports] * $pin_step}]
set north_width 0.0
foreach pattern $north_row {
  set north_width [expr {$north_width + [lindex [macro_size $pattern] 0]}]
}
set north_gap [expr {($core_width - $north_width - $feedback_channel) / 2.0}]
if {$north_gap < 2 * $halo} {
  fail "the north row does not fit: gaps of $north_gap um"
}
set x $core_left
foreach pattern $north_row gap [list $feedback_channel $north_gap $north_gap 0] {
  lassign [macro_size $pattern] width height
  if {$pattern eq "*u_cap_drv*u_macro"} {
    set x [expr {$core_right - $width}]
  }
  place_on_grid $pattern $x [expr {$core_top - $height}] R0
  set x [expr {$x + $width + $gap}]
}
set fwd_box [[find_instance *u_cap_fwd*u_macro] getBBox]
set rfl_box [[find_instance *u_cap_rfl*u_macro] getBBox]
set feedback_left [microns [$fwd_box xMax]]
set feedback_right [microns [$rfl_box xMin]]
set north_bottom [microns [$rfl_box yMin]]

# south row mirrored, pins facing north: input stages, the three tables two halos apart, the clock channel, then the
# output stages and the apb block
# the tables and the channel stand in the middle, so that the input stages and the east block get equal widths
set test_ports [concat [find_ports scan_in*] scan_en test_mode [find_ports scan_out*]]
set clock_channel [expr {2 * $halo + ([llength $test_ports] + 2) * $pin_step}]
set table_master [[lindex $tables 0] getMaster]
set table_width [microns [$table_master getWidth]]
set table_gap [expr {2 * $halo}]
set south_width [expr {3 * $table_width + 2 * $table_gap + $clock_channel}]
set south_side [expr {($core_width - $south_width) / 2.0}]
if {$south_side < 2 * $halo} {
  fail "the south row does not fit: sides of $south_side um"
}
set x [expr {$core_left + $south_side}]
foreach table $tables {
  place_inst_on_grid $table $x $core_bottom MX
  set x [expr {[microns [[$table getBBox] xMax]] + $table_gap}]
}
set table0_box [[lindex $tables 0] getBBox]
set table2_box [[lindex $tables 2] getBBox]
set channel_left [microns [$table2_box xMax]]
set channel_right [expr {$channel_left + $clock_channel}]
set middle [expr {($channel_left + $channel_right) / 2.0}]
set south_top [microns [$table0_box yMax]]
if {$north_bottom - $south_top < 4 * $halo} {
  fail "the macro rows leave no band between them"
}
puts [format "south row: sides %.2f um, tables from %.2f to %.2f um, clock channel %.2f to %.2f um" \
  $south_side [microns [$table0_box xMin]] $channel_left $channel_left $channel_right]
check_macros

# halos and channels
cut_rows -halo_width_x $halo -halo_width_y $halo
create_blockage -soft -region [list $feedback_left [expr {$north_bottom - $halo}] $feedback_right $core_top]
create_blockage -soft -region [list $channel_left $core_bottom $channel_right [expr {$south_top + $halo}]]

# scan flops go in before the grid
scan_swap

# pins: drive in and out in bit order across the drive band
set band_bottom [expr {$south_top + $halo}]
set band_top [expr {($south_top + $north_bottom) / 2.0}]
set drive_in_ports [concat drv_in_valid drv_in_gate [find_ports drv_in_i*] [find_ports drv_in_q*]]
set drive_out_ports [concat drv_out_valid drv_out_gate [find_ports drv_out_i*] [find_ports drv_out_q*]]
set first_row [expr {$core_bottom + [snap [expr {($band_top + $band_bottom) / 2.0 + [llength $drive_in_ports] * $row_height / 2.0 - $core_bottom}] $row_height] - $row_height / 2.0}]
place_pin_run $drive_in_ports Metal3 west $first_row [expr {-$row_height}]
place_pin_run $drive_out_ports Metal3 east $first_row [expr {-$row_height}]

# feedback through its channel, fwd to the west and rfl to the east
set feedback_start [expr {($feedback_left + $feedback_right) / 2.0 - ([llength $feedback_ports] - 1) * $pin_step / 2.0}]
place_pin_run $feedback_ports Metal2 north $feedback_start $pin_step

# core clock at the clock channel, test pins beside it
set half [expr {[llength $test_ports] / 2}]
set west_test [lrange $test_ports 0 [expr {$half - 1}]]
set east_test [lrange $test_ports $half end]
set clock_start [expr {$middle - ($half + 1) * $pin_step}]
set position [place_pin_run [concat $west_test rst_core_n clk_core] Metal2 south $clock_start $pin_step]
place_pin_run $east_test Metal2 south $position $pin_step

# apb block in the south-east, pclk and presetn at its east end
set apb_ports [concat apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [find_ports apb_paddr*] [find_ports apb_pwdata*] [find_ports apb_prdata*] presetn pclk]
set east_region_middle [expr {($channel_right + $core_right) / 2.0}]
set apb_start [expr {$east_region_middle - [llength $apb_ports] * $pin_step / 2.0}]
place_pin_run $apb_ports Metal2 south $apb_start $pin_step

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the macros' supply pins run upright on Metal4, so Metal5 straps cross them
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 3.78
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Metal5 straps 2 um wide over the rails of two rows in every twenty, 75.6 um apart like the TopMetal1 straps
add_rail_straps Metal5 2.0 20 10

check_supplies
check_constraints

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
