# the layout's own views, whose technology file holds the generated vias that its DEF names
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

if {[file extension $::env(NETLIST)] eq ".def"} {
  read_def $::env(NETLIST)
} else {
  read_verilog $::env(NETLIST)
  link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tenino_dpd"}]
}

# scan outputs leave the comparison, as they leave the reference
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
# a bad case swaps one cell for another of other function
if {[info exists ::env(CHANGE)] && $::env(CHANGE) ne ""} {
  lassign $::env(CHANGE) name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "no cell $name or no master $master_name to swap"
  }
  puts "swapped [$inst getName]: [[$inst getMaster] getName] to $master_name"
  $inst swapMaster $master
}

write_verilog $::env(OUT)
