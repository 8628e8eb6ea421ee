source [file join [file dirname [info script]] read_layout.tcl]

set limit 2.0
set dbu [$block getDbUnitsPerMicron]

# scripted sites, as instance,x_um,y_um,orientation
set handle [open $::env(SLICES)]
gets $handle header
set sites {}
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend sites [split $line ,]
  }
}
close $handle

set worst 0.0
set worst_name "none off its site"
set problems {}
foreach site $sites {
  lassign $site name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name is missing"
    continue
  }
  lassign [$inst getLocation] left bottom
  set distance [expr {hypot(double($left) / $dbu - $x, double($bottom) / $dbu - $y)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_name $name
  }
  if {$distance > $limit} {
    lappend problems [format "%s is %.2f um from its site" $name $distance]
  }
}
if {[llength $sites] == 0} {
  lappend problems "no sites in $::env(SLICES)"
}

set summary [format "%d drive path registers, worst %.2f um (%s), at most %.1f um" [llength $sites] $worst $worst_name $limit]
if {[llength $problems]} {
  set summary "[llength $problems] of [llength $sites] off: [join [lrange $problems 0 9] {; }]"
}
result bitslice [expr {![llength $problems]}] $summary

exit [expr {$failures > 0}]
