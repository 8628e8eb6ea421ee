# clocks, resets and scan of the placed new cells

proc eco_sinks {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}
}

# buffers for groups of at most size pins, placed at each group's middle, and a level above them while the source has too many
proc eco_iterm_tree {source iterms master prefix {full 8} {top 8}} {
  set level 0
  while {[llength $iterms] > $top} {
    set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm {*}[eco_centre [$iterm getInst]]}]]
    # strips of whole groups, so that the level holds no more buffers than the groups that the sinks need
    # the last level spreads its sinks over as many buffers as the source may drive
    set count [llength $iterms]
    set size $full
    if {($count + $size - 1) / $size <= $top} {
      set size [expr {($count + $top - 1) / $top}]
    }
    set groups [expr {($count + $size - 1) / $size}]
    set strips [expr {max(1, int(ceil(sqrt($groups))))}]
    set per_strip [expr {(($groups + $strips - 1) / $strips) * $size}]
    set inputs {}
    set index 0
    for {set start 0} {$start < [llength $sorted]} {incr start $per_strip} {
      set strip [lsort -integer -index 2 [lrange $sorted $start [expr {$start + $per_strip - 1}]]]
      for {set first 0} {$first < [llength $strip]} {incr first $size} {
        set group [lrange $strip $first [expr {$first + $size - 1}]]
        set buffer [eco_cell $master "${prefix}_${level}_$index"]
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [eco_net "${prefix}_${level}_${index}_net"]
        foreach item $group {
          eco_attach [lindex $item 0] $net
        }
        eco_connect $buffer X $net
        lappend inputs [$buffer findITerm A]
        incr index
      }
    }
    set iterms $inputs
    incr level
  }
  foreach iterm $iterms {
    eco_attach $iterm $source
  }
}

# controller clock: the gate and a strong buffer in the middle of the controller's flops, and a leaf for each eight
# the gate's cell is weak, so it drives the buffer beside it alone, which keeps the controller within the tree's spread of insertion delay
set gated_sinks [eco_sinks $gated_clock]
set clock_root [eco_cell sg13g2_buf_16 clkbuf_mbist_root]
lassign [eco_mean_place [lmap iterm $gated_sinks {$iterm getInst}]] x y
foreach inst [list [eco_inst u_cg_mbist.u_cell] $clock_root] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
eco_iterm_tree [eco_net u_mbist.clk_root] $gated_sinks sg13g2_buf_4 clkbuf_mbist
eco_connect $clock_root A $gated_clock
eco_connect $clock_root X [eco_net u_mbist.clk_root]
# the gate takes the tree's root, as the fit engine's gate does, through a delay cell beside it
# from the root alone the controller's flops came 0.3 ns before the earliest of release 1.1's, and a net lower in the tree, rerouted, made its whole subtree later
set clock_delay [eco_cell sg13g2_dlygate4sd1_1 clkbuf_mbist_delay]
$clock_delay setLocation $x $y
$clock_delay setPlacementStatus PLACED
eco_connect $clock_delay A [eco_pin_net [eco_inst u_cg_mbist.u_cell] CLK]
eco_connect $clock_delay X [eco_net u_mbist.clk_delayed]
eco_connect [eco_inst u_cg_mbist.u_cell] CLK [eco_net u_mbist.clk_delayed]
puts "mbist: [llength $gated_sinks] sinks on the controller's gated clock"

# each macro's leaf takes A_BIST_CLK, so one flop moves to the nearest other leaf with room first
set moved {}
foreach {index macro kind width register} $memories {
  set leaf [eco_pin_net [eco_inst $macro] A_CLK]
  regexp {^clknet_leaf_[0-9]+_(.*)$} [$leaf getName] -> root
  while {[eco_sink_count $leaf] > 8} {
    set flop ""
    foreach iterm [eco_sinks $leaf] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$inst getName] ni $moved} {
        set flop $inst
        break
      }
    }
    if {$flop eq ""} {
      fail "mbist: no flop to move off [$leaf getName]"
    }
    set target [eco_nearest_leaf $flop "clknet_leaf_*_$root" 8 [list [$leaf getName]]]
    eco_connect $flop CLK $target
    lappend moved [$flop getName]
    puts "mbist: [$flop getName] moved from [$leaf getName] to [$target getName]"
  }
}

# compare flops on the nearest leaf of their macro's clock with room
foreach {index prefix} $compares {
  set leaf [eco_pin_net [eco_inst [lindex $memories [expr {[lsearch -exact $memories $index] + 1}]]] A_CLK]
  regexp {^clknet_leaf_[0-9]+_(.*)$} [$leaf getName] -> root
  set placeholder [eco_net "${prefix}clk"]
  foreach iterm [eco_sinks $placeholder] {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] [eco_nearest_leaf [$iterm getInst] "clknet_leaf_*_$root"]
  }
  odb::dbNet_destroy $placeholder
}

# resets: the controller's leaves below new buffers on the second level of the core tree, each compare on a third-level net with room
proc eco_reset_nets {pattern} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match $pattern [$net getName]] && [eco_sink_count $net] < 8} {
      lappend found $net
    }
  }
  return $found
}
set reset_sinks [eco_sinks $mbist_reset]
set second_level [eco_reset_nets reset_core_2_*_net]
set leaves {}
eco_iterm_tree [eco_net reset_core_mbist_root] $reset_sinks sg13g2_buf_4 reset_core_mbist 8 [llength $second_level]
set tops [eco_sinks [eco_net reset_core_mbist_root]]
if {[llength $tops] > [llength $second_level]} {
  fail "mbist: [llength $tops] reset buffers for the controller, but [llength $second_level] second-level reset nets with room"
}
foreach iterm $tops net [lrange $second_level 0 [llength $tops]-1] {
  eco_connect [$iterm getInst] A $net
}
odb::dbNet_destroy [eco_net reset_core_mbist_root]
foreach {index prefix} $compares {
  set placeholder [eco_net "${prefix}rst_n"]
  foreach iterm [eco_sinks $placeholder] {
    set buffer [eco_cell sg13g2_buf_4 "reset_core_mbist_compare_$index"]
    $buffer setLocation {*}[eco_centre [$iterm getInst]]
    $buffer setPlacementStatus PLACED
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] [eco_net "reset_core_mbist_compare_${index}_net"]
    eco_connect $buffer X [eco_net "reset_core_mbist_compare_${index}_net"]
    eco_connect $buffer A [eco_nearest_leaf [$iterm getInst] reset_core_3_*_net]
  }
  odb::dbNet_destroy $placeholder
}
