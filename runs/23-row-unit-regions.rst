.. ==========================================================================
.. 23-row-unit-regions.rst
.. Each row unit held in one stretch of its channel
.. ==========================================================================

Run 23: row units in placement regions
======================================

This run is ``make FLOW_DIR=build/ru1 global-route`` with 8 threads on the
netlist of run 21 (RTL of commit 528beb9). Its placement script and
floorplan are those of commit 28afa32 without the run queue's region, and
with channel B's extra share taken from channel E (run 24 took it from
channel A). It judged, at global routing, regions that hold each row unit
whole under the line delay that it reads.

Cause and fix
-------------

Run 21 left 242 gcells over the track reserve in channels B and D, where
the placer laid a row unit across the mouth of a vertical gap, and run 22
showed that a region on one unit's registers alone pulls its logic apart.
The placement script now finds each unit's logic by connectivity. Every
logic cell gets the set of row units whose registers reach it or that it
reaches, with registers of no unit (line delays, configuration, step and
reset) left out. A cell that meets exactly one unit goes with it, and the
2,266 cells that meet two or more stay free. A unit then holds 2,410 to
2,584 cells and 35,300 to 37,400 um2 before repair.

The data flow sets each unit's stretch. Row j of the element takes line
y-6+j, so dilation row j reads line_d(6-j) and erosion row j reads
line_e(6-j), and stands under that macro, between the gap mouths. Row 6 of
each takes what its chain writes into line_d1 or line_e1, and stands on the
west side of the core beside that macro. Each region is as high as the
channel between the keep-outs and as long as the unit's area needs at 65%,
with the read capture flops that stand in it. The regions are exclusive
during global placement and released after it, as the capture flops are.

Channel B had 18 rows between its keep-outs, and a unit's region there
needs 20. The floorplan gave channel B 17 of channel E's share (181 and
1,943), so that channels B and D both have 20 rows. Even so the regions in
channels B and D take the whole width of their macros (65.8% to 67.7%).

Result
------

Channels B and C are clear and channel D keeps 6 gcells. The excess moved
to the east side of the core beside row D (329 gcells, mostly vertical on
Metal2 and Metal4), where the run queue's flop half (2,508 of its
registers) now lies along the whole east side from channel A to channel E,
in the room that erosion row 0 and dilation row 0 left (images/23-congestion.png).
Run 21 had 1,945 of them there. The worst setup path runs from the run
queue's read address through its read multiplexers to the walker, and the
hold misses at the fast corner are scan paths inside the run queue.

=============================== ========= =========
Item                            Run 21    Run 23
=============================== ========= =========
gcells over the reserve         242       389
horizontal / vertical           242 / 0   121 / 268
channels B, C, D                112/0/60  0/0/6
east side beside rows B to D    34        332
setup, core_clk, slow (ns)      +0.118    -0.240
hold, core_clk, fast (ns)       +0.069    -0.126
utilization, channel B (%)      66.7      69.3
utilization, channel D (%)      63.5      67.7
utilization, channel E (%)      66.0      67.4
utilization, free core (%)      62.4      63.1
=============================== ========= =========

The clock check passes, with the table's lead measured (0.139 ns, the
change of run 25). The regions did what
the cut counts of run 21 called for in the channels, and the run queue is
what overflows now.
