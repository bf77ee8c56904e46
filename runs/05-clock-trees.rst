.. ==========================================================================
.. 05-clock-trees.rst
.. Clock trees with the regional gates held at the root
.. ==========================================================================

Run 05: clock trees within the insertion limit
==============================================

This run is the clock tree stage of commit ec88d98 on the placed database
of the netlist of commit 8002fb7, at 4 threads in build/flow11.

Cause
-----

The first trees put the label region at 2.93 to 3.09 ns of insertion, over
the 3.0 ns limit, and the rest of core_clk followed it within the tree
builder's skew bound. Tracing the latest label flop showed that the tree
builder had moved the three regional gates from the root to the middle of
their regions, up to 1.3 mm from the port. One unbuffered net then fed all
three, and the label gate saw a 0.37 ns slew, 0.61 ns after the clock edge,
against about 0.35 ns in the plan. The leaves used the smallest buffer at
0.19 ns a stage.

Fix
---

The gates are locked at the root and made untouchable while the tree is
built, then freed for legalization, and the tree uses only the 8 and 16
drive buffers. Placing the run queue's pair gates at the middle of their
flops as well was tried and gave no gain (label 2.91 ns, morph 3.00 ns),
so it was dropped. The tree builder's own evening of the tree lowered the
latest morph flops by 22 ps but raised the label region by 70 ps, and was
dropped too.

The following table gives the stage's report (reports/cts_clocks.txt),
late arrival at slow with 5% OCV, before and after.

============ ================ ================ ============ ============
Region       Before (ns)      After (ns)       Skew before  Skew after
============ ================ ================ ============ ============
morph        2.584 to 2.844   2.632 to 2.908   0.261        0.275
label        2.931 to 3.087   2.689 to 2.868   0.156        0.179
accum        2.515 to 2.562   2.685 to 2.717   0.047        0.033
control      2.852 to 2.946   2.719 to 2.867   0.094        0.148
pix_clk      1.275 to 1.294   1.248 to 1.262   0.018        0.014
hclk         1.323 to 1.334   1.259 to 1.266   0.010        0.007
============ ================ ================ ============ ============

Skew across core_clk fell from 0.572 to 0.276 ns. The label gate stands one
buffer from the port and the morph and accum gates two. Each macro is
clocked 0.014 to 0.149 ns ahead of its capture flops (the least at
line_d1). The tree took 11,081 buffers on core_clk, 192 on pix_clk and 60
on hclk, and the stage's setup repair left core_clk at +0.08 ns.

Check
-----

scripts/check_clocks.py holds the report to the clock targets. It passes
on this run and fails on the report from before the fix, which is kept as
tests/cases/cts_clocks_label_late.txt::

    FAIL label insertion ns                              3.087 <=    3.000
    clock check: FAIL

Not checked here: clock slew at the typical corner, which sign-off judges,
and the trees after routing, which run 09 measures.
