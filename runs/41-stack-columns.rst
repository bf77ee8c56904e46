.. ==========================================================================
.. 41-stack-columns.rst
.. Narrower via stacks under the TopMetal1 straps, judged at global route
.. ==========================================================================

Run 41: two cut columns in the strap stacks, failed
===================================================

This run is ``make global-route`` from synthesis at 8 threads in a scratch
folder, at commit 460df5d with one change that is not part of the flow: the
core grid's connection from the rails to TopMetal1 was given at most two
columns of cuts a via (``add_pdn_connect -max_columns 2``) in place of five.

Cause looked at
---------------

Both gcells that run 40 left over the reserve lie in a strap's column
below a macro's pin edge. The macros' pins come down on Metal2, and a
stack's five-cut pads cover about five Metal2 and Metal4 tracks at every
rail of the strap's net, so a pin above a strap cannot run straight down
and turns onto Metal3 there. Two cuts a level narrow the pads to about
0.8 um, two tracks; the current of one stack (about 20 uA) needs far less.

Result
------

The global router's vertical resources grew by 2.5% (Metal2 1,451,954 to
1,488,923 tracks, Metal4 1,448,368 to 1,485,337) and the horizontal ones
stayed as they were. Global route: 2 gcells over the reserve after the
first route, 3 after the first repair round and 2 at the end, at other
places (1,217 to 1,224 um east and 461 to 468 um north, horizontal; 1,879
to 1,886 um east and 2,174 to 2,182 um north, vertical, beside the
equivalence table's macro). Setup at global route +0.300 ns (run 40:
+0.298), hold at fast +0.068 ns (+0.073).

The change moves the two gcells without removing them and is not kept.
