.. ==========================================================================
.. 35-figure-groups.rst
.. The repair stages' slack tables take the least slack over path groups
.. ==========================================================================

Run 35: slack tables over every path group
==========================================

This run is ``make FLOW_DIR=build/f35 gds`` with 8 threads at the commit
that changes flow/timing.tcl, from synthesis, in an empty folder (7 minutes).

Cause
-----

The slack tables of the repair stages (reports/STAGE_timing.txt and
STAGE_figures.txt, which make ci holds against signoff/pending) asked the
timer for one path of each path group that ends at a clock and kept the
last one returned. A clock's paths fall into its own group and the
asynchronous group of recovery and removal checks, so the figure was the
slack of whichever group came last, not the least of the two (run 33 found
this by reading the code).

Fix
---

write_timing_figures keeps the least slack over the groups.

Result
------

The DEF of the final layout is the release's byte for byte (MD5
d260b9ce999b743dc1f026f686cfbb90), so the stages' repairs did not change.
The tables changed where the asynchronous group held the worse slack:

============================== =========== ==========
Figure (ns)                    before      after
============================== =========== ==========
setup hclk slow, routed repair +5.322      +5.306
setup hclk fast, routed repair +7.809      +6.820
setup hclk slow, global route  +5.487      +5.159
setup scan_clk slow, shift     +24.736     +20.735
hold scan_clk slow, shift      +0.263      +0.199
============================== =========== ==========

core_clk's and pix_clk's figures are unchanged, since their own groups held
the worse slack. Every figure is still positive, and signoff/pending needs
no row.
