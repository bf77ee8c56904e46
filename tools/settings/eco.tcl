# ============================================================================
# eco.tcl
# laypnr settings for the repair on the routed layout
# ============================================================================

# Setup is aimed 0.05 ns past zero, since the sign-off extraction takes the
# slow corner's wires about 10% over the flow's.
set eco_repair [list repair_routed_timing -setup_margin 0.05 \
                    -extract_args [list -ext_model_file $extraction_rules]]
