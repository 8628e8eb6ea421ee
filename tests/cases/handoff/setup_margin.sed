s/^set_clock_uncertainty -setup 0\.26 \[all_clocks\]$/set_clock_uncertainty -setup 0.56 [all_clocks]/
