# objects of the change, each found by query
set block [ord::get_db_block]
set flop [$block findInst [find_register u_capture.cap_good]]
set gate [find_instance u_cg_capture*]
set clear [pin_net [$block findInst u_drive.loaded_0_mbist] A]
set clear_driver [[net_driver $clear] getInst]
set flop_next [pin_net $flop D]
set enable [pin_net $gate GATE]
foreach {what net} [list "CAP_GOOD's next state" $flop_next "the capture gate's enable" $enable] {
  if {$net eq "NULL"} {
    fail "capture_clear: $what has no net"
  }
}
puts "capture_clear: CAP_GOOD [$flop getName], gate [$gate getName], mbist_clear [$clear getName] from [$clear_driver getName]"

# groups by the sum of the distances from their cells' centre to the three, nearest first
# SPARE_RANK takes a later one where the nearer groups could not be routed with every other net held
set targets [list [centre $flop] [centre $gate] [centre $clear_driver]]
set candidates {}
dict for {group cells} [spare_groups] {
  set mux [spare_cell $cells sg13g2_mux2_1]
  set nor [spare_cell $cells sg13g2_nor2_1]
  set inv [spare_cell $cells sg13g2_inv_1]
  if {"NULL" in [list $mux $nor $inv]} {
    continue
  }
  set x 0
  set y 0
  foreach inst [list $mux $nor $inv] {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set middle [list [expr {$x / 3}] [expr {$y / 3}]]
  set cost 0
  foreach target $targets {
    incr cost [distance $middle $target]
  }
  lappend candidates [list $cost $group $mux $nor $inv]
}
set candidates [lsort -integer -index 0 $candidates]
foreach candidate [lrange $candidates 0 4] {
  puts [format "capture_clear: group %s, %.1f um to the three" [lindex $candidate 1] [microns [lindex $candidate 0]]]
}
set rank [expr {[info exists ::env(SPARE_RANK)] ? $::env(SPARE_RANK) : 0}]
if {$rank >= [llength $candidates]} {
  fail "capture_clear: no spare group of rank $rank has a free mux2, nor2 and inv"
}
lassign [lindex $candidates $rank] cost group mux nor inv
puts "capture_clear: chosen $group (rank $rank): [$mux getName] [$nor getName] [$inv getName]"

# CAP_GOOD's next state through the mux, A1 staying on its tie-low
set ::touched [dict create]
set good_next [new_net u_capture.cap_good_next]
move_pin $mux S $clear
move_pin $mux A0 $flop_next
move_pin $mux X $good_next
move_pin $flop D $good_next

# the gate's enable ORed with mbist_clear
set enable_n [new_net u_cg_capture.enable_n]
set enable_clear [new_net u_cg_capture.enable]
move_pin $nor A $enable
move_pin $nor B $clear
move_pin $nor Y $enable_n
move_pin $inv A $enable_n
move_pin $inv Y $enable_clear
move_pin $gate GATE $enable_clear

set used [list [$mux getName] [$nor getName] [$inv getName]]
set touched_nets [lsort [dict keys $::touched]]
puts "capture_clear: [llength $touched_nets] touched nets: $touched_nets"
