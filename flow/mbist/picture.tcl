source flow/pictures/layout.tcl

# the layout with the change's cells in red, and ringed where they stand alone
set resolution 1.0
read_layout $::env(LAYOUT)
set block [ord::get_db_block]
set work [file rootname $::env(PICTURE)]
set handle [open $work.shapes.csv w]
puts $handle "shape,colour,x0,y0,x1,y1"
set added [open $::env(ADDED)]
set count 0
while {[gets $added line] >= 0} {
  set name [lindex [regexp -inline {^\S+} $line] 0]
  if {[$block findInst $name] eq "NULL"} {
    puts "picture: no instance $name"
    exit 1
  }
  lassign [box_microns $name] x0 y0 x1 y1
  puts $handle [join [list box #ff3a3a [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]] ,]
  incr count
}
close $added
close $handle
puts "picture: $count cells of the change"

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
