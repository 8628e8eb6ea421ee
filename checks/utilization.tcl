source [file join [file dirname [info script]] read_layout.tcl]

set limit 53.0

# a layout without signal wires is no routed design
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# cells and macros over the core, without fill and decap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set square [expr {pow([$block getDbUnitsPerMicron], 2)}]

set text [format "%.1f%% of the core (at most %.0f%%): cells %.0f um2, macros %.0f um2, core %.0f um2, %d routed nets" \
  $percent $limit [expr {$cell_area / $square}] [expr {$macro_area / $square}] [expr {$core_area / $square}] $routed]
if {$routed == 0} {
  set text "no routed signal net in $::env(LAYOUT)"
}
result utilization [expr {$routed > 0 && $percent <= $limit}] $text

exit [expr {$failures > 0}]
