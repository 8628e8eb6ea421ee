set build_dir $::env(BUILD_DIR)
set design_input $::env(ECO_START)
set module_dir $::env(MODULE_DIR)
set ::clock_tree_built 1
source flow/tenino_dpd/setup.tcl
source flow/mbist/lib.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set block [ord::get_db_block]

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isBlock] && ![string match sg13g2_fill* $name] && ![string match sg13g2_decap* $name]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  expr {$area / 1e6}
}

proc report_state {step} {
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macros [expr {$macros + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
    }
  }
  set cells [cell_area]
  puts [format "mbist: %s: cells %.0f um2, utilization %.3f%%" $step $cells [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# release 1.1 as it stands
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
report_state start
exec python3 flow/scripts/scale_rules.py $platform_dir/rcx_patterns.rules $build_dir/rules_max.rules 1.12
exec python3 flow/scripts/scale_rules.py $platform_dir/rcx_patterns.rules $build_dir/rules_min.rules 0.88
set extraction_max [list -ext_model_file $build_dir/rules_max.rules]
set extraction_min [list -ext_model_file $build_dir/rules_min.rules]

global_route -start_incremental
remove_fillers

# area back from release 1.1 at the kit's setup margin
# release 1.1 can give back 11,636 um2 at +0.10 ns, but the change needs less than half, so recovery stops at a target and only downsizes
# the logic ahead of the registers that the change edits keeps its sizes, because the edits add a gate to those paths
source flow/mbist/recover.tcl
proc protect_cone {pin_net} {
  set protected {}
  set nets [list $pin_net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    $inst setDoNotTouch 1
    lappend protected $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $protected
}
set protected {}
set edited {u_regs.arm u_regs.fit_start u_regs.refill_start u_regs.arm_refused u_regs.fit_refused u_regs.fit_done u_regs.bridge_err
  u_drive.loaded[0] u_drive.loaded[1]}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend edited "u_regs.bridge_rdata\[$bit\]"
}
foreach register $edited {
  lappend protected {*}[protect_cone [eco_pin_net [eco_register $register] D]]
}
lappend protected {*}[protect_cone [eco_pin_net [eco_inst u_cg_fit.u_cell] GATE]]
puts "mbist: [llength $protected] cells ahead of edited registers keep their sizes"
extract_parasitics -for_timing {*}$extraction_max
recover_area 0.10 $build_dir/recovered.txt 6500
foreach inst $protected {
  $inst setDoNotTouch 0
}
report_state recovered

source flow/mbist/edit.tcl
report_state edited

# new cells beside what they connect to, with every cell of release 1.1 locked in place for the rest of the change
set new_names [dict create]
foreach inst $::eco_added {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
proc legalize_new {} {
  detailed_placement -max_displacement {600 150}
}
eco_seed_places [lmap inst $::eco_added {expr {[$inst isPlaced] ? [continue] : $inst}}]
legalize_new

source flow/mbist/connect.tcl

# new flops on the nearest chain of their own clock, the falling-edge register at the head of its chain
set chains [eco_read_chains $::env(CHAINS)]
foreach flop $::eco_flops {
  # synthesis names a falling-edge register $_DFF_N..., and the fit clock's own tree ends in inverters, so the name decides
  set falling [regexp {\$_DFFE?_N} [$flop getName]]
  eco_stitch chains $flop clk_core $falling
}
eco_write_chains $chains $build_dir/scan_chains.txt
legalize_new
check_placement
report_state placed

read_constraints eco/mbist/mbist.sdc

# repair of the new cells and nets alone
# release 1.1's cells and nets are held, because repair on the whole block buffered its nets by placement estimates and cost the drive path 0.6 ns
set new_names [dict create]
foreach inst $::eco_added {
  dict set new_names [$inst getName] 1
}
set new_nets [dict create]
foreach inst $::eco_added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
  }
}
# the new reset and clock cells and nets keep the tree's depth and sizes, so repair changes none of them
foreach inst [$block getInsts] {
  if {[regexp {^(reset_core_mbist|clkbuf_mbist|u_cg_mbist)} [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells [$inst getName]
  }
}
foreach net [$block getNets] {
  set driver [eco_driver $net]
  if {$driver ne "NULL" && [regexp {^(reset_core_mbist|clkbuf_mbist|u_cg_mbist)} [[$driver getInst] getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.3 -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin 0.1 -skip_cell_moves -skip_placing_again
legalize_new
report_state repaired

# the nets whose pins changed are routed again
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -end_incremental
detailed_route
write_db $build_dir/mbist_routed.odb

# routed repair on extracted wires, still of the new cells and nets alone
extract_parasitics -for_timing {*}$extraction_max
report_worst_slack -max -digits 3
repair_routed_timing -setup_margin 0.12 -skip_hold -extract_args $extraction_max
extract_parasitics -for_timing {*}$extraction_min
report_worst_slack -min -digits 3
repair_routed_timing -setup_margin 0.12 -hold_margin 0.03 -extract_args $extraction_min
foreach name $held_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "mbist: the repair removed $name of release 1.1"
  }
  $inst setDoNotTouch 0
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
# rerouted nets can break antenna rules that release 1.1 met, on held nets such as test_mode too, so every net is free for this step
set held_for_antennas {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 0
    lappend held_for_antennas [$net getName]
  }
}
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_route
check_antennas
foreach name $held_for_antennas {
  [$block findNet $name] setDoNotTouch 1
}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
report_state "routed repair"

drt::check_drc -output_file $build_dir/mbist_drc.rpt
set handle [open $build_dir/mbist_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations} {
  fail "the routed change left $violations violations (mbist_drc.rpt)"
}

# the change's own cells, for the picture and the record
set handle [open $build_dir/added.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    puts $handle "$name [[$inst getMaster] getName]"
  }
}
close $handle

# lists for the frozen comparison
set handle [open $build_dir/removed.txt w]
foreach item $::eco_removed {
  puts $handle [join $item \t]
}
close $handle

extract_parasitics -for_timing {*}$extraction_max
report_worst_slack -max -digits 3
extract_parasitics -for_timing {*}$extraction_min
report_worst_slack -min -digits 3
extract_parasitics -for_timing {*}$extraction_max
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_state routed

write_db $build_dir/mbist_eco.odb
write_def $build_dir/mbist_eco.def
