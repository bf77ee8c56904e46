# ============================================================================
# place.tcl
# laypnr settings for placement and its repair
# ============================================================================

# The labeler's worst paths are out of reach until its RTL is mended. Repair
# by the worst end alone then leaves hundreds of ends that it could close
# (RSZ-9945), so it goes on to every end within reach.
set_opt_config -close_reachable 1

# Gates between reset ports and registers stay as synthesis wrote them, so
# that the placed netlist can be proved against the RTL.
set_opt_config -keep_reset_gates 1

# The label pass's loop misses the period by its logic depth, where area
# counts for little: repair rounds at high effort, with 1% of the period
# worth 20% of area (the default trade-off stopped run 54's repairs with
# free room of 58% of the cells' area). Cones are rebuilt from their own leaves, so
# that the equivalence of the netlist stays easy to prove.
set_opt_config -effort high -area_per_period 20 -keep_cones 1
