.. ==========================================================================
.. 15-routability.rst
.. Routability-driven placement and a lower aim for the root delay
.. ==========================================================================

Run 15: routability-driven placement
====================================

This run is ``make FLOW_DIR=build/flow15 eco`` from run 14's floorplan with
8 threads. It changed two things against run 14. Global placement was asked
to be routability-driven, to spread the cells of channels C and D where the
horizontal layers crowd. The root delay of pix_clk and hclk was aimed 0.1 ns
below core_clk's mean, because at the clock stage of run 14 pix_clk's
latest register reached 2.707 ns on placement estimates, over its 2.7 ns
limit, although the routed layout read 2.46 ns.

The placed DEF came out byte for byte equal to run 14's, so the placer's
option changed nothing, and it was taken out again. With the lower aim the
clock stage put nine or ten buffers at each root and pix_clk's latest
register at 2.60 ns on estimates. Global routing left 523 gcells over the
reserved capacity against 475, which is the effect of the other root
buffers and their hold repair on the same placement, not of the placer.
The flow's timing was core_clk setup +0.188 ns and hold +0.071 ns at fast,
with no router violation.
