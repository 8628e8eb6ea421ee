set build_dir $::env(BUILD_DIR)
set design_input $::env(PLACED)
source flow/tenino_dpd/setup.tcl

# banks of the core registers behind gates of their own, as release 2.0 adds them
# a bank of four and one of 24, small enough that the tree builder may leave them without a tree
# the enable and test enable are taken from the memory test's gate, so that the enable path is a real one
set block [ord::get_db_block]
set model [$block findInst u_cg_mbist.u_cell]
set enable [[$model findITerm GATE] getNet]
set test_enable [[$model findITerm SCE] getNet]
set clock [[$block findBTerm clk_core] getNet]

foreach {bank pattern} {coef_index u_regs.coef_index* lambda u_regs.lambda*} {
  set registers {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {[string match $pattern [$inst getName]] && $pin ne "NULL" && [$pin getNet] eq $clock} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "no register matches $pattern"
  }
  set x 0
  set y 0
  foreach inst $registers {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_slgcp_1] u_regs.u_cg_$bank.u_cell]
  $gate setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block u_regs.${bank}_clk]
  [$gate findITerm CLK] connect $clock
  [$gate findITerm GATE] connect $enable
  [$gate findITerm SCE] connect $test_enable
  [$gate findITerm GCLK] connect $gated
  foreach inst $registers {
    [$inst findITerm CLK] connect $gated
  }
  puts "gate u_regs.u_cg_$bank.u_cell over [llength $registers] registers"
}

detailed_placement
check_placement
write_db $build_dir/2_place.odb
