.. ==========================================================================
.. 09-routed-repair-clean-clone.rst
.. Flow from a clean clone through the repair on the routed layout
.. ==========================================================================

Run 09: the flow from a clean clone through the routed repair
=============================================================

This run is ``make ci-flow`` at commit 4aeb3e5 in a clean clone with an
empty home folder and 8 threads, on the RTL as committed then, which
includes the label pass change of commit 4131dab. It took 554 s from
synthesis through detailed routing, the repair on the routed layout and
every check, and ``make gds`` took 20 s more.

Cause
-----

The run before it (commit fffad83, the same RTL) routed cleanly but left
core_clk 0.044 ns short at slow on one path inside an erosion row unit,
which the pending check failed. Its global route had been further off,
-0.435 ns on 65 read paths of line_d5, where the estimated clock net to
the macro ran through the crowded middle of channel A. Extraction of the
routed wires put that macro's clock back to 0.074 ns ahead of its capture
flops, so those paths met.

Fix
---

A stage after routing repairs setup and hold on the extracted wires,
routes the touched nets again and extracts them, then fills and routes
once more to confirm the layout. One round sufficed.

The following table gives the figures of the last three stages, functional
mode, in ns.

================== ============== ============== ==============
Figure             Global route   Route          Routed repair
================== ============== ============== ==============
core_clk setup     -0.435 (65)    -0.044 (1)     +0.103
pix_clk setup      +3.184         +3.167         +3.167
hclk setup         +5.827         +5.837         +5.837
core_clk hold      +0.076         +0.059         +0.068
pix_clk hold       +0.081         +0.091         +0.091
hclk hold          +0.074         +0.163         +0.163
Router violations  \-             0              0
Unrouted nets      \-             0              0
Antenna faults     0              0              0
================== ============== ============== ==============

Setup is at slow and hold at fast. Overflow after global routing was 3,604
gcells over the reserved capacity, none over the full track count. With
this RTL the crowded gcells fill both vertical gaps of rows B to D and the
channel mouths beside them, as the picture below shows (drawn by
scripts/congestion_picture.py). The gaps hold only 2 to 65 cells each at
placement, so the crowding is north-south through traffic, which passes
the macro rows on Metal2 and Metal4 in the gaps alone.

.. image:: images/09-congestion.png
   :width: 600

The clocks on the final layout, from its extraction, are given below, with
those of the tree stage on placement estimates.

============ ================ ============ ================ ============
Region       Tree stage (ns)  Skew         Final (ns)       Skew
============ ================ ============ ================ ============
morph        2.460 to 2.802   0.342        2.345 to 2.671   0.326
label        2.538 to 2.846   0.308        2.352 to 2.631   0.279
accum        2.486 to 2.559   0.073        2.330 to 2.431   0.101
control      2.552 to 2.725   0.173        2.452 to 2.745   0.293
pix_clk      1.310 to 1.343   0.033        1.142 to 1.171   0.029
hclk         1.315 to 1.328   0.013        1.099 to 1.124   0.026
============ ================ ============ ================ ============

Skew across core_clk is 0.415 ns on the final layout. Each regional gate is
at most two buffers from the port, 91.6% of core_clk flops are behind a
gate, and every macro is clocked 0.074 to 0.209 ns ahead of its capture
flops. The SRAM inputs kept their extra 0.1 ns of hold margin after the
hold stage with 0.044 ns to spare.

The early sign-off run passed its sdc, constrained and exceptions checks,
the floorplan and clock checks passed, and the repaired routed netlist was
proved equal to the RTL in 64 s. A second clean-clone run at commit
f4d7310, which adds the SRAM inputs' figure on the final layout, repeated
every figure above in 562 s; the SRAM inputs keep their extra 0.1 ns of
hold there with 0.051 ns to spare. The layout has 197,999 instances and
176,388 fill cells, and 3.433 mm2 of standard cells.

Not checked here: full sign-off with its own extraction at both corners,
the shift mode, DRC and LVS of the GDS, static IR drop and power.
