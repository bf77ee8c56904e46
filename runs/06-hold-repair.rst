.. ==========================================================================
.. 06-hold-repair.rst
.. Hold repair after the clock trees at both corners
.. ==========================================================================

Run 06: hold repair after the clock trees
=========================================

This run is the hold stage of commit 29b7f4d on the trees of run 05, at 4
threads in build/flow11. The stage took 72 s.

Cause
-----

With the trees built and the constraints read again, so that the port
budgets follow the tree, 679 endpoints missed hold with the SRAM margin
below, 296.5 ns in all. The worst was an SRAM data input
(line_e5 A_DIN[27], -1.020 ns), and the last to be repaired a scan data
input. The split between SRAM and flop endpoints was not counted.

Fix
---

Hold is repaired with scan_en free, so that the shift paths are repaired
too, and judged in the functional mode afterwards. The SRAM inputs get
0.1 ns of margin over the constraints' 0.05 ns, as a hold uncertainty on
the macro clock pins that lives in the repair session alone. The repair
inserted 1,771 buffers, and no setup pass was needed afterwards.

The following table gives the worst slack after the stage, functional
mode, with 5% OCV and the constraints' uncertainty (reports/hold_timing.txt).
No endpoint fails.

========== ============= ============= ============= =============
Clock      Setup slow    Setup fast    Hold slow     Hold fast
========== ============= ============= ============= =============
core_clk   +0.076        +2.831        +0.194        +0.038
pix_clk    +2.753        +4.088        +0.364        +0.114
hclk       +5.217        +7.590        +0.296        +0.057
========== ============= ============= ============= =============

The SRAM inputs keep their extra 0.1 ns with 0.061 ns to spare at the fast
corner. Standard-cell area went from 3.354 to 3.379 mm2.

An earlier version of the stage ran a setup pass after hold repair with
scan_en free. It found 6,607 setup misses of up to 4.2 ns at the clock
gates' test enables, which belong to the shift mode only, and resized
27,706 cells for them. Setup is now judged in the functional mode alone.

Not checked here: hold in the shift mode as its own constraints define it,
and hold on extracted wires, which run 08 reports.
