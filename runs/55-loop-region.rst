.. ==========================================================================
.. 55-loop-region.rst
.. The label pass loop held in a box, failed
.. ==========================================================================

Run 55: the label pass loop in a box, failed
============================================

Run 54 left the loop's registers over 1,900 um of channel E, and repair
had strung inverter pairs along its nets. Run 55 held the loop (the upper
window, the label pass, the merge map, the label state and supply and the
event output) through global placement in a box under the label line and
equivalence table macros: its 6,330 registers by name and each logic cell
whose cones reach those registers and no other, 58,855 cells of 0.923 mm2,
in 2,007 x 737 um (1.6 times their area). Other cells could share the box.
Everything else was as in run 54.

The loop's own worst path read +0.39 ns after placement (run 54: +0.55).
The line areas went below the box and the loop's wires to them, to the
table and to the top row crossed the box's edges, where global routing
overflowed all round (the picture, red where a gcell is over the reserve)
and setup fell to -4.845 ns. The run was stopped there and the box taken
out of the flow.

.. image:: images/55-congestion.png
   :width: 600

+---------------------------------+----------+----------+
| Stage                           | Run 54   | Run 55   |
+=================================+==========+==========+
| Placement, the loop (ns)        | +0.55    | +0.39    |
+---------------------------------+----------+----------+
| Clock trees and hold repair     | +0.238   | +0.254   |
+---------------------------------+----------+----------+
| Global route, setup (ns)        | +0.075   | -4.845   |
+---------------------------------+----------+----------+
| Global route, gcells over       | 5        | 20,000   |
+---------------------------------+----------+----------+

The congestion report lists 20,000 gcells, and the router's last pass
reported 64,008 tracks of overflow on 38,997 gcell edges. As with the labeler
region of run 52, a box that holds one part of a tightly joined unit moves
the congestion to the box's edge.
