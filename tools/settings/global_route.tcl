# ============================================================================
# global_route.tcl
# laypnr settings for the repair on the global routes
# ============================================================================

# The placement's trade-off of area for period
set_opt_config -effort high -area_per_period 20 -keep_cones 1
