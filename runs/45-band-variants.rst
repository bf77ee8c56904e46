.. ==========================================================================
.. 45-band-variants.rst
.. Half the stacks below the macros, and changes beside them
.. ==========================================================================

Run 45: half the stacks in the bands, failed
============================================

This run is ``make global-route`` from synthesis at 8 threads, in scratch
folders, at commit f2d8f0a with changes that are not part of the flow.
Each variant keeps run 44's bands (60 um below each macro, 20 um beyond its
sides, 15 um up beside it), but in them each rail keeps the stacks of every
other strap of its net and the next rail of the net those of the others,
so that each rail is still fed every 200 um. Variants add one more change
each, aimed at where the one before left its gcells.

Result
------

=== ============================================== ====== ====== ======
Var Change                                         gcells Setup  Hold,
                                                   over   (ns)   fast
                                                                 (ns)
=== ============================================== ====== ====== ======
a   half the stacks in the bands (416 VDD, 377     2      +0.236 +0.078
    VSS out)
b   a, and 50% density in 80 x 70 um at the run    2      +0.228 +0.074
    queue's two lower corners
c   a, and the same at all 30 lower corners        3      +0.167 +0.068
d   a, and two cut columns a via in every stack    2      +0.180 +0.070
e   a, and no stack within 20 um of a macro's      1      +0.173 +0.074
    side in its band (489 VDD, 377 VSS out)
f   e and d                                        3      +0.230 +0.068
g   e with bands 90 um deep                        3      +0.215 +0.072
h   e, soft blockage beside the two narrower       2      +0.267 +0.075
    macros (81.65 um, the rest of their
    column), and b's density
i   e and h's soft blockage                        2      +0.232 +0.063
j   every other strap on every long rail piece     1      +0.229 +0.076
    (run 46's grid), with e's corners
=== ============================================== ====== ====== ======

gcells over are those at the end of the global route stage; setup is
core_clk's at the slow corner and hold core_clk's at the fast corner.
Every gcell over is one track over the reserve, with free tracks. Where
they lie:

- a: vertical, beside line_d3's lower right corner, in a strap's column
  (capacity 16) and next to it.
- b: horizontal about 30 um below line_d3, and vertical at its lower right
  corner; the run queue's corners are clear.
- c: the density limits crowd the rest: the global router's tightest area
  rose to 116% of what detailed routing can fill (1.6% of the die above
  100%, against 0.3% in a).
- d: horizontal 40 um below line_d3, and vertical beside the equivalence
  table's lower right corner.
- e: vertical, one gcell at the run queue's lower right corner, with no
  stack in it: the macro's edge takes a fifth of it (capacity 16), and
  most of its wires are clock nets of the run queue's gated registers.
- f: vertical, below line_d2's pin edge (capacity 3) and twice beside the
  equivalence table's lower right corner.
- g: vertical, beside line_d2's lower right corner, line_d3's upper right
  corner and the run queue's lower right corner.
- h: two gcells in channel E, 620 um and 570 um east.
- i: horizontal 79 um below line_d5, and vertical beside line_d3's upper
  right corner.
- j: vertical, beside the run queue's lower right corner.

The flow's own static analysis (as in run 44) read a worst drop of 1.72%
(VDD) and 1.88% (VSS) on a, and 2.66% and 1.93% on e, against 1.37% and
1.00% on run 40's global route layout.

None reaches zero: each change moves the gcells to another corner or
edge of a macro, one track over, and none is kept. What they have in
common is that every one lies where the wires of a channel turn past a
macro's corner or fan out below its pins, so that a change over the whole
grid, not at the macros alone, was tried next (run 46).
