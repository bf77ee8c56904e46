.. ==========================================================================
.. 31-release.rst
.. Release run from a clean clone
.. ==========================================================================

Run 31: release 1.0
===================

This run is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 99afcee, with its build folder empty at the start, on 8 threads and
8 sign-off jobs. It rebuilt the layout from the RTL, ran the sign-off
command's release run and then the project's own checks. It took 61 minutes
29 seconds of wall time.

The flow gave the DEF of run 30 byte for byte. The GDS differs from run
30's only in the dates of its library and cell records. The command's
verdict, from its output:

::

    PASS  slack        42 of 42 items passed, 540 s
    PASS  clocks       16 of 16 items passed, 1350 s
    PASS  drc          3 of 3 items passed, 2341 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 3160 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 20 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hessian_bdet: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal run 30's (setup +0.290 ns, hold +0.077 ns, 228.35 mW,
155,085 synthesized cells), and the record check found all twenty within
2% of runs/signoff.csv. The own checks gave:

::

    floorplan check: PASS
    clock check: PASS
    layer check: PASS
    XCHECK PASS
    XCHECK PASS
    SCAN SHIFT PASS
    idle over full load: 10.90% (limit 15%)
    IDLE POWER PASS
    line-budget: comb: lines 10 to 28 took 1025.09 cycles a line
    line-budget: worst: lines 261 to 279 took 1328.80 cycles a line
    line-budget: joins: lines 13 to 30 took 1342.42 cycles a line
    LINE BUDGET FAIL

make signoff therefore ended with exit status 2 on the listed line budget
miss, and the block is not signed off. The kit's extra DRC rules are not
part of a release run of this size, and ran in a configuration of their own
(signoff/hessian_bdet_drc.toml) on run 30's GDS.
