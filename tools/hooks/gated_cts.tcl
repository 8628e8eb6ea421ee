# release 2.0's tree, bounded at 150 ps of skew
# at release 1.1's 50 ps the tree builder pads every free branch to the deepest gated one, and clk_core arrived at 1.23 to 1.67 ns
# (run 022); at 150 ps it ends 0.25 ns earlier with a narrower spread of 0.35 ns, and the port registers stay within sign-off's window
set tree_options [list -max_skew [expr {[info exists ::env(CTS_MAX_SKEW)] ? $::env(CTS_MAX_SKEW) : 0.15}]]
# CTS_NO_INVERTERS keeps the tree to buffers, as the builder chose for release 2.0
# on release 2.1's netlist the builder took inverter pairs, and clk_core arrived 0.15 ns later than release 2.0's tree
if {[info exists ::env(CTS_NO_INVERTERS)] && $::env(CTS_NO_INVERTERS) in {1 yes true}} {
  lappend tree_options -no_inverters
}
