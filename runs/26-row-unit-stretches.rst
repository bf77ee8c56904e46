.. ==========================================================================
.. 26-row-unit-stretches.rst
.. Every row unit held under its macro, other cells free to join
.. ==========================================================================

Run 26: row units held in their stretches
=========================================

This run is ``make FLOW_DIR=build/f26 global-route`` with 8 threads at the
RTL of commit 528beb9, on the floorplan of run 21 with the table's capture
flops of run 25.

Runs 23 and 24 held each row unit in an exclusive region sized at 65% of
its area, which cleared channels B and C but pushed the run queue, the
input stage and the morphology's back end elsewhere. This run held the
twelve units that read a line delay in inclusive regions instead, each the
whole stretch of its channel under its macro, between the gap mouths, so
that other cells could still share the stretch. Each unit's logic was
found by connectivity from its registers (2,490 to 2,612 cells a unit, 2,146
shared cells left free).

The result was worse than run 21:

=============================== ========= =========
Item                            Run 21    Run 26
=============================== ========= =========
gcells over the reserve         242       474
Metal2, Metal4 (vertical)       few       319, 192
setup, core_clk, slow (ns)      +0.118    +0.247
hold, core_clk, fast (ns)       +0.069    +0.066
core_clk insertion, morph (ns)  2.91      3.077
=============================== ========= =========

The excess moved into the two gaps of row D (Metal2 and Metal4). The nets
there are mostly the wrapper logic of line_e5 and line_e2 (read words,
upper beats), which no longer fitted in channels C and D beside the held
units and went up into channel E, and a spill of the accumulators down the
east side. The clock check failed too: the morph, label and control trees
reached 3.077, 3.025 and 3.016 ns against 3.0 ns, because the placement
estimates detoured the trunks round closed spots (EST-0332).

Regions were taken out again. What the channels lack is height, not
order (run 27).
