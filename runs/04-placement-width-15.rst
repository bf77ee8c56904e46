.. ==========================================================================
.. 04-placement-width-15.rst
.. Placement on the derived outline at width 15
.. ==========================================================================

Run 04: placement at MAX_ROW_WIDTH 15 on the derived outline
=============================================================

This run is the flow of commit 28b3473 in a clean clone with an empty home
folder, as CI runs it, through scan stitching and placement. It took
13 minutes in all, including the bench, coverage and mutants.

Synthesis gave 155,658 cells, 28,096 of them registers, and met the estimate
of core_clk with 0.24 ns to spare. The count rose from 136,168 in run 02
because the labeler was pipelined to remove the 57-level search over its
label states, which had missed the clock by 9.5 ns.

The outline is 3,108 x 2,391 um, derived from 3,092,325 um2 of placed cells
at 62% of the core left by the macros and their halos. Placement reached
64.6% of the free core, 73.1% with the macros. Channel E, which holds the
labeler and the accumulators, is 886 um tall, and the morphology channels
between the SRAM rows are 77 to 227 um.

The following table gives the placed slack with ideal clocks at the slow
corner with 5% OCV and the specification's uncertainty.

========= ============ ============
Clock     WNS (ns)     Failing
========= ============ ============
core_clk  +0.293       0
pix_clk   +2.692       0
hclk      +3.316       0
========= ============ ============

The thirteen 512x64 read paths had +0.354 to +0.368 ns, with each capture
flop held under its macro's output pins. The run queue's read into the
labeler had +0.420 ns and the equivalence table's +0.896 ns.

The 32 scan chains came to 29 on core_clk (921 or 922 flops), two on pix_clk
(550 and 551) and one on hclk (269). The early sign-off run passed its sdc,
constrained and exceptions checks, and the placed netlist was proved equal
to the RTL in 107 s.

Not judged in this run: clock trees, hold, routing and everything after.
