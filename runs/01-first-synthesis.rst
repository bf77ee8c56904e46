.. ==========================================================================
.. 01-first-synthesis.rst
.. First synthesis at the planned row width
.. ==========================================================================

Run 01: first synthesis at MAX_ROW_WIDTH 63
===========================================

The whole RTL was synthesized at the slow corner with all fifteen SRAM
macros, registers kept as written and the functional constraints. The result
was 173,477 cells, 34,198 of them registers, and 5.094 mm2 including
2.144 mm2 of macros.

The following table gives the cells of each unit.

=============== ======== ===================
Unit            Cells    Logic area (mm2)
=============== ======== ===================
row units (14)  68,300   1.00
labeler         53,182   0.77
run_queue       16,739   0.49
accum           14,599   0.24
input_stage     13,375   0.24
line delays     5,640
morph glue      4,448
regs            2,001
=============== ======== ===================

The row units alone follow the sizing parameter, at about 2,050 cells for a
width of 15 and 4,880 for 63. The logic outside them came to about 105,000
cells, as much as the whole planned block, so no width within the accepted
range reaches the planned count. The synthesis estimate missed core_clk by
10.2 ns on the labeler's search over the 256 label states, a chain of
57 levels, which the RTL has to break up.

Decision: MAX_ROW_WIDTH is set to 15, the value nearest to the planned
105,000 instances (run 02).
