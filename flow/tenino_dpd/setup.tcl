set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

foreach script {checks pins power query rc reset_tree scan slices spares} {
  source flow/lib/$script.tcl
}

# physical views and design
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
}

# timing views, slow for setup and fast for hold
# the kit's standard-cell views are a later release than the platform's copy that sign-off reads, and slower on the drive path, so the layout is repaired on the kit's
set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

if {[file extension $design_input] eq ".v"} {
  read_verilog $design_input
  link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tenino_dpd"}]
}

# constraints
read_constraints $::env(SDC_FILE)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# wire parasitics, max at slow and min at fast
# the platform's values are nominal, and the extraction rules lie about 11% either side
set_platform_rc $platform_dir/setRC.tcl slow 1.11
set_platform_rc $platform_dir/setRC.tcl fast 0.89

# routing layers and tracks
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
if {[file extension $design_input] eq ".odb"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
