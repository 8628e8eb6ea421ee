# the layout's own views, whose technology file holds the generated vias that its DEF names
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(LAYOUT)

set block [ord::get_db_block]
set failures 0

# a check runs unless ONLY names others
proc wanted {name} {
  expr {![info exists ::env(ONLY)] || $name in $::env(ONLY)}
}

proc result {name ok text} {
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

proc microns {value} {
  format %.2f [$::block dbuToMicrons $value]
}
