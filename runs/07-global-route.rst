.. ==========================================================================
.. 07-global-route.rst
.. Global routing, repair on its wires and antennas
.. ==========================================================================

Run 07: global routing
======================

This run is the global route stage of commit fffad83 on the database of
run 06, at 8 threads in build/flow11. Signals route on Metal2 to Metal5,
with Metal1 for the cells' pins, and each layer keeps 30% of its tracks in
reserve for the detailed router. The stage took under three minutes.

Congestion
----------

Of all gcells, 2,348 pass the capacity left after the reserve, 1,561 of
them by one track and 10 by six or seven. None passes the full track count,
so the router leaves no net without a track. The picture below, drawn by
scripts/congestion_picture.py from the stage's congestion report (red
gcells, blue macros, north up), puts them in five places: the gap between the
eastern two macros of row D, where the labeler's and the accumulators'
north-south nets cross the morphology rows, the middle of channels A to C
under the same gap, and the east edge beside row D, where the record
ports and the run queue's flop words meet.

.. image:: images/07-congestion.png
   :width: 600

Timing
------

The first version repaired setup to 0 ns in two rounds. Each round met
setup, but the last reroute detoured nets round the crowded channels and
left core_clk at -0.396 ns on 7 endpoints, all fed by one erosion row's
output register through a 1.1 ns net. Setup is now repaired to 0.1 ns,
which the reroute takes back.

The following table gives the stage's figures with global-route wires,
functional mode, at slow for setup and fast for hold (ns).

================== ============== ==============
Figure             Repair to 0    Repair to 0.1
================== ============== ==============
core_clk setup     -0.396 (7)     -0.029 (1)
pix_clk setup      +2.860         +2.860
hclk setup         +5.101         +5.092
core_clk hold      +0.057         +0.031
pix_clk hold       +0.068         +0.068
hclk hold          +0.075         +0.075
Overflow (gcells)  2,319          2,348
Antenna faults     0              0
================== ============== ==============

Antenna repair after the global route found one net and cured it with a
diode. Standard-cell area went from 3.379 to 3.443 mm2.

Not settled here: the overflow against the reserved capacity, which
stays, since moving cells out of the crowded channel mouths needs a new
placement.
