.. ==========================================================================
.. 56-useful-skew.rst
.. Useful skew in the loop, repairs at high effort
.. ==========================================================================

Run 56: useful skew in the loop and repairs at high effort
==========================================================

Run 54's sign-off path table left two failing groups, both into the label
pass's label registers: from the label supply's pending flags and from the
upper window's first beat. Their slack without skew was positive. The
registers at their ends had room on the other side: the pending flags'
inputs 1.3 ns, the label registers' outputs 0.6 ns (pix_label_q) and 6 ns
(done_labels, beat_labels). Run 54's repairs also stopped with room to
spare (1% of the period weighed as 2% of area).

Fixes, on top of run 54:

- After the trees are built, the pending flags hang one level up the tree
  (two of the three; the third's parent drove eight pins already), and the
  96 label registers of the pass get a buffer of their own on each of their
  31 leaves.
- Placement, the clock tree stage, the global routes and the routed repair
  repair at high effort with 1% of the period worth 20% of area, and
  rebuild cones from their own leaves only.

Synthesis and the floorplan were run 54's. Setup of core_clk at slow and
hold at fast, in ns:

+-----------------------------+----------+----------+----------------+
| Stage                       | Run 54   | Run 56   | Run 56, hold   |
+=============================+==========+==========+================+
| Placement, the loop         | +0.55    | +0.56    | \-             |
+-----------------------------+----------+----------+----------------+
| Clock trees and hold repair | +0.238   | +0.223   | +0.041         |
+-----------------------------+----------+----------+----------------+
| Global route                | +0.075   | +0.242   | +0.082         |
+-----------------------------+----------+----------+----------------+
| Route                       | -0.210   | -0.137   | +0.054         |
+-----------------------------+----------+----------+----------------+
| Routed repair               | -0.177   | +0.118   | +0.081         |
+-----------------------------+----------+----------+----------------+
| Sign-off                    | -0.138   | +0.024   | +0.055         |
+-----------------------------+----------+----------+----------------+

Global routing left no gcell over the reserve and the router no violation.
The routed repair found setup at -0.137 ns and left it at +0.118 ns (run
54: -0.210 to -0.177 ns). The layout holds 257,094 instances without fill
and 4.284 mm2 of standard cells. The sign-off command's slack check
(``--only slack,electrical``, 12 minutes at 4 jobs) passed every corner
and mode, setup +0.024 ns at slow and hold +0.055 ns at fast, and failed
only the open item of the slack, under which nothing failed any more. Its
path table of the 200 worst endpoints, its first eight groups:

::

    +------------------------+-----------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | Launch unit            | Capture unit          | Ends | Failing | Worst (ns) | Skew (ns) | Wire (ns) | Cells (ns) | Stages | Other (ns) | No skew (ns) | No wire (ns) |
    +========================+=======================+======+=========+============+===========+===========+============+========+============+==============+==============+
    | u_labeler.u_areas      | u_labeler.u_table     | 5    | 0       | +0.024     | +0.247    | 0.254     | 6.492      | 21.2   | 0.469      | +0.248       | +0.386       |
    +------------------------+-----------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_window     | u_labeler.u_window    | 23   | 0       | +0.028     | +0.244    | 0.140     | 6.679      | 20.9   | 0.433      | +0.287       | +0.154       |
    +------------------------+-----------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_areas      | u_labeler             | 1    | 0       | +0.054     | +0.313    | 0.131     | 6.739      | 9.0    | 0.456      | +0.367       | +0.185       |
    +------------------------+-----------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_areas      | u_labeler.u_window    | 11   | 0       | +0.062     | +0.232    | 0.270     | 6.535      | 23.8   | 0.450      | +0.297       | +0.283       |
    +------------------------+-----------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_state      | u_labeler.u_window    | 3    | 0       | +0.241     | +0.229    | 0.109     | 6.614      | 31.0   | 0.436      | +0.473       | +0.350       |
    +------------------------+-----------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_morph                | u_morph               | 128  | 0       | +0.273     | +0.180    | 0.000     | 6.802      | 1.0    | 0.405      | +0.461       | +0.273       |
    +------------------------+-----------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_state      | u_labeler.u_table     | 6    | 0       | +0.274     | +0.217    | 0.157     | 6.575      | 32.3   | 0.444      | +0.488       | +0.430       |
    +------------------------+-----------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_areas      | u_labeler.u_areas     | 1    | 0       | +0.286     | +0.254    | 0.180     | 6.387      | 19.0   | 0.585      | +0.540       | +0.466       |
    +------------------------+-----------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+

The label pass's loop no longer leads. The worst paths run from the line
areas' fold registers into the label table and within the upper window, at
some 21 stages, with a skew of 0.23 to 0.25 ns of the same kind as before.
Run 57 is ``make signoff`` from the commit that holds these settings.
