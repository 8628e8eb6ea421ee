source [file join [file dirname [info script]] read_layout.tcl]
source flow/lib/rc.tcl

# timing views and constraints as the flow reads them
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_platform_rc $platform_dir/setRC.tcl slow 1.11
set_platform_rc $platform_dir/setRC.tcl fast 0.89

# extracted wires on a routed layout, estimates on a placed one
# estimates price long clock wires well above extraction, so a routed layout is judged on its own metal
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set spef [file tempfile spef_path .spef]
  close $spef
  write_spef $spef_path
  read_spef -corner slow $spef_path
  read_spef -corner fast $spef_path
  file delete $spef_path
} else {
  estimate_parasitics -placement
}

# clock arrival at a register, midway between early and late
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  # a falling-edge register has no rising arrival, which the report shows as ---
  if {![regexp {\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc clock_pin {pin} {
  get_pins [get_full_name [$pin instance]]/CLK
}

proc is_flop {pin} {
  if {[$pin instance] eq "NULL"} {
    return 0
  }
  set inst [$::block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL"} {
    return 0
  }

  # clock gates count as part of the tree, not as registers
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}
}

# interfaces by their port registers
set interfaces {
  {drive_in  clk_core inputs  {drv_in_*}}
  {feedback  clk_core inputs  {fb_*}}
  {drive_out clk_core outputs {drv_out_*}}
  {apb_in    pclk     inputs  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}}
  {apb_out   pclk     outputs {apb_prdata* apb_pready apb_pslverr}}
}
set corners {slow fast}

# every register of each clock, for its mean
set means {}
foreach clock {clk_core pclk} {
  set pins [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]]
  foreach corner $corners {
    set times {}
    foreach pin $pins {
      if {![is_flop $pin]} {
        continue
      }
      set time [arrival $pin $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      result port_clocks 0 "$clock has no clocked register at $corner"
      exit 1
    }
    dict set means $clock $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

puts [format "%-10s %-9s %-6s %9s %12s %9s %11s %9s" interface clock corner registers insertion_ns skew_ns offset_ns limit_ns]
set problems {}
foreach interface $interfaces {
  lassign $interface name clock direction patterns
  set period [get_property [get_clocks $clock] period]
  set limit [expr {min(0.02 * $period, 0.3)}]
  set ports [get_ports $patterns]
  if {$direction eq "inputs"} {
    set ends [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $ports -startpoints_only -flat]
  }
  set registers {}
  foreach pin $ends {
    if {[is_flop $pin]} {
      dict set registers [get_full_name [$pin instance]] [clock_pin $pin]
    }
  }
  if {[dict size $registers] == 0} {
    lappend problems "$name has no port registers"
    continue
  }
  foreach corner $corners {
    set mean [dict get $means $clock $corner]
    set times {}
    set offset 0.0
    foreach {register pin} $registers {
      set time [arrival $pin $corner]
      if {$time eq ""} {
        lappend problems "$register has no clock arrival at $corner"
        continue
      }
      lappend times $time
      set offset [expr {max($offset, abs($time - $mean))}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set insertion [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-10s %-9s %-6s %9d %12.3f %9.3f %11.3f %9.3f" $name $clock $corner [llength $times] $insertion [expr {$high - $low}] $offset $limit]
    if {$offset > $limit} {
      lappend problems [format "%s at %s is %.3f ns off the mean of %s" $name $corner $offset $clock]
    }
  }
}

set text [expr {[llength $problems] ? [join $problems "; "] : "port registers of every interface within the window of their clock's mean"}]
result port_clocks [expr {![llength $problems]}] $text

exit [expr {$failures > 0}]
