.. ==========================================================================
.. 22-gap-mouths.rst
.. Two ideas for channels B to D that failed at global routing
.. ==========================================================================

Run 22: gap mouths and a region for erosion row 0
=================================================

Two further ideas were judged at global routing with 8 threads, on the
netlist of run 21 (RTL of commit 528beb9). Neither stays in the flow.

Region for erosion row 0
------------------------

``build/gr1`` held the 263 registers of erosion row 0 in a region from
the west edge of line_e6 to the core's east edge, between row C's top and
row D's top, through global placement, together with run 21's channel
heights. The registers kept to the region (13% of it), but a third of the
unit's logic went to channel C, the eastern gap of row C filled with its
wires, and erosion rows 1 and 2 moved into channel D. Global routing left
2,758 gcells over the reserve, with core_clk setup at -1.043 ns at slow.
Only registers keep hierarchical names in the flat netlist, so a region
can't hold a whole row unit.

Partial blockages over the gap mouths
-------------------------------------

``build/gr3`` added, to run 21's floorplan, a placement blockage of 25%
density over both gap mouths of channels B, C and D, to keep the units'
cells out of the place where the gaps' wires turn. The units still
spanned the mouths, and the excess moved into them: 268 gcells over the
reserve against run 21's 242, 123 of them in channel B between 1,100 and
1,300 um east and 72 in channel D. Setup at global routing was +0.222 ns
against +0.118 ns and hold +0.076 ns, since the channels' cells packed
closer to the line delays, but the overflow decides.

=============================== ========= ========= =========
Item                            Run 21    Region    Mouths
=============================== ========= ========= =========
gcells over the reserve         242       2,758     268
setup, core_clk, slow (ns)      +0.118    -1.043    +0.222
hold, core_clk, fast (ns)       +0.069    +0.073    +0.076
=============================== ========= ========= =========

Both show that the excess is the number of nets along a thin channel, not
the crowding of cells at a gap mouth: a row unit laid across a mouth puts
about 200 of its own nets through it, wherever its cells stand.
