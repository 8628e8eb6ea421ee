proc set_platform_rc {file corner scale} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command words]} {
      continue
    }
    set scaled {}
    set next_scaled 0
    foreach word $words {
      if {$next_scaled} {
        set word [expr {$word * $scale}]
      }
      set next_scaled [expr {$word in {-resistance -capacitance}}]
      lappend scaled $word
    }
    $command -corner $corner {*}$scaled
  }
}
