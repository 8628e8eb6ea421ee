source flow/pictures/layout.tcl

# the layout with the used spares ringed in red and the rerouted wiring in yellow
set resolution 1.0
read_layout $::env(LAYOUT)
set block [ord::get_db_block]
set work [file rootname $::env(PICTURE)]
set handle [open $work.shapes.csv w]
puts $handle "shape,colour,x0,y0,x1,y1"

set wires 0
set shapes [open $::env(WIRES)]
gets $shapes
while {[gets $shapes line] >= 0} {
  lassign [split $line ,] net x0 y0 x1 y1
  # at least two pixels wide, so that a wire shows at this scale
  set x1 [expr {max($x1, $x0 + 2.0)}]
  set y1 [expr {max($y1, $y0 + 2.0)}]
  puts $handle [join [list box #ffd21f $x0 $y0 $x1 $y1] ,]
  incr wires
}
close $shapes
if {!$wires} {
  puts "picture: no wire shapes in $::env(WIRES)"
  exit 1
}

set count 0
foreach line [split [string trim [exec cat $::env(USED)]] \n] {
  set name [lindex $line 0]
  if {[$block findInst $name] eq "NULL"} {
    puts "picture: no instance $name"
    exit 1
  }
  lassign [box_microns $name] x0 y0 x1 y1
  puts $handle [join [list box #ff3a3a [expr {$x0 - 2.0}] [expr {$y0 - 2.0}] [expr {$x1 + 2.0}] [expr {$y1 + 2.0}]] ,]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  puts $handle [join [list ring #ff3a3a [expr {$x - 40.0}] [expr {$y - 40.0}] [expr {$x + 40.0}] [expr {$y + 40.0}]] ,]
  incr count
}
close $handle
puts "picture: $count used spares, $wires wire shapes of the touched nets"

set die [$block getDieArea]
set area [snap_area [list -10.0 -10.0 [expr {[microns [$die xMax]] + 10.0}] [expr {[microns [$die yMax]] + 10.0}]] $resolution]
set width [expr {round(([lindex $area 2] - [lindex $area 0]) / $resolution)}]
gui::show {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
  gui::set_display_controls "Misc/Labels" visible false
  save_image -area $area -width $width $work.base.ppm
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  save_image -area $area -width $width $work.labels.ppm
} false
exec python3 $::picture_scripts/paint.py $work.base.ppm $work.labels.ppm $work.shapes.csv {*}$area $::env(PICTURE) >@ stdout 2>@ stderr
file delete $work.base.ppm $work.labels.ppm $work.shapes.csv
