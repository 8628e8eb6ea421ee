foreach lib $::env(LIBERTY) {
    yosys read_liberty -lib $lib
}
yosys read_slang {*}$::env(RTL_FILES)
yosys hierarchy -top $::env(TOP)
yosys proc
yosys flatten

# registers that repeat another one stay separate, as in the synthesized netlist
yosys setattr -set keep 1 t:\$*dff*
yosys opt_expr
yosys opt_clean
yosys memory_map
yosys opt -nodffe -nosdff
yosys write_json $::env(OUT_DIR)/named.json

yosys setattr -unset keep t:\$*dff*
yosys opt_dff
yosys opt_clean
yosys write_json $::env(OUT_DIR)/registers.json
