# memory self-test edits on release 1.1, every object found by query

set scan_enable [eco_pin_net [eco_inst u_cg_fit.u_cell] SCE]
set test_mode_net [[$block findBTerm test_mode] getNet]
set clock_root [eco_pin_net [eco_inst u_cg_fit.u_cell] CLK]

# memories by index, and the kind that decides their depth and compare
set memories {
  0 u_capture.u_cap_drv.u_macro buffer 32 u_capture.cap_drv_rdata
  1 u_capture.u_cap_fwd.u_macro buffer 32 u_capture.cap_fwd_rdata
  2 u_capture.u_cap_rfl.u_macro buffer 32 u_capture.rfl_rdata
  3 {u_drive.g_tap\[0\].u_table.u_macro} table 64 {}
  4 {u_drive.g_tap\[1\].u_table.u_macro} table 64 {}
  5 u_fit.u_pmat.u_macro matrix 64 u_fit.pmat_rb_word
}

# the BIST pins' ties are freed, and the block masks share the ties of the functional masks
foreach {index macro kind width register} $memories {
  set inst [eco_inst $macro]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match A_BIST_* $pin]} {
      eco_free_tie $inst $pin
    }
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    eco_connect $inst "A_BIST_BM\[$bit\]" [eco_pin_net $inst "A_BM\[$bit\]"]
  }
}
puts "mbist: [llength $::eco_removed] ties freed"

# controller clock gate, open while the test runs, while a test register is written and in reset
set gated_clock [eco_net u_mbist.clk]
set gate [eco_cell sg13g2_slgcp_1 u_cg_mbist.u_cell]
eco_connect $gate CLK $clock_root
eco_connect $gate SCE $scan_enable
eco_connect $gate GCLK $gated_clock
set clock_request [eco_net u_mbist.clk_enable]
set enable [eco_cell sg13g2_nand2b_1 u_cg_mbist.enable]
eco_connect $enable A_N $clock_request
set mbist_reset [eco_net u_mbist.rst_n]
eco_connect $enable B $mbist_reset
eco_connect $gate GATE [eco_net u_cg_mbist.enable_net]
eco_connect $enable Y [eco_net u_cg_mbist.enable_net]

# controller
set ports [dict create clk $gated_clock rst_n $mbist_reset test_mode $test_mode_net clk_enable $clock_request]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set ports "access_state\[$bit\]" [eco_q "u_regs.state\[$bit\]"]
}
for {set bit 0} {$bit < 14} {incr bit} {
  dict set ports "access_addr\[$bit\]" [eco_q "u_regs.addr\[$bit\]"]
}
dict set ports access_write [eco_q u_regs.write]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set ports "access_wdata\[$bit\]" [eco_q "u_regs.wdata\[$bit\]"]
}
dict set ports armed [eco_q u_capture.armed]
dict set ports capturing [eco_q u_capture.capturing]
dict set ports fit_busy [eco_q u_fit.busy]
foreach output {busy clear arm_refuse fit_refuse hit kill bist_enable bist_men_buffer bist_men_table bist_men_matrix
    bist_wen bist_ren bist_even bist_odd table_check table_even table_odd buffer_check matrix_check register_even register_odd} {
  dict set ports $output [eco_net u_mbist.$output]
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set ports "rdata\[$bit\]" [eco_net "u_mbist.rdata\\\[$bit\\\]"]
}
for {set bit 0} {$bit < 9} {incr bit} {
  dict set ports "bist_addr\[$bit\]" [eco_net "u_mbist.bist_addr\\\[$bit\\\]"]
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set ports "mismatch\[$bit\]" [eco_net "u_mbist.mismatch\\\[$bit\\\]"]
}
eco_import $module_dir/dpd_mbist.tcl u_mbist. $ports

# one compare beside each macro, on the macro's own clock and reset
set compares {}
foreach {index macro kind width register} $memories {
  set inst [eco_inst $macro]
  set prefix "[string range $macro 0 end-[string length u_macro]]u_compare."
  set ports [dict create clk [eco_net "${prefix}clk"] rst_n [eco_net "${prefix}rst_n"] \
    mismatch [eco_net "u_mbist.mismatch\\\[$index\\\]"]]
  for {set bit 0} {$bit < $width} {incr bit} {
    if {$kind eq "table"} {
      dict set ports "data\[$bit\]" [eco_pin_net $inst "A_DOUT\[$bit\]"]
    } else {
      dict set ports "data\[$bit\]" [eco_q "$register\[$bit\]"]
    }
  }
  switch $kind {
    table {set check table_check; set even table_even; set odd table_odd}
    buffer {set check buffer_check; set even register_even; set odd register_odd}
    matrix {set check matrix_check; set even register_even; set odd register_odd}
  }
  dict set ports check [eco_net u_mbist.$check]
  dict set ports expected_even [eco_net u_mbist.$even]
  dict set ports expected_odd [eco_net u_mbist.$odd]
  eco_import $module_dir/compare$width.tcl $prefix $ports
  lappend compares $index $prefix
}

# next-state edits at named registers
set busy [eco_net u_mbist.busy]
foreach register {u_regs.arm u_regs.fit_start u_regs.refill_start} {
  eco_gate_at_d $register sg13g2_nor2b_1 "${register}_mbist" [list A $busy B_N D] Y
}
eco_gate_at_d u_regs.arm_refused sg13g2_or2_1 u_regs.arm_refused_mbist [list A D B [eco_net u_mbist.arm_refuse]] X
eco_gate_at_d u_regs.fit_refused sg13g2_or2_1 u_regs.fit_refused_mbist [list A D B [eco_net u_mbist.fit_refuse]] X
eco_gate_at_d u_regs.fit_done sg13g2_mux2_1 u_regs.fit_done_mbist [list A0 D A1 Q S $busy] X
set clear [eco_net u_mbist.clear]
for {set tap 0} {$tap < 2} {incr tap} {
  eco_gate_at_d "u_drive.loaded\[$tap\]" sg13g2_nor2b_1 "u_drive.loaded_${tap}_mbist" [list A $clear B_N D] Y
}

# a net held low by a tie, directly or through buffers, loses those cells
proc eco_drop_constant {net} {
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    set source [eco_pin_net $inst A]
    if {![eco_drop_constant_source $source]} {
      return 0
    }
    eco_destroy_new $inst
    if {[eco_sink_count $source] == 0} {
      eco_destroy_new [[eco_driver $source] getInst]
    }
    return 1
  }
  if {$master eq "sg13g2_tielo" && [eco_sink_count $net] == 0} {
    eco_destroy_new $inst
    return 1
  }
  return 0
}

proc eco_drop_constant_source {net} {
  set driver [eco_driver $net]
  expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"}
}

# the bridge answer: a memory read during the test ends in an error, and the test's registers answer without one
set kill [eco_net u_mbist.kill]
set kill_n [eco_net u_mbist.kill_n]
eco_connect [eco_cell sg13g2_inv_1 u_regs.kill_inverter] A $kill
eco_connect [eco_inst u_regs.kill_inverter] Y $kill_n
set hit_n [eco_net u_mbist.hit_n]
eco_connect [eco_cell sg13g2_inv_1 u_regs.hit_inverter] A [eco_net u_mbist.hit]
eco_connect [eco_inst u_regs.hit_inverter] Y $hit_n
for {set bit 0} {$bit < 32} {incr bit} {
  set rdata [eco_net "u_mbist.rdata\\\[$bit\\\]"]
  set register "u_regs.bridge_rdata\[$bit\]"
  if {[eco_drop_constant $rdata]} {
    # a bit that the test's registers never set only loses its word on a killed read
    eco_gate_at_d $register sg13g2_nor2b_1 "u_regs.bridge_rdata_${bit}_mbist" [list A $kill B_N D] Y
    odb::dbNet_destroy $rdata
  } else {
    eco_gate_at_d $register sg13g2_a21o_1 "u_regs.bridge_rdata_${bit}_mbist" [list A1 D A2 $kill_n B1 $rdata] X
  }
}
eco_gate_at_d u_regs.bridge_err sg13g2_a21o_1 u_regs.bridge_err_mbist [list A1 D A2 $hit_n B1 $kill] X

# the fit engine's clock gate held open by the test
set fit_gate [eco_inst u_cg_fit.u_cell]
set fit_enable [eco_pin_net $fit_gate GATE]
set hold_open [eco_cell sg13g2_or2_1 u_cg_fit.mbist]
eco_connect $hold_open A $fit_enable
eco_connect $hold_open B $busy
eco_connect $hold_open X [eco_net u_cg_fit.enable_mbist]
eco_connect $fit_gate GATE [eco_net u_cg_fit.enable_mbist]

# BIST pins: clock on the macro's own clock net, the rest from the controller through a trunk buffer beside each macro
# the trunks carry the hold delay of each memory's pins, so hold repair adds a cell a trunk rather than one a pin
proc eco_trunk {source inst pin name} {
  set iterm [$inst findITerm $pin]
  set buffer [eco_cell sg13g2_buf_1 $name]
  $buffer setLocation {*}[eco_iterm_place $iterm]
  $buffer setPlacementStatus PLACED
  eco_connect $buffer A $source
  eco_connect $buffer X [eco_net "${name}_net"]
  eco_attach $iterm [eco_net "${name}_net"]
}

foreach {index macro kind width register} $memories {
  set inst [eco_inst $macro]
  set name [string map {. _ \\[ "" \\] ""} [string range $macro 0 end-8]]
  eco_connect $inst A_BIST_CLK [eco_pin_net $inst A_CLK]
  eco_trunk [eco_net u_mbist.bist_enable] $inst A_BIST_EN "mbist_${name}_enable_trunk"
  set depth_bits [dict get {buffer 9 table 8 matrix 6} $kind]
  for {set bit 0} {$bit < $depth_bits} {incr bit} {
    eco_trunk [eco_net "u_mbist.bist_addr\\\[$bit\\\]"] $inst "A_BIST_ADDR\[$bit\]" "mbist_${name}_addr${bit}_trunk"
  }
  eco_trunk [eco_net u_mbist.bist_men_$kind] $inst A_BIST_MEN "mbist_${name}_men_trunk"
  eco_trunk [eco_net u_mbist.bist_wen] $inst A_BIST_WEN "mbist_${name}_wen_trunk"
  eco_trunk [eco_net u_mbist.bist_ren] $inst A_BIST_REN "mbist_${name}_ren_trunk"
  foreach parity {even odd} first {0 1} {
    set pins {}
    for {set bit $first} {$bit < $width} {incr bit 2} {
      lappend pins [$inst findITerm "A_BIST_DIN\[$bit\]"]
    }
    set trunk [eco_cell sg13g2_buf_2 "mbist_${name}_${parity}_trunk"]
    lassign [eco_iterm_place [lindex $pins [expr {[llength $pins] / 2}]]] x y
    $trunk setLocation $x $y
    $trunk setPlacementStatus PLACED
    eco_connect $trunk A [eco_net u_mbist.bist_$parity]
    eco_connect $trunk X [eco_net "mbist_${name}_${parity}_trunk_net"]
    eco_pin_tree [eco_net "mbist_${name}_${parity}_trunk_net"] $pins sg13g2_buf_1 "mbist_${name}_${parity}"
  }
}
