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
05   clock trees, gates at root   cts       +0.08     0         -0.92  \-       \-    189,446 i    3.354
06   hold repair                  hold      +0.076    0         +0.038 \-       \-    191,217 i    3.379
07   global route                 groute    -0.029    -0.029    +0.031 2,348    \-    199,263 i    3.443
08   detailed route               route     +0.179    0         +0.041 \-       0     199,263 i    3.443
09   clean clone, routed repair   eco       +0.103    0         +0.068 3,604    0     197,999 i    3.433
10   15% reserve on Metal4, 5     eco       +0.183    0         +0.061 775      0     196,284 i    3.419
11   hold repair in shift mode    eco       +0.114    0         +0.071 787      0     198,684 i    3.435
12   sign-off command, whole      sign-off  -0.053 s  -0.053 s  -0.88s 787      0     198,684 i    3.435
==== ============================ ========= ========= ========= ====== ======== ===== ============ =========================

Figures marked s are the sign-off command's own, with its extraction; run
12's hold figure is the shift mode's at slow. Figures marked e are the synthesis tool's estimate of the placed design,
before any repair. Cell counts marked i are the layout's instances, with
the macros and the buffers of the trees and repairs and without fill. Hold
is core_clk's worst slack at the fast corner, and overflow counts the
gcells over the capacity that the global router's track reserve leaves.
Run 03 used a trial outline of 3,220 x 2,480 um and ideal clocks; its
overflow figure comes from a global route that was not part of the flow.
Runs 05 to 08 used the netlist of commit 8002fb7, and runs 09 to 11 the
RTL of commit 4131dab. Sign-off's own slack check on the final layouts of
runs 10 and 11 is given in run 11.
