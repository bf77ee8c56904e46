.. ==========================================================================
.. 27-channel-shares.rst
.. More height for the channels between two macro rows
.. ==========================================================================

Run 27: channel shares raised between macro rows
================================================

This run is ``make FLOW_DIR=build/f27b gds`` with 8 threads at the RTL of
commit 528beb9, without placement regions, with the table's capture flops
of run 25 and the clock stage's macro lead step.

Cause
-----

Runs 20 to 26 all overflowed in channels B to D, wherever the placer laid a
row unit across a gap mouth or pushed a line delay's wrapper logic out of
its channel. These channels lie between two macro rows. Along them run the
line delays' read and write buses and the row units' own nets, about 200
over any cut through a unit, on Metal3 and Metal5 alone, while channel E is
open in both directions and never overflowed. The shares of section 6.2
sized every channel by the placed area of its units alone, so the thin
channels had the same cell density as channel E but far fewer horizontal
tracks per cell.

Fix
---

The floorplan raises the shares of channels B to D by a fifth and takes the
height from the others. The outline, the columns and the gaps are
unchanged. The macro clock step moves a macro one buffer up its tree while
it leads the mean of its capture flops by less than 0.05 ns (run 25's
line_d5 lagged by 0.026 ns); it moved none in this run.

Result
------

The following table compares the global routes of run 21 and this run, and
gives the routed figures of this run.

=============================== ========= =========
Item                            Run 21    Run 27
=============================== ========= =========
channel heights B, C, D (um)    88, 111,  100, 126,
                                96        111
channel E height (um)           882       848
gcells over the reserve         242       7
gcells over the full count      0         0
setup, core_clk, slow (ns)      +0.118    +0.175
hold, core_clk, fast (ns)       +0.069    +0.075
routed repair, setup (ns)       \-        +0.146
routed repair, hold fast (ns)   \-        +0.086
router violations, antennas     \-        0, 0
clock check after repair        \-        pass
utilization B, C, D, E (%)      66.7,     64.5,
                                66.2,     68.1,
                                63.5, 66  59.9, 66.1
utilization, free core (%)      62.4      62.4
=============================== ========= =========

The seven gcells left are four in channel B just west of the eastern gap
mouth, where dilation row 0 still reaches across it (one track over on
Metal3), one in channel A and two in channel E (images/27-congestion.png).
Two further runs tried to remove them. Shares raised by a quarter (run 28)
left 42 gcells, and holding the two row-0 units under their macros (run 29)
left 134, so the seven are at the level of the placer's own scatter and
were left.
