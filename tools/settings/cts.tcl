# ============================================================================
# cts.tcl
# laypnr settings for the clock trees
# ============================================================================

# The tree builder spends skew on timing unless a limit bounds it. A region
# may skew by 0.6 ns; the tree keeps to 0.25 ns, since in run 53 the label
# pass's loop launched from clocks up to 0.38 ns later than it captured on
# (0.22 ns after the common path's pessimism), and that loop sets the cycle.
# The regional gates are never copied, since each region has one.
set cts_options {-max_skew 0.25 -no_gate_clones}

# Repair after the trees with the placement's trade-off of area for period
set_opt_config -effort high -area_per_period 20 -keep_cones 1
