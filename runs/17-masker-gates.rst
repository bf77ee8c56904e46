.. ==========================================================================
.. 17-masker-gates.rst
.. Clock gates on the masker's run buffer for idle power
.. ==========================================================================

Run 17: idle power and the masker's run buffer
==============================================

This run is ``make FLOW_DIR=build/flow17 gds`` from synthesis with 8 threads,
with the RTL of commit f5e4fc9 on the flow of run 16. It was stopped after
placement, once the placed area had given the outline of run 18.

Cause
-----

``make idle-power`` on run 12's layout read 15.85% of full load against the
specification's 15%. A report of each instance's power from the same idle
activity, made beside the check, gave the following shares (mW, typical
corner).

=========================================== ==========
Part                                        Idle
=========================================== ==========
core_clk control branch tree                8.19
pix_clk and hclk trees                      3.24
masker (run buffer and line walker)         5.14
pixel and run FIFOs                         2.45
register block and the rest                 1.96
=========================================== ==========

The masker's run buffer holds 64 entries of 25 bits on the ungated control
branch. Every one of its 1,600 flops took the clock in every cycle, behind
an enable multiplexer, and the branch's tree drove them.

Fix
---

Each entry has its own latch-based clock gate, opened only in the cycle that
writes it, with scan_en as its test input. Synthesis gave 151,699 cells
against 155,658, since the enable multiplexers are gone. The placed area
after repair was 3,084,634 um2 (62.6% of the free core of the old outline).
The idle figure of the final layout is in run 19.
