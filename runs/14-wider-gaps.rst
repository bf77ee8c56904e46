.. ==========================================================================
.. 14-wider-gaps.rst
.. Vertical gaps between the macros widened from 80 to 120 um
.. ==========================================================================

Run 14: wider gaps between the macros
=====================================

This run is ``make FLOW_DIR=build/flow14 eco`` from synthesis with 8 threads,
with the flow of run 13 and the macro gaps at 120 um. It took 298 s from the
floorplan to the routed repair.

Cause
-----

Global routing in runs 10 to 13 left 775 to 787 gcells over the capacity
that the track reserve leaves. By layer, run 12's final global route had
467 tracks over on Metal2, 262 on Metal4, 170 on Metal3 and 165 on Metal5,
so two thirds of the excess was on the vertical layers. The picture of run
13 (images/13-congestion.png) shows it filling the eastern gap of row D and
the mouths of the western gaps of channels B and C. Metal2 and Metal4 are
blocked over the macros, so every north-south wire passes a macro row in
one of its two gaps.

Fix
---

The gaps are 120 um wide. The sides of each row shrink from 287 um to
247 um, and the channel heights are unchanged. The following table compares
the global routes of runs 13 and 14 (tracks over the reserved capacity).

=========== ========== ==========
Layer       Run 13     Run 14
=========== ========== ==========
Metal2      467        4
Metal3      170        404
Metal4      262        3
Metal5      165        388
gcells      781        475
=========== ========== ==========

The vertical excess is gone. What is left lies in channel D just west of
the eastern gap, and at both ends of row C's middle macro in channel C
(images/14-congestion.png). The nets there are mostly erosion row 0 and
the reads of line_e2, so the placer has spread erosion row 0 from channel C
into channel D, and its wires run east-west along the narrow channels. The
detailed router cleared every gcell (0 violations), and the flow's timing
was core_clk setup +0.184 ns and hold +0.073 ns at fast.

Not tried: placement regions that hold each erosion row in its channel.
