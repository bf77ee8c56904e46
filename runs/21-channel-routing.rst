.. ==========================================================================
.. 21-channel-routing.rst
.. Channel heights shared on the height that cells can use
.. ==========================================================================

Run 21: channel heights net of the keep-outs
============================================

This run is ``make FLOW_DIR=build/gr2 global-route`` with 8 threads at the
RTL of commit 528beb9, whose labeler change gives 155,100 synthesized cells
(151,699 at run 20). The flow of run 20 on the same netlist is the baseline
(``build/gr0``), since the new netlist alone moved the congestion.

Cause
-----

Run 20 left 170 gcells over the track reserve, 139 of them in channel D
between 1,750 and 1,950 um east, across the whole height of the channel,
just west of the mouth of the eastern gap. All of it was horizontal (Metal3
and Metal5). The congestion report names the nets of each gcell. Sorted by
the units that they join, 42% of these entries were nets inside erosion
row 0, and most of the rest joined it, line_e5 and line_e6. Erosion row 0
reads line_e6, but the placer spread it over 1,200 um of channel D (1,440
to 2,640 um east), across the gap mouth. Counting the horizontal guides
that cross a north-south line in channel D gave the demand against about
330 tracks left after the reserve:

========= ===== ===================================================
East (um) Nets  Of which
========= ===== ===================================================
1,500     210   92 of line_e5
1,860     341   178 inside erosion row 0, 19 of line_e5, 16 of the
                line_e5 to line_e6 chain
2,010     263   196 inside erosion row 0
2,300     220   122 inside erosion row 0, 54 of line_e6
========= ===== ===================================================

The small spot in channel C (1,250 um east) was the same case, with erosion
row 6 across the mouth of the western gap (368 nets, 209 of them its own).
A row unit takes about 33,000 um2 and, laid along a channel about 72 um
high between the keep-outs, carries about 200 of its own nets over any cut
through it. Channels B to D have room for one such unit and the line
delays' own wires, no more. With the new netlist the placer laid erosion
row 6 across the western mouth of channel B and erosion row 3 across the
eastern mouth of channel D, and the baseline rose to 657 gcells, 331 of
them in channel B. Which channel overflows follows the placer, and the
cause is the same in each.

Fix
---

The channel heights were shared in proportion to the placed area of each
channel's units, but the 8 um keep-out bands along the macros above and
below took a sixth of the thin channels and a fiftieth of channel E. The
floorplan now shares the height that cells can use and gives each channel
its keep-out bands on top, in proportion to the width of the rings. The
channels become (um):

======= ======== ========
Channel Run 20   Run 21
======= ======== ========
A       226.8    223.1
B       77.0     88.4
C       103.5    111.1
D       88.4     96.0
E       908.7    882.2
======= ======== ========

The outline, the macro columns and the gaps are unchanged, and the north
band keeps 16.6 um.

Result
------

The following table compares the global routes of run 20, of the baseline
on the new netlist and of run 21, with the flow's timing at that stage.

=============================== ========= ========= =========
Item                            Run 20    Baseline  Run 21
=============================== ========= ========= =========
gcells over the reserve         170       657       242
gcells over the full count      0         0         0
Metal3 (gcell edges over)       127       417       121
Metal5 (gcell edges over)       150       409       142
channel B                       2         331       112
channel C                       14        17        0
channel D                       139       96        60
setup, core_clk, slow (ns)      +0.008    +0.124    +0.118
hold, core_clk, fast (ns)       +0.066    +0.063    +0.069
utilization, channel B (%)      59.8      66.9      66.7
utilization, channel C (%)      67.7      64.7      66.2
utilization, channel D (%)      58.3      65.7      63.5
utilization, channel E (%)      65.6      65.8      66.0
utilization, free core (%)      61.9      62.3      62.4
=============================== ========= ========= =========

From the router's log:

::

    baseline  Tightest area (1252.8, 446.4) (1281.6, 475.2) um: 120% of what
              detailed routing can fill; 1.5% of the die is above 100%.
    run 21    Tightest area (2980.8, 676.8) (3009.6, 705.6) um: 110% of what
              detailed routing can fill; 0.8% of the die is above 100%.

Channel C is clear and channel D has lost a third of its excess, but the
placer used channel B's new room for erosion row 6, laid across the western
mouth again (from 600 to 1,700 um east), and 112 gcells are left there
(images/21-congestion.png, drawn by scripts/congestion_picture.py).
The east end of channel D and row D now hold a spill of the run queue's
registers from channel E (55 gcells in all). The floorplan check passes.

Not done: zero over the reserve. Holding each erosion row in one segment
of its channel, between the gap mouths, is what the cut counts call for,
and it needs regions for whole units. The netlist keeps hierarchical names
on registers only, and a region on the registers of erosion row 0 alone
failed (run 22). The clock check of this netlist misses the lead of
equiv_table's clock over its capture flops (13 macro leads of 14), in the
baseline too, which follows the labeler change and not the floorplan.
