.. ==========================================================================
.. 44-stack-bands.rst
.. No via stacks in bands below the macros, judged at global route
.. ==========================================================================

Run 44: no stacks below the macros' pin edges, failed
=====================================================

This run is ``make global-route`` from synthesis at 8 threads, in scratch
folders, at commit f2d8f0a with one change that is not part of the flow:
after the grid is built, every stack from a rail to TopMetal1 (five vias
and the Metal5 patch that the grid adds to each) whose centre lies in a
band below a macro is taken out. The band reaches the given depth below
the macro's bottom edge, the given margin beyond its sides and the given
rise above its bottom edge beside it.

Cause looked at
---------------

Both gcells that run 40 left over the reserve lie in a strap's column
20 to 31 um below a macro's pin edge, and those of runs 39 and 41 up to
95 um below a pin edge or beside a macro's lower corner. Every macro has
its pins on its bottom edge, so their wires fan out sideways in the rows
below it, where each stack of a strap's net takes a Metal3 track and about
three Metal5 tracks (run 40).

A first attempt took only the Metal5 patches out, since the script looked
the stack's vias up among the technology's vias, while they are the grid's
own via definitions; its figures are not used.

Result
------

================== ============= ========= ========= ========== =========
Band (depth,       Stacks out    gcells    Setup     Hold, fast Where
margin, rise, um)  (VDD, VSS)    over, end (ns)      (ns)
================== ============= ========= ========= ========== =========
30, 10, 0          312, 282      3         +0.263    +0.068     a
60, 10, 0          792, 754      2         +0.244    +0.063     b
60, 20, 15         831, 754      1         +0.238    +0.067     c
90, 20, 15         1,327, 1,226  0         +0.251    +0.075     \-
================== ============= ========= ========= ========== =========

Setup is core_clk's at the slow corner and hold core_clk's at the fast
corner, both at the end of the global route stage.

- a: three gcells round the run queue's lower right corner, one
  horizontal 25 of 24 tracks where the stack had gone, two vertical.
- b: vertical, beside the lower right corners of line_d3 (in a strap's
  column outside the band) and of the equivalence table (in the gap).
- c: horizontal, 1 track over at 2,765 to 2,772 um east and 2,146 to
  2,153 um north below the run queue, the spot of run 40, with 25 tracks
  of capacity in place of 22.

The 90 um band leaves no gcell over the reserve after the first route,
after either repair round or at the end of the stage (the stage then
stopped on the missing congestion report, which the router writes only
when gcells are over; run 46 mends that).

The drop on the rails rules the bands out. The flow's own static analysis
(``analyze_power_grid`` at the slow corner, every TopMetal1 strap as a
source and 20% input activity, not sign-off's method) read a worst drop of
24.6% on the layout of the band of 60, 10 and 0 um against 1.37% on run
40's global route layout, in the middle
of the rows below line_e2: a rail below a macro is then fed only from the
straps in the gaps, up to 450 um away, and its drop grows with the square
of that length. None of the bands is kept.
