.. ==========================================================================
.. README.rst
.. Table of the block's runs
.. ==========================================================================

Runs of hessian_bdet
====================

Every run that decided something is listed below and has a short record
beside this file. Slack figures are for core_clk at the slow corner with 5%
OCV and the specification's uncertainty; pix_clk and hclk are named where
they fail. A dash marks a figure that the run did not reach.

==== ============================ ========= ========= ========= ====== ======== ===== ============ =========================
Run  Purpose                      Stage     WNS (ns)  TNS (ns)  Hold   Overflow DRC   Cells        Std-cell area (mm2)
==== ============================ ========= ========= ========= ====== ======== ===== ============ =========================
01   first synthesis, width 63    synthesis -10.22 e  \-        \-     \-       \-    173,477      2.95
02   width set to 15              synthesis -9.52 e   \-        \-     \-       \-    136,168      2.35
03   trial placement, width 63    placement -1.358    -974      \-     0        \-    173,477      3.69 placed
04   placement, width 15          placement +0.293    0         \-     \-       \-    155,658      3.09 placed
==== ============================ ========= ========= ========= ====== ======== ===== ============ =========================

Figures marked e are the synthesis tool's estimate of the placed design,
before any repair. Run 03 used a trial outline of 3,220 x 2,480 um and ideal
clocks; its overflow figure comes from a global route that was not part of
the flow.
