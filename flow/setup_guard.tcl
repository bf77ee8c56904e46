# ============================================================================
# setup_guard.tcl
# Setup may not end the routed repair worse than it began
# ============================================================================

proc setup_guard {found left} {
    if {$left < $found - 0.001} {
        error [format "the routed repair left setup at %.3f ns, below the %.3f ns that it found" $left $found]
    }
}
