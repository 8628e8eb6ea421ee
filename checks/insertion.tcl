set check insertion
source [file join [file dirname [info script]] clock_timing.tcl]

set clock [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk_core"}]
set low [expr {[info exists ::env(INSERTION_MIN)] ? $::env(INSERTION_MIN) : 1.06}]
set high [expr {[info exists ::env(INSERTION_MAX)] ? $::env(INSERTION_MAX) : 1.49}]

# latency of both edges of the clock at a pin, earliest early and latest late, as the hand-off's latency report takes them
# a pin that another clock reaches gives nothing, and one that no clock reaches gives none
proc latency {pin clock half_period} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set early {}
  set late {}
  foreach {edge shift} [list {\^} 0.0 v $half_period] {
    if {![regexp "\\($clock $edge\\) r (\\S+) f (\\S+)" $text -> rise fall]} {
      continue
    }
    foreach times [list $rise $fall] {
      if {[regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $times -> first last]} {
        lappend early [expr {$first - $shift}]
        lappend late [expr {$last - $shift}]
      }
    }
  }
  if {[llength $early] > 0} {
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  if {![regexp {\(\S+ [\^v]\)[^\n]*[0-9]} $text]} {
    return none
  }
  return ""
}

# the clock's falling edge at half the period, as the constraints define it
set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
set spans {registers {} macro_pins {}}
set unclocked {}
set tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![is_sink $iterm]} {
      continue
    }

    # spare registers have their clock pins tied off
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      incr tied
      continue
    }

    set pin [sta::db_to_sta_pin $iterm]
    set times [latency $pin $clock $half_period]
    if {$times eq "none"} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {$times ne ""} {
      dict lappend spans [expr {[[$inst getMaster] isBlock] ? "macro_pins" : "registers"}] [list [get_full_name $pin] {*}$times]
    }
  }
}
puts "tied clock pins of spare registers: $tied"

# every pin's latency, for a look at the tree's shape
if {[info exists ::env(INSERTION_TABLE)]} {
  set table [open $::env(INSERTION_TABLE) w]
  dict for {kind entries} $spans {
    foreach entry $entries {
      puts $table [join [concat $kind $entry] ,]
    }
  }
  close $table
}

set problems {}
if {[llength $unclocked] > 0} {
  lappend problems "[llength $unclocked] clock pins have no clock, [lindex $unclocked 0] first"
}
puts [format "%-10s %-8s %6s %8s %8s  %s" sinks clock count min_ns max_ns "earliest and latest"]
dict for {kind entries} $spans {
  if {[llength $entries] == 0} {
    if {$kind eq "registers"} {
      lappend problems "no register is clocked by $clock"
    }
    continue
  }
  set earliest [lindex [lsort -real -index 1 $entries] 0]
  set latest [lindex [lsort -real -decreasing -index 2 $entries] 0]
  set min [lindex $earliest 1]
  set max [lindex $latest 2]
  puts [format "%-10s %-8s %6d %8.3f %8.3f  %s, %s" $kind $clock [llength $entries] $min $max [lindex $earliest 0] [lindex $latest 0]]

  # compared at the 10 ps to which the release figures are given
  if {[format %.2f $min] < $low || [format %.2f $max] > $high} {
    lappend problems [format "%s of %s span %.3f to %.3f ns, outside %.2f to %.2f" $kind $clock $min $max $low $high]
  }
}

set text [expr {[llength $problems] ? [join $problems "; "] : \
  [format "every register and macro clock pin of %s within %.2f to %.2f ns at the slow corner" $clock $low $high]}]
result insertion [expr {![llength $problems]}] $text

exit [expr {$failures > 0}]
