.. ==========================================================================
.. 03-trial-placement-width-63.rst
.. Trial placement of the first netlist
.. ==========================================================================

Run 03: trial placement at MAX_ROW_WIDTH 63
===========================================

The first netlist (run 01, 173,477 cells) was placed on a trial outline of
3,220 x 2,480 um, since it could not fit the planned 2,680 x 2,060 um. With
ideal clocks, scan flops, 5% OCV and the uncertainty, core_clk missed by
1.358 ns with 974 ns of TNS over 2,023 endpoints. pix_clk and hclk met.

The worst paths were logic depth in the RTL, not placement. The labeler's
window and merge logic gave -1.0 to -1.36 ns, the row units' span selection
-0.16 to -1.0 ns, and the run queue's read into the labeler -0.2 to -0.38 ns.
The thirteen 512x64 reads were -0.24 to +0.08 ns until the placement held each
capture flop under its macro's output pins, after which they were +0.33 to
+0.37 ns.

A global route outside the flow showed no overflow, with 22.5% of the tracks
used and the tightest spot under equiv_table.

Decisions: the labeler was pipelined, the capture flops stay held under their
macros, and the width was set to 15 (run 02).
