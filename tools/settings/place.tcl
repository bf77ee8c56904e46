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
