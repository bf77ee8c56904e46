.. ==========================================================================
.. 11-shift-hold.rst
.. Hold repair in the shift mode and sign-off slack of the final layout
.. ==========================================================================

Run 11: hold in the shift mode
==============================

This run is ``make ci-flow``, ``make gds`` and ``signoff run --only slack``
(3 cores) at commit 3bb92fa in a clean clone with an empty home folder and
8 threads. The flow took 590 s through the routed repair and every check.

Cause
-----

Sign-off's slack check on the final layout of run 10 passed the functional
mode at all three corners, and failed the shift mode on hold. The
following lines are from its report.

::

    fail hold/shift/slow_1p08V_125C: -1.119 ns (at least 0), u_input_stage.u_pix_fifo.wr_gray[3]$_DFFE_PN0P_/Q
         to u_input_stage.u_pix_fifo.u_wr_gray_sync.sync_stage1[3]$_DFF_PN0_/D; 184 of 56606 endpoints miss
    fail output_hold/shift/slow_1p08V_125C: -0.65906 ns (at least 0), u_regs.ahb_hresp$_DFF_PN0_/Q to ahb_hresp;
         35 of 133 endpoints miss

In shift mode scan_clk enters on all three clock ports, so the crossings
between the clock domains and the paths to the ports are timed for hold
against one clock. The core_clk tree is about 1.3 ns deeper than those of
pix_clk and hclk, so a crossing launched on pix_clk reaches a core_clk
synchronizer well before its clock. The flow had repaired hold with the
functional constraints only.

Fix
---

The hold stage runs a second repair with the shift constraints and 0.05 ns
of margin, after the functional one. It found 338 endpoints and inserted
657 buffers, and met shift hold at both corners (scan_clk +0.208 ns at
slow, +0.050 ns at fast on placement estimates).

The buffers slowed one erosion row's path from span_select to edge_part,
which the global route left at -0.796 ns and detailed routing at
-0.327 ns; the routed repair mended it in one round. The following table
gives the final layout's figures from the flow, functional mode (ns).

================== ============== ============== ==============
Clock              Setup slow     Hold slow      Hold fast
================== ============== ============== ==============
core_clk           +0.114         +0.230         +0.071
pix_clk            +2.439         +0.317         +0.090
hclk               +5.869         +0.472         +0.149
================== ============== ============== ==============

There are no router violations, unrouted nets or antenna violations, the
SRAM inputs keep their extra 0.1 ns of hold with 0.058 ns to spare, and
global routing left 787 gcells over the reserved capacity. On the final
layout core_clk's insertion is 2.351 to 2.603 ns in morph, 2.338 to 2.624
in label, 2.321 to 2.422 in accum and 2.441 to 2.616 in control, with
0.303 ns of skew across the domain; pix_clk is at 1.144 to 1.175 ns and
hclk at 1.113 to 1.130 ns.

Sign-off
--------

Sign-off's slack check on this final layout, with its own extraction,
passed 37 of 42 items and failed these.

::

    fail setup/func/slow_1p08V_125C: -0.053133 ns (at least 0), u_run_queue.read_address[7]$_DFF_P_/Q
         to u_labeler.u_walker.word_hold[25]$_DFF_P_/D; 1 of 57698 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.88189 ns (at least 0), u_input_stage.u_pix_fifo.storage[7][20]$_DFFE_PP_/Q
         to u_input_stage.u_masker.in_data[20]$_DFFE_PN0P_/D; 21 of 56606 endpoints miss
    fail removal/shift/fast_1p32V_m40C: -0.022471 ns (at least 0), pix_rst_n
         to u_clock_ctrl.u_pix_rst_core.stage[1]$_DFF_PN0_/RESET_B; 2 of 10745 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.49686 ns (at least 0), u_input_stage.u_pix_fifo.storage[15][22]$_DFFE_PP_/Q
         to u_input_stage.u_masker.in_data[22]$_DFFE_PN0P_/D; 26 of 56606 endpoints miss

The shift-mode hold misses fell from 184 to 21 at slow and the output hold
misses are gone. What is left in shift mode is the pixel FIFO's storage
read into the masker and the pixel reset's synchronizer, which the hold
stage had repaired on placement estimates; the later stages repair in the
functional mode alone, and the one-endpoint functional setup miss is the
difference between the flow's nominal extraction (+0.114 ns) and
sign-off's slow-corner wires. Neither was repaired in this run: a shift-mode
hold pass and a setup margin in the routed repair are the next steps.

The following table compares sign-off's worst slack on the final layouts
of runs 10 and 11 (ns).

============================ ============== ==============
Check                        Run 10         Run 11
============================ ============== ==============
setup, func, slow            +0.082         -0.053 (1)
hold, func, fast             +0.060         +0.045
hold, shift, slow            -1.119 (184)   -0.882 (21)
output hold, shift, slow     -0.659 (35)    met
removal, shift, fast         met            -0.022 (2)
============================ ============== ==============

The layout has 198,684 instances, 177,585 fill cells and 3.435 mm2 of
standard cells, and its GDS merge left no cell empty. Not checked: DRC and
LVS of the GDS, static IR drop, power, and sign-off's other checks.
