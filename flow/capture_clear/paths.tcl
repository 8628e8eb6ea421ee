# the net that carried a pin's own logic before the change: the mux's A0 or the nor's other input where the spares stand
proc present_net {endpoint clear} {
  set block [ord::get_db_block]
  lassign [split $endpoint /] name pin
  set net [pin_net [$block findInst $name] $pin]
  set driver [[net_driver $net] getInst]
  switch [[$driver getMaster] getName] {
    sg13g2_mux2_1 {
      if {[pin_net $driver S] eq $clear} {
        return [pin_net $driver A0]
      }
    }
    sg13g2_inv_1 {
      set nor [[net_driver [pin_net $driver A]] getInst]
      if {[[$nor getMaster] getName] eq "sg13g2_nor2_1" && [pin_net $nor B] eq $clear} {
        return [pin_net $nor A]
      }
    }
  }
  return $net
}

# the three path groups that the change alters, at the slow corner on extracted wires
proc report_change_paths {label check} {
  set flag [dict get {setup max hold min} $check]
  set block [ord::get_db_block]
  set flop [$block findInst [find_register u_capture.cap_good]]
  set gate [find_instance u_cg_capture*]
  set clear [pin_net [$block findInst u_drive.loaded_0_mbist] A]
  set gate_pin "[$gate getName]/GATE"
  set flop_pin "[$flop getName]/D"

  foreach {group endpoint} [list enable $gate_pin next_state $flop_pin] {
    set paths [find_timing_paths -path_delay $flag -to [get_pins $endpoint] -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    set through [find_timing_paths -path_delay $flag -through [get_nets [$clear getName]] -to [get_pins $endpoint] -group_path_count 1]
    set clear_slack [expr {[llength $through] ? [format %.3f [get_property [lindex $through 0] slack]] : "none"}]
    set own [find_timing_paths -path_delay $flag -through [get_nets [[present_net $endpoint $clear] getName]] -to [get_pins $endpoint] -group_path_count 1]
    set own_slack [expr {[llength $own] ? [format %.3f [get_property [lindex $own 0] slack]] : "none"}]
    puts [format "paths %s: %-10s %-5s worst %8s  from mbist_clear %8s  from its own logic %8s  (%s)" \
      $label $group $check $slack $clear_slack $own_slack $endpoint]
  }

  # mbist_clear's own sinks, by endpoint
  foreach iterm [$clear getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set paths [find_timing_paths -path_delay $flag -through [get_pins $pin] -group_path_count 1]
    if {![llength $paths]} {
      puts [format "paths %s: sink       %-5s     none through %s" $label $check $pin]
      continue
    }
    set path [lindex $paths 0]
    puts [format "paths %s: sink       %-5s %8.3f through %s to %s" $label $check [get_property $path slack] $pin \
      [get_full_name [get_property $path endpoint]]]
  }
}

# worst slacks and the three groups on extracted wires, max rules for setup and min rules for hold
proc report_change_timing {label rules_dir} {
  exec python3 flow/scripts/scale_rules.py $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $rules_dir/rules_max.rules 1.12
  exec python3 flow/scripts/scale_rules.py $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $rules_dir/rules_min.rules 0.88
  extract_parasitics -for_timing -ext_model_file $rules_dir/rules_min.rules
  puts [format "paths %s: worst hold %.3f" $label [worst_slack -min]]
  report_change_paths $label hold
  extract_parasitics -for_timing -ext_model_file $rules_dir/rules_max.rules
  puts [format "paths %s: worst setup %.3f, total negative %.3f" $label [worst_slack -max] [total_negative_slack -max]]
  report_change_paths $label setup
}
