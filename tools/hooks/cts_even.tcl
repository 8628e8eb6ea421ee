# the router's own step that evens out the insertion delays of a built tree, with the macros and added leaves on it
repair_clock_tree
