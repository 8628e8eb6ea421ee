set build_dir $::env(BUILD_DIR)
set handoff_dir $build_dir/handoff
set top_cell [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tenino_dpd"}]
set corner $::env(HANDOFF_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/lib/checks.tcl
read_db $build_dir/5_final.odb

# abstract, in the slow session only
# every layer that the block uses is closed over the whole die, so the chip routes across it on TopMetal2 alone
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$top_cell.lef
}

# libraries of this corner
# the extraction gives slightly other coupling capacitances without them, so they are read as in every other stage
switch $corner {
  slow {
    read_liberty $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_view slow_1p08V_125C
  }
  fast {
    read_liberty $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_view fast_1p32V_m55C
  }
  default {
    fail "no corner $corner"
  }
}
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_$sram_view.lib
}

# parasitics
# the rules are nominal, so the written file's capacitance unit carries the corner's spread as the sign-off extraction does, 12% up at slow and down at fast
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal_spef $handoff_dir/${corner}_nominal.spef
write_spef $nominal_spef
set handle [open $nominal_spef]
set spef [read $handle]
close $handle
file delete $nominal_spef
set c_scale [dict get {slow 1.12 fast 0.88} $corner]
if {![regexp -line {^\*R_UNIT 1 OHM$} $spef] || ![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $c_scale PF" spef]} {
  fail "extraction wrote other units than 1 OHM and 1 PF"
}
set handle [open $handoff_dir/${top_cell}_$corner.spef w]
puts -nonewline $handle $spef
close $handle
