lassign $argv out_dir threads top sdc
set sources [lrange $argv 4 end]

set_thread_count $threads

# libraries, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# the same cells as the whole design's synthesis
set_dont_use -quiet {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
  sg13g2_dlygate4sd*
  sg13g2_lgcp_*
  sg13g2_sighold sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_IOPad*
}

# one module of the design, to be placed by the layout change
set parameters {}
foreach parameter [split [expr {[info exists ::env(MODULE_PARAMETERS)] ? $::env(MODULE_PARAMETERS) : ""}]] {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters $sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_sdc -read_dir /opt/signoff $sdc

synthesize

set name [expr {[info exists ::env(MODULE_NAME)] ? $::env(MODULE_NAME) : $top}]
write_netlist $out_dir/$name.v
report_cell_usage -flat > $out_dir/$name.cells.txt
report_worst_slack -max -digits 3 > $out_dir/$name.slack.txt
