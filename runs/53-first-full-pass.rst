.. ==========================================================================
.. 53-first-full-pass.rst
.. First full pass of the labeler at one beat a cycle
.. ==========================================================================

Run 53: first full pass of the labeler at one beat a cycle
==========================================================

The RTL of commit 2049a7b, frozen with this run, went through make signoff
at 8 threads in the outline of 3,380 x 2,600 um::

    make signoff THREADS=8

The flow took 11 minutes to GDS. The sign-off command ran out of memory
after its slack check, with the whole machine's 47 GB taken (its own
process held 23.6 GB when the kernel ended it), and make went on with the
project's own checks. The command was run again alone at 4 parallel jobs
on the same layout::

    signoff run signoff/hessian_bdet.toml -D flow=build/flow -j 4 --out build/signoff/hessian_bdet

The testbench cases of commit 3f34053, which the second run read, differ
from the first run's in the stretches that catch mutant survivors.

Flow
----

The stages' figures are listed below. Slack is for core_clk at slow unless
named.

+---------------+--------------+-------------+----------+-------------+
| Stage         | Setup (ns)   | Hold, fast  | Overflow | Router      |
|               |              | (ns)        |          | violations  |
+===============+==============+=============+==========+=============+
| place         | +0.014       | \-          | \-       | \-          |
+---------------+--------------+-------------+----------+-------------+
| hold          | -0.213       | +0.039      | \-       | \-          |
+---------------+--------------+-------------+----------+-------------+
| global route  | -0.553       | +0.077      | 13       | \-          |
+---------------+--------------+-------------+----------+-------------+
| route         | -0.683       | +0.039      | \-       | 0           |
+---------------+--------------+-------------+----------+-------------+
| eco           | -0.869       | +0.101      | \-       | 0           |
+---------------+--------------+-------------+----------+-------------+

The layout holds 252,193 instances without fill and 4.224 mm2 of standard
cells. Placement used 61.8% of the free core, channels A to E 61.9 to 65.6%.
The line areas' registers lie again along the core's west side, as in run
51, but global routing left only 13 gcells over the reserve, against run
51's 2,585, with the label pass of commit 59cb971.

The routed repair's worst path runs from the upper window's beat registers
through the label pass into its registers::

    u_labeler.u_window.beats[0][84] -> u_labeler.u_pass.done_labels[17]
       launch clock 2.75 ns, capture clock 2.34 ns, slack -0.87 ns

The clock trees leave the window's flops 0.41 ns later than the pass's
capture flops, within the region skew limit, and the pass's own logic takes
most of the rest of the period.

Own checks
----------

The floorplan and scan check, the clock check (insertion 2.736 to 2.938 ns,
skew within 0.305 ns, 92.8% of core_clk flops gated), the layer check, the
reset X check on the RTL and on the placed netlist, the scan shift through
all 32 chains, idle power (8.56% of full load) and the line budget (comb
1,025.09, nests 1,088.22, joins 1,088.11 cycles a line) passed. The flow's
report stage read setup at slow -0.659 ns and hold at fast +0.062 ns.

Sign-off
--------

The second run took 148 minutes at 4 jobs. Its verdict::

    SIGNOFF FAIL hessian_bdet (not signed off): 28 passed; failed: slack,
    record; open: goals; not applicable: frozen, rebuilt, levels

    FAIL  slack   41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.57927 ns, u_labeler.u_window.beats[0][84]
          to u_labeler.u_pass.pix_label_q[22]; 625 of 66782 endpoints miss
    OPEN  goals   3 of 4 items passed
          fail die_area_um2: 8.788e+06 (at most 7.475e+06)
    FAIL  record  11 of 20 items passed

Every other check passed, among them the testbench on RTL and on both
netlists (24 of 24 gate-level items), coverage, mutants (the three survivors
that change no output), equivalence, DRC, LVS, IR drop (0.37% on VDD, 0.24%
on VSS), routing, antennas, clocks, the SDC checks and the faults of the own
checks (9 of 9). Sign-off's hold is +0.061 ns at fast and +0.330 ns at
slow in both modes, and its setup +2.482 ns typical, +3.125 ns fast and
+21.13 ns in shift.

The record check compares the figures with runs/signoff.csv, which holds
release 1.2's, so nine of them moved. It is renewed with ``--record`` on the
layout that closes timing. The slack, the record and the die area goal stand
in tb/pending.

The project's equivalence check of the final netlist ended undecided at its
budget of 1,800 s, twice, while the sign-off command's own equivalence check
passed. CI's flow check lists it (tb/pending).
