set build_dir $::env(BUILD_DIR)
set design_input $build_dir/mbist_eco.odb
set ::clock_tree_built 1
source flow/tenino_dpd/setup.tcl

# every gap of the rows filled
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# sign-off netlist without physical cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || $name eq "sg13g2_antennanp"} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $build_dir/5_final.v

write_db $build_dir/5_final.odb
write_def $build_dir/5_final.def
