# ============================================================================
# eco.tcl
# laypnr settings for the repair on the routed layout
# ============================================================================

# The placement's trade-off of area for period; run 54's routed repair
# gained 0.03 ns and stopped where 1% of the period was worth 2% of area
set_opt_config -effort high -area_per_period 20 -keep_cones 1

# Setup on the slow corner's wires, aimed 0.1 ns past zero; hold on the
# fast corner's wires, aimed 0.05 ns past zero, the hold stage's margin.
# Each call extracts with the rules of its corner and routes what it
# changes.
set eco_setup_repair [list repair_routed_timing -setup_margin 0.1 -skip_hold \
                          -extract_args [list -ext_model_file $slow_rules]]
set eco_hold_repair  [list repair_routed_timing -hold_margin 0.05 \
                          -extract_args [list -ext_model_file $fast_rules]]

# Shift mode: hold alone, on the fast corner's wires
set eco_shift_repair [list repair_routed_timing -hold_margin 0.05 \
                          -extract_args [list -ext_model_file $fast_rules]]
