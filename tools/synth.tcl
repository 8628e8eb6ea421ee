lassign $argv out_dir threads stages sdc
set sources [lrange $argv 4 end]
# the top module, the derivative's where TOP names it
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tenino_dpd"}]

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
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells left to later steps
# scan flops come in with the scan swap, delay cells with hold repair, and the rest are never placed by synthesis
set_dont_use -quiet {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
  sg13g2_dlygate4sd*
  sg13g2_lgcp_*
  sg13g2_sighold sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_IOPad*
}

# design
read_rtl -top $top $sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints
read_sdc -read_dir /opt/signoff $sdc

# clock gates
# every gate stays, also one whose enable synthesis could prove constant
set gates [get_cells -hierarchical u_cg_*.u_cell]
puts "clock gates: [llength $gates]"
set_dont_touch $gates

# nets kept as written, where a build names them
# the derivative keeps its reset synchronizers' outputs, whose test bypass muxes the layout's reset trees start from
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set kept [get_nets $::env(SYNTH_KEEP)]
  puts "kept as written: [llength $kept]"
  set_dont_touch $kept
}

# build
if {$stages} {
  synthesize -stages $out_dir/stages
} else {
  synthesize
}

# results
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_worst_slack -max -digits 3 > $out_dir/slack.txt

# cell counts as the size check counts them, with buffers and ties apart and macros not in the total
set counts [dict create logic_cells 0 buffers 0 ties 0 total 0 macros 0]
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  dict incr counts total
  if {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } else {
    dict incr counts logic_cells
  }
}
set file [open $out_dir/counts.txt w]
dict for {name value} $counts {
  puts $file "$name $value"
}
close $file
