.. ==========================================================================
.. 19-corner-extraction.rst
.. Routed repair on each corner's wires, and the whole sign-off run
.. ==========================================================================

Run 19: routed repair on each corner's wires
============================================

This run is ``make FLOW_DIR=build/flow19 gds`` from run 18's routed database
with 8 threads at commit ff0c25e, then ``signoff run --only slack,clocks``
and the whole sign-off run (``signoff run -D flow=build/flow19 --record -j
8``, 45 minutes), ``make idle-power`` and ``make handoff`` on its layout.
A clean clone at commit 5b88ce6 ran ``.ci/run`` with an empty home folder in
13.5 minutes and came out with the same flow figures.

Cause
-----

Run 16 failed one functional setup path in sign-off by 0.133 ns, where the
flow read +0.189 ns on nominal wires (run 16).

Fix
---

scripts/corner_rules.py writes extraction rules of the slow and fast corners
with every capacitance 12% over and under the kit's nominal rules. The
routed repair now runs its setup pass on the slow corner's rules and its hold
passes on the fast corner's, and the reports read each corner's SPEF. On the
slow corner's wires the setup pass started at -0.250 ns and ended at
+0.241 ns, and the hold pass added 2,681 buffers on the fast corner's wires.

The following table compares the flow's figures with sign-off's on the final
layout (ns).

============================ ============== ==============
Item                         Flow           Sign-off
============================ ============== ==============
setup, func, slow            +0.137         +0.216
hold, func, fast             +0.081         +0.069
hold, shift, fast            +0.053         +0.069
port skew, shift, slow       \-             0.244
============================ ============== ==============

The flow's figures now lie within 0.08 ns of sign-off's, on the safe side
for setup. Idle power came to 10.39% of full load (12.80 mW against
123.18 mW), from 15.85% in run 12, through the masker's gates of run 17.

The whole sign-off run passed 27 checks, among them bench, gatesim (24 of
24), coverage, mutants, crossings, equiv, slack (42 of 42), clocks (16 of
16), electrical, power, ir, drc (main rules), lvs and routing. Two failed.

::

    ERROR rtl          0 of 1 items passed, 219 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/macro_area_um2: nothing fails under the pending row hessian_bdet:goals:macro_area_um2

Diagnosis. The masker's run buffer was written as one array whose entries
each had their own clock, which the RTL reader keeps as a memory cell with
64 write clocks. The mutant check could not model that cell either, so it
tried no survivor for equivalence, and one survivor stayed (a lost reset on
the first stage of the run FIFO's read-pointer synchronizer). The macro area
goal passed at 2,143,900 um2, so its pending row had to go. Run 20 writes
each entry as its own register in the generate loop, with a packed array
for the read, as the run queue's word pairs are written, and removes the
row.
