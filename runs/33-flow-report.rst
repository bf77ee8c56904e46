.. ==========================================================================
.. 33-flow-report.rst
.. The flow's timing against sign-off's, and why they differed
.. ==========================================================================

Run 33: the flow's report stage
===============================

This run is ``make -j2 flow-report`` with 8 threads on run 30's layout
(build/flow, the release 1.0 layout), at commit 6991681. It changes no
layout: the stage reads the repaired database and writes its figures to
build/flow/report/.

Cause
-----

Run 30's repair reported +0.146 ns of setup slack for core_clk at the slow
corner, on a path of the erosion combiner, where sign-off found +0.290 ns
as its worst (and +0.478 ns on that path). The flow and sign-off read the
same layout with the same constraints; two inputs differ:

- Cell Liberty. The flow reads the kit's libs.ref (sg13g2_stdcell, revision
  0.1.4); sign-off reads the kit flow's copy in its platform folder
  (revision 0.1.3). The two differ throughout their tables.
- Via resistance. The repair sessions load the kit flow's wire estimates,
  which set each via layer to a tenth of the technology LEF's resistance
  (2 against 20 ohm on Via1 to Via4), and the database keeps that for
  extraction. Sign-off sets every cut layer to the LEF's value.

Timed on the same netlist and constraints in sessions of one corner, the
erosion path took, at the slow corner:

=================================== =============== ===========
Liberty, parasitics                 path slack (ns) worst (ns)
=================================== =============== ===========
kit 0.1.4, flow's extraction        +0.146          +0.15
kit 0.1.4, sign-off's extraction    +0.241          +0.18
kit flow's 0.1.3, flow's extraction +0.377          +0.30
kit flow's 0.1.3, sign-off's        +0.478          +0.29
=================================== =============== ===========

The last row equals sign-off's own figures, so the Liberty revision makes
most of the difference (about 0.1 to 0.23 ns on this path) and the via
resistance the rest (about 0.1 ns on the path, through the capture clock's
arrival).

Fix
---

flow/report.tcl, a stage after the repair (make flow-report, also run by
make signoff), times the repaired layout as sign-off takes it: one corner a
session, the kit flow's cell Liberty, the kit's SRAM views, each cut
layer's resistance read back from the technology LEF, and the repair's
corner rules (capacitance 12% over and under nominal). The repair itself is
unchanged, so it keeps working on the newer Liberty, which is the more
pessimistic one for setup at the slow corner.

Result
------

========================= ============ ============ ===========
Figure (ns)               repair, eco  report stage sign-off
========================= ============ ============ ===========
setup core_clk slow       +0.146       +0.287       +0.290
setup core_clk fast       +3.090       +3.150       +3.193
hold core_clk slow        +0.266       +0.309       +0.307
hold core_clk fast        +0.086       +0.081       +0.077
hold pix_clk fast         +0.091       +0.118       \-
hold hclk fast            +0.114       +0.129       \-
========================= ============ ============ ===========

Sign-off's figures are run 30's worst over all clocks of the func mode.
The report stage lies within 0.004 ns of sign-off for setup at the slow
corner and hold at both, and within 0.043 ns for setup at the fast corner,
inside the 0.08 ns that run 19 reached. The repair's own view stays 0.144
ns more pessimistic for slow setup and 0.009 ns more optimistic for fast
hold than sign-off; its figures in reports/eco_figures.txt are the repair's
and no longer the flow's comparison with sign-off.

The stage stops rather than guess a cut resistance. With a copy of the
kit flow's platform folder whose technology LEF lacks Via2's RESISTANCE line
(FLOW_HOME pointed at the copy), it ended with exit 1 and "gives no
RESISTANCE for cut layer Via2" after setting Cont and Via1.

The repair stages' figure tables (flow/timing.tcl) keep the slack of the
last path group that find_timing_paths returns for a clock, not the least
over the groups; on run 30 that was the least (the core_clk group before
the asynchronous one), but the code does not ensure it. The report stage
takes the least. Run 35 mends the repair stages' tables in the same way.
