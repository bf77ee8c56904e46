.. ==========================================================================
.. 02-width-15.rst
.. Synthesis after setting the sizing parameter
.. ==========================================================================

Run 02: synthesis at MAX_ROW_WIDTH 15
=====================================

With MAX_ROW_WIDTH at 15 the block synthesized to 136,168 cells, 27,546 of
them registers, and 2.35 mm2 of standard cells (4.49 mm2 with the macros).
This is 30% above the planned 105,000 instances, because the logic outside
the row units is about twice its planned share (run 01). The count lies
under the 150,000 cells that the sign-off machine serves at 130 nm and under
the specification's ceiling of 210,000.

The estimate still missed core_clk by 9.5 ns on the same labeler path as in
run 01. That path is fixed in the RTL before placement figures are judged.

The width registers keep their 6-bit fields, since a width above 15 is
clamped to the largest row that the hardware builds.
