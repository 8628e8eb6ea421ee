s/^set_clock_uncertainty -hold 0\.05 \[all_clocks\]$/set_clock_uncertainty -hold 1.05 [all_clocks]/
