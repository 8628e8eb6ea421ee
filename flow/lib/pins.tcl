proc place_pin_run {ports layer side start step} {
  set position $start
  foreach port $ports {
    switch $side {
      north { set location [list $position $::die_top] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $::die_right $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}
