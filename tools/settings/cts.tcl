# ============================================================================
# cts.tcl
# laypnr settings for the clock trees
# ============================================================================

# The tree builder spends skew on timing unless a limit bounds it. A region
# may skew by 0.6 ns, so the tree keeps to 0.4 ns and leaves the rest for
# routing. The regional gates are never copied, since each region has one.
set cts_options {-max_skew 0.4 -no_gate_clones}
