set build_dir $::env(BUILD_DIR)
set ::clock_tree_built 1
foreach script {checks query rc} {
  source flow/lib/$script.tcl
}
source flow/capture_clear/lib.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
read_routed $::env(ECO_START)
source flow/capture_clear/edit.tcl

# lists for the checks and the record
set handle [open $build_dir/touched.txt w]
puts $handle [join $touched_nets \n]
close $handle
set handle [open $build_dir/used_spares.txt w]
puts $handle "[lindex $used 0] A1=tie"
puts $handle [join [lrange $used 1 end] \n]
close $handle

# the patched design without the touched nets' wires, into which their new wiring is spliced
foreach name $touched_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $build_dir/patched.def

# every other net held as fixed special wiring, so that only the touched nets are routed and nothing else moves
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $::touched [$net getName]]} {
    hold_net $net
    incr held
  }
}
puts "capture_clear: $held nets held, [llength $touched_nets] routed"

set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -guide_file $build_dir/scratch.guide -verbose

# antennas are cured by metal bridges alone, since a diode or a repeater would be a new cell
detailed_route -bridge_antennas -output_drc $build_dir/scratch_drc_$rank.rpt -verbose 1
set handle [open $build_dir/scratch_drc_$rank.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations} {
  puts "UNROUTABLE: capture_clear: $group leaves $violations violations with every other net held (scratch_drc_$rank.rpt)"
  exit 1
}
foreach name $touched_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    fail "capture_clear: $name was not routed"
  }
  set violations [check_antennas -net $name]
  if {$violations} {
    fail "capture_clear: $name breaks $violations antenna rules"
  }
}

# the held nets go back to plain nets without wiring, since only the touched nets are taken from here
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}
write_def $build_dir/scratch.def
