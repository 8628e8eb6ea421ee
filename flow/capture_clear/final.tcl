set build_dir $::env(BUILD_DIR)
set ::clock_tree_built 1
foreach script {checks query rc} {
  source flow/lib/$script.tcl
}
source flow/capture_clear/lib.tcl
source flow/capture_clear/paths.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
read_routed $build_dir/spliced.def
set block [ord::get_db_block]

# wiring and rules of the spliced layout
set opens [check_wiring]
if {$opens} {
  fail "capture_clear: check_wiring finds $opens faults"
}
set antennas [check_antennas]
if {$antennas} {
  fail "capture_clear: $antennas antenna violations"
}
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
set handle [open $build_dir/final_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations} {
  fail "capture_clear: the spliced layout has $violations violations (final_drc.rpt)"
}

# timing on extracted wires, as release 1.2's stage read it
report_change_timing after $build_dir
report_checks -path_delay max -through [get_nets u_cg_capture.enable] -format full_clock_expanded -fields {cap slew fanout}
report_checks -path_delay max -to [get_pins [find_register u_capture.cap_good]/D] -format full_clock_expanded -fields {cap slew fanout}

# the touched nets' wire shapes in microns, for the picture
set handle [open $build_dir/touched_wires.csv w]
puts $handle "net,x0,y0,x1,y1"
foreach name [split [string trim [exec cat $build_dir/touched.txt]] \n] {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [[$block findNet $name] getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      puts $handle [join [list $name [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]] ,]
    }
  }
}
close $handle

# sign-off netlist without physical cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || $name eq "sg13g2_antennanp"} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $build_dir/5_final.v
write_db $build_dir/5_final.odb
write_def $build_dir/5_final.def
