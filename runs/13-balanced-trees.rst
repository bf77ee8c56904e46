.. ==========================================================================
.. 13-balanced-trees.rst
.. Root delay of pix_clk and hclk, and the shift-mode repair after routing
.. ==========================================================================

Run 13: balanced clock trees for the shift mode
===============================================

This run is ``make FLOW_DIR=build/flow13 eco`` from run 12's placed database
with 8 threads, followed by ``signoff run --only slack,clocks -D
flow=build/flow13``. It used the changes of commits bab4b7d and c3d7fd4 to
the clock stage and the routed repair in their first form: the root delay
aimed at core_clk's mean, the gaps still 80 um, and the routed repair aimed
0.2 ns past setup, with 0.05 ns of hold margin in the shift pass and none in
the functional one. The stages from the clock trees to the routed repair
took 253 s, and the two sign-off checks 942 s.

Cause
-----

Run 12 failed 21 shift-mode hold paths (-0.882 ns), one shift-mode removal
(-0.022 ns), the shift-mode port skew (1.315 ns against 1.2 ns) and one
functional setup path (-0.053 ns). In shift mode scan_clk enters all three
clock ports, and pix_clk and hclk reached their registers after about
1.15 ns against core_clk's 2.46 ns, so every crossing from pix_clk or hclk
into core_clk raced its capture clock, and the port registers of the three
trees lay 1.3 ns apart. The functional setup miss was a run queue read that
the flow's nominal extraction put at +0.114 ns and sign-off's slow wires at
-0.053 ns.

Fix
---

The clock stage inserts buffers (sg13g2_buf_4, about 0.13 ns each) at the
root of pix_clk and hclk until their mean insertion lies within 0.065 ns of
core_clk's mean. It took ten for each clock. The shift-mode hold repair of
the hold stage then found -0.12 ns at worst and added 192 buffers, against
-1.01 ns and 657 buffers in run 12. The routed repair now starts with a
shift-mode hold pass and aims 0.2 ns past setup.

The following table gives sign-off's own figures, with its extraction, on
the final layouts of runs 12 and 13 (ns).

================================= ============== ==============
Item                              Run 12         Run 13
================================= ============== ==============
setup, func, slow                 -0.053 (1)     +0.081
hold, func, fast                  +0.045         +0.014
hold, shift, slow                 -0.882 (21)    +0.252
hold, shift, fast                 -0.497 (26)    +0.014
removal, shift, fast              -0.022 (2)     +0.020
port skew, shift, slow            1.315          0.211
================================= ============== ==============

All 45 slack items and 17 clock items passed. The four pending rows of these
misses were removed. The worst hold at the fast corner is on scan paths
into the run queue's word-pair flops (SCD pins), where the flow read
+0.056 ns, so sign-off's fast-corner wires leave about 0.04 ns less than the
flow's. Run 16 raises the routed repair's hold margin for that reason.

The flow's own figures on the final layout were core_clk setup +0.166 ns
and hold +0.056 ns at fast, pix_clk insertion 2.434 to 2.460 ns and hclk
2.423 to 2.446 ns, with no router violation. Global routing left 781 gcells
over the reserved capacity (picture in images/13-congestion.png).
