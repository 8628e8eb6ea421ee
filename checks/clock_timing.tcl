source [file join [file dirname [info script]] read_layout.tcl]
source flow/lib/rc.tcl

# slow corner on the kit's views, as the flow repairs and the hand-off reports
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow
read_liberty -corner slow $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty -corner slow $kit_dir/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
set_platform_rc $platform_dir/setRC.tcl slow 1.11

# extracted wires on a routed layout, estimates on a placed one
# the rules are nominal, so the capacitance unit carries the slow corner's 12% as the hand-off's extraction does
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file tempfile spef_path .spef]
  close $spef
  write_spef $spef_path
  set handle [open $spef_path]
  set text [read $handle]
  close $handle
  if {![regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT 1.12 PF} text]} {
    file delete $spef_path
    result $check 0 "extraction wrote another capacitance unit than 1 PF"
    exit 1
  }
  set handle [open $spef_path w]
  puts -nonewline $handle $text
  close $handle
  read_spef -corner slow $spef_path
  file delete $spef_path
} else {
  estimate_parasitics -placement
}
puts "parasitics: [expr {$routed ? {extracted} : {estimated from placement}}]"

# constraints without driving cells, read after the parasitics because the port budgets count from the clock tree
# the hand-off gives the clock pin no driving cell, so insertion counts from the pin as the hand-off's latency reports do
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] \n]
close $handle
set sdc [file tempfile sdc_path .sdc]
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $sdc
set ::clock_tree_built 1
read_sdc $sdc_path
file delete $sdc_path

proc is_clock_gate {inst} {
  expr {![[$inst getMaster] isBlock] && [$inst findITerm GCLK] ne "NULL"}
}

proc is_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}
}

# register or macro clock pin
proc is_sink {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return [expr {$pin in {A_CLK A_BIST_CLK}}]
  }
  expr {$pin eq "CLK" && ![is_clock_gate $inst]}
}
