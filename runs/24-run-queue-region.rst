.. ==========================================================================
.. 24-run-queue-region.rst
.. Run queue held in channel E, and why the regions were taken out
.. ==========================================================================

Run 24: run queue in a region
=============================

This run is ``make FLOW_DIR=build/ru2 global-route`` with 8 threads on the
netlist of run 21, at commit 28afa32, which holds the placement script and
floorplan of this run. It adds to run 23 a region for the run queue and
takes channel B's extra rows from channel A instead of channel E.

Fix
---

The run queue's registers (8,384) and the logic that meets them alone
(646,340 um2 before repair) were held in channel E from the west keep-out
of run_queue_ram to the core's east edge, with the core's side beside the
macro, at 66.6%. Channel E kept its share of 1,960, and channel A gave up
17 (470), since it ran at 62%.

Result
------

The east side is clear, but the placer moved the input stage there: the
masker, which writes the run queue, went from the west side (run 21) to
the east side of channel A and of rows A to D (x 2,690 to 3,070 um), far
from the camera ports. The labeler spilled down the west side into rows A
to D. The morphology's back end (erosion combine, threshold and the
centre-line delay) went to channel A around the eastern gap, since the
regions of erosion rows 0 to 2 fill channel D's three stretches. The
eastern gap of row A then carries the rows' outputs down and the flags up
(363 gcells), and erosion row 6 on the west side of row C meets the
labeler's spill (images/24-congestion.png).

=============================== ========= ========= =========
Item                            Run 21    Run 23    Run 24
=============================== ========= ========= =========
gcells over the reserve         242       389       1,006
horizontal / vertical           242 / 0   121 / 268 184 / 822
setup, core_clk, slow (ns)      +0.118    -0.240    +0.139
hold, core_clk, fast (ns)       +0.069    -0.126    +0.072
utilization, channel A (%)      64.5      62.2      60.9
utilization, channel B (%)      66.7      69.3      68.8
utilization, channel D (%)      63.5      67.7      67.3
utilization, channel E (%)      66.0      67.4      67.1
utilization, free core (%)      62.4      63.1      62.6
=============================== ========= ========= =========

The clock check fails on this layout: line_d3 is clocked 0.050 ns after its
capture flops, a tree built on the moved placement.

Not kept
--------

The regions are taken out of the flow again (the commit after 28afa32),
and run 21's floorplan stands. Held units leave the rest of each channel
to the logic that joins them, and regions that fill a channel's three
stretches push that logic into the gaps or other channels, where its wires
cross the rows. The next attempt needs the back end of the morphology in
channel D and the input stage on the west side held as well, with the
regions of channels B and D short of the whole stretch, which needs more
height for those channels than the outline gives at 65%. Not run: detailed
routing of either layout.
