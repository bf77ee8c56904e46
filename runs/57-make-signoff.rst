.. ==========================================================================
.. 57-make-signoff.rst
.. make signoff of the closing flow, cut short by a full disk
.. ==========================================================================

Run 57: make signoff of the closing flow
========================================

Run 57 is ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads from commit
8aade41, with an empty flow folder and the sign-off command at 4 parallel
jobs. tb/pending held no row while it ran. The flow took 17 minutes to GDS
and built run 56's final DEF byte for byte (MD5
3eec6acf6eec13e1fc0bf770a69fa40f), so its flow figures are run 56's.

Sign-off
--------

The sign-off command's whole run passed 19 checks and had two not
applicable, then ended 4,533 s in, when the machine's disk filled with the
folders of earlier runs: its ir and mutants checks stopped with
``OSError(28, 'No space left on device')``, the drc and macros checks still
passed, and the run ended before it wrote its report or the record. Its
lines::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        17 of 17 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  lvs          11 of 11 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    ERROR ir           1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  macros       11 of 11 items passed

The worst slack of its timing reports (``timing/MODE/CORNER``): setup
+0.024 ns at slow (functional), +2.808 ns typical and +3.276 ns fast, shift
+20.69 ns; hold +0.055 ns at fast, +0.138 ns typical and +0.264 ns slow, in
both modes. The machine's memory in use peaked at 36.4 GB of 47 GB, during
the extraction and timing of the corners.

After the folders of earlier runs were removed, the checks that the whole
run had not finished ran again alone on the same layout, at 4 jobs, into
their own folder::

    signoff run signoff/hessian_bdet.toml -D flow=build/flow -j 4 \
        --only ir,mutants,gatesim,rtl,routing,clocks,sdc,constrained,exceptions,levels,goals,faults,record \
        --out build/signoff/run57b

Its results::

    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          22 of 22 items passed
    PASS  ir           2 of 2 items passed (VDD 0.35%, VSS 0.28%)
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed

It was stopped at the session's end (6,747 s in), before mutants, levels,
goals, faults and record ended.
Those five checks are therefore unjudged on this layout, and no whole run
has given its verdict. The record stays release 1.2's (tb/pending).

Own checks
----------

The rest of ``make signoff`` ran after the disk was freed: the floorplan
and scan check, the clock check on the clock tree stage's and the final
layout's reports, the layer check, the report stage, the reset X check on
the RTL and the placed netlist, the scan shift through all 32 chains, idle
power and the line budget all passed (17 minutes).

+------------------------------+----------------------------------------------+
| Check                        | Result                                       |
+==============================+==============================================+
| Report stage, slow and fast  | setup +0.057 ns at slow, hold +0.055 ns at   |
|                              | fast                                         |
+------------------------------+----------------------------------------------+
| Clocks, clock tree stage     | core_clk insertion 2.776 to 3.000 ns, skew   |
|                              | 0.039 to 0.296 ns per region                 |
+------------------------------+----------------------------------------------+
| Clocks, final layout         | core_clk insertion 2.541 to 2.935 ns, skew   |
|                              | 0.051 to 0.466 ns per region, 0.466 ns       |
|                              | across; pix_clk 2.465 and 0.078 ns; hclk     |
|                              | 2.325 and 0.031 ns; 92.8% gated              |
+------------------------------+----------------------------------------------+
| Idle power                   | 8.34% of full load (12.60 mW against 151.08  |
|                              | mW at typical)                               |
+------------------------------+----------------------------------------------+
| Line budget                  | comb 1,025.09, worst 1,088.22, joins         |
|                              | 1,088.11 cycles a line                       |
+------------------------------+----------------------------------------------+

The label region's insertion reads 3.000 ns after the trees, at its limit,
and 2.935 ns on the final layout; its skew of 0.466 ns holds the useful skew
of the label pass's registers.

.. image:: images/57-congestion.png
   :width: 600

The global route's congestion map is empty: no gcell over the reserve.
