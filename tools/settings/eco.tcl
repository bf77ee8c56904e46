# ============================================================================
# eco.tcl
# laypnr settings for the repair on the routed layout
# ============================================================================

# Setup is aimed 0.2 ns past zero. The sign-off extraction takes the slow
# corner's wires about 11% over the flow's nominal rules, which cost one run
# queue read 0.17 ns against the flow's figure (run 12). Hold is aimed
# 0.08 ns past zero, since the fast corner's wires there leave about 0.04 ns
# less than the flow's (run 13).
set eco_repair [list repair_routed_timing -setup_margin 0.2 -hold_margin 0.08 \
                    -extract_args [list -ext_model_file $extraction_rules]]

# Shift mode: hold alone, with the same margin
set eco_shift_repair [list repair_routed_timing -hold_margin 0.08 \
                          -extract_args [list -ext_model_file $extraction_rules]]
