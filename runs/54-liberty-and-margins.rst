.. ==========================================================================
.. 54-liberty-and-margins.rst
.. Path table of run 53, the flow's Liberty, margins by stage
.. ==========================================================================

Run 54: the paths of run 53, the flow's Liberty and margins by stage
====================================================================

Run 53 missed setup at slow by 0.579 ns at sign-off and by 0.869 ns in the
routed repair. Before the next run the worst 200 endpoints of core_clk were
timed again in OpenSTA (``scripts/path_table.tcl``) and grouped by
launching and capturing unit (``scripts/path_table.py``). Skew is the
launch clock's late arrival less the capture clock's early arrival, as the
setup check takes them; Other is the clock uncertainty and the setup time
less the pessimism that the common clock path gives back. The last two
columns give the worst endpoint's slack with its skew and with its wire
delay taken away. Times are in ns.

Run 53 at sign-off (the command's extraction and Liberty):

::

    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | Launch unit        | Capture unit       | Ends | Failing | Worst (ns) | Skew (ns) | Wire (ns) | Cells (ns) | Stages | Other (ns) | No skew (ns) | No wire (ns) |
    +====================+====================+======+=========+============+===========+===========+============+========+============+==============+==============+
    | u_labeler.u_window | u_labeler.u_pass   | 57   | 57      | -0.579     | +0.364    | 0.146     | 7.253      | 50.6   | 0.413      | -0.200       | -0.397       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_window | u_labeler.u_events | 77   | 77      | -0.558     | +0.470    | 0.176     | 7.055      | 55.7   | 0.461      | -0.077       | -0.357       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_state  | u_labeler.u_pass   | 23   | 23      | -0.543     | +0.332    | 0.119     | 7.300      | 49.9   | 0.413      | -0.212       | -0.418       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_state  | u_labeler.u_window | 8    | 8       | -0.531     | +0.281    | 0.132     | 7.330      | 53.1   | 0.407      | -0.277       | -0.347       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_window | u_labeler.u_window | 35   | 35      | -0.499     | +0.459    | 0.163     | 7.071      | 54.6   | 0.462      | -0.018       | -0.333       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    

Run 53 in the flow (the routed repair's timer: its extraction and the
Liberty that the layout stages read, timed again in OpenSTA to the same
-0.869 ns):

::

    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | Launch unit        | Capture unit       | Ends | Failing | Worst (ns) | Skew (ns) | Wire (ns) | Cells (ns) | Stages | Other (ns) | No skew (ns) | No wire (ns) |
    +====================+====================+======+=========+============+===========+===========+============+========+============+==============+==============+
    | u_labeler.u_window | u_labeler.u_pass   | 79   | 79      | -0.869     | +0.390    | 0.044     | 7.652      | 52.1   | 0.384      | -0.466       | -0.826       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_pass   | u_labeler.u_window | 3    | 3       | -0.845     | +0.242    | 0.045     | 7.744      | 54.0   | 0.441      | -0.604       | -0.787       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_state  | u_labeler.u_pass   | 7    | 7       | -0.844     | +0.328    | 0.027     | 7.724      | 52.4   | 0.373      | -0.498       | -0.804       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_window | u_labeler.u_events | 66   | 66      | -0.841     | +0.479    | 0.062     | 7.483      | 55.7   | 0.438      | -0.345       | -0.766       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_window | u_labeler.u_window | 45   | 45      | -0.811     | +0.439    | 0.054     | 7.549      | 55.0   | 0.415      | -0.341       | -0.756       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    

Causes
------

Every failing group is the label pass's loop: the upper window, the label
state and supply, the label pass and the event output. Cells take 7.0 to
7.7 ns over some 50 stages, of which a dozen are buffers and inverter pairs
that repair put on the loop's nets, and wires 0.03 to 0.18 ns. The skew of
0.28 to 0.48 ns is mostly the derating of the clock paths below the point
where launch and capture part (5% early against 5% late over some 2 ns of
tree); the common path gives 0.13 to 0.19 ns of it back. With the skew
taken away the worst path would still miss by 0.20 ns at sign-off, so the
loop's depth sets the cycle and the clock adds to it.

The flow's 0.29 ns against sign-off came from the cells' Liberty. The
layout stages read the kit's own copy, a later revision (0.1.4) than the
kit flow's copy (0.1.3) that sign-off reads. On the flow's own extraction
of run 53, OpenSTA read -0.869 ns with the former and -0.589 ns with the
latter, and sign-off read -0.579 ns on its own extraction: the extraction,
the derates and the clock agree within 10 ps.

The routed repair did not make setup worse. The route stage read its
figure on the kit's nominal extraction rules and the repair on the slow
corner's (capacitance 12% over): the repair found the layout at -0.923 ns
and left it at -0.869 ns.

Fixes
-----

All of the following went into run 54:

- Every layout stage and synthesis read the kit flow's cell Liberty.
- Synthesis builds the paths into the labeler with 0.9 ns in hand and at
  high effort. On run 53's RTL the estimate's slack on the labeler rose by
  0.65 ns (0.15 ns with a margin of 0.6 ns at the default effort), with
  195,198 cells against 196,427.
- Each stage repairs to a margin that covers what the later stages took in
  run 53: placement 0.9 ns (the trees 0.23, the global routes 0.34 and
  routing on the slow rules 0.37 ns), the clock tree stage 0.7 ns and the
  global routes 0.4 ns. The repair reaches what it can; only the labeler
  lies this close to the period.
- The tree builder keeps its skew within 0.25 ns (0.4 before).
- The routed figures use each corner's extraction rules, and the routed
  repair checks that it ends no worse than it began.

Results
-------

Setup of core_clk at slow, in ns. Run 53's flow figures are on the kit's
Liberty, run 54's on the kit flow's. The placement row is the loop's own
worst path, timed again on the kit flow's Liberty for both runs.

+-----------------------------+----------+----------+
| Stage                       | Run 53   | Run 54   |
+=============================+==========+==========+
| Placement, the loop         | +0.27    | +0.55    |
+-----------------------------+----------+----------+
| Clock trees and hold repair | -0.213   | +0.238   |
+-----------------------------+----------+----------+
| Global route                | -0.553   | +0.075   |
+-----------------------------+----------+----------+
| Route                       | -0.683   | -0.210   |
+-----------------------------+----------+----------+
| Routed repair               | -0.869   | -0.177   |
+-----------------------------+----------+----------+
| Sign-off                    | -0.579   | -0.138   |
+-----------------------------+----------+----------+

Global routing left 5 gcells over the reserve (run 53: 13). The layout
holds 254,127 instances without fill and 4.265 mm2 of standard cells. The
sign-off command's slack check (``--only slack,electrical``, 15 minutes at
4 jobs) read setup -0.138 ns on 61 endpoints, from the supply's pending
flags and the window's first beat into the pass's label registers, and
hold +0.016 ns at fast on a scan path of the run queue. Its path table:

::

    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | Launch unit        | Capture unit       | Ends | Failing | Worst (ns) | Skew (ns) | Wire (ns) | Cells (ns) | Stages | Other (ns) | No skew (ns) | No wire (ns) |
    +====================+====================+======+=========+============+===========+===========+============+========+============+==============+==============+
    | u_labeler.u_state  | u_labeler.u_pass   | 50   | 24      | -0.138     | +0.217    | 0.124     | 6.899      | 54.1   | 0.455      | +0.084       | -0.012       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_window | u_labeler.u_pass   | 56   | 31      | -0.135     | +0.357    | 0.131     | 6.796      | 51.3   | 0.422      | +0.244       | -0.016       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_state  | u_labeler.u_events | 61   | 6       | -0.016     | +0.333    | 0.112     | 6.720      | 55.8   | 0.477      | +0.321       | +0.096       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_state  | u_labeler.u_window | 29   | 0       | +0.046     | +0.310    | 0.098     | 6.787      | 55.2   | 0.417      | +0.346       | +0.141       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    | u_labeler.u_window | u_labeler.u_window | 4    | 0       | +0.046     | +0.362    | 0.115     | 6.721      | 55.5   | 0.429      | +0.409       | +0.164       |
    +--------------------+--------------------+------+---------+------------+-----------+-----------+------------+--------+------------+--------------+--------------+
    

Skew now takes 0.22 to 0.36 ns of the two failing groups, and their slack
without it is positive. The registers at the start of these paths have
inputs with 1.3 ns (pending flags) and 0.05 ns (first beat) in hand, and
the label registers at their end have outputs with 0.6 ns and more.
