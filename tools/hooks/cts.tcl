# the router's tree builder spends skew on timing unless it is bounded
# 50 ps leaves the port registers about 90 ps from the clock's mean, against the 174 ps that sign-off allows on clk_core
set tree_options {-max_skew 0.05}
