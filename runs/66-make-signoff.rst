.. ==========================================================================
.. 66-make-signoff.rst
.. make signoff of commit 57dc1a6: SIGNOFF PASS
.. ==========================================================================

Run 66: make signoff of commit 57dc1a6
======================================

Run 66 is ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads from commit
57dc1a6, with tb/pending empty and the sign-off command at 4 parallel
jobs. It ran in the build folder of run 63, whose stages up to the route
carry the same inputs at this commit, so only the routed repair (its
shift-mode hold step and its main step) and the GDS merge were redone,
since the repair's script had changed (commit 3b1acc6). The final DEF equals run 65's byte for byte (MD5
ef032c1fd41f47732e826f6c01d1a376), so its flow figures are run 65's. The
sign-off command took 155 minutes. The machine's memory in use peaked at
42.8 GB of 47 GB, with the hand-off views written beside it, and a swap
file of 24 GB stood by as a guard and was not used.

Sign-off
--------

The verdict was ``SIGNOFF PASS``: 30 checks passed, and frozen, rebuilt,
levels and record were not applicable (the record wrote its 18 figures to
runs/signoff.csv). Its lines::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  bench        17 of 17 items passed
    PASS  crossings    11 of 11 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  power        5 of 5 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          22 of 22 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       11 of 11 items passed
    SIGNOFF PASS hessian_bdet: 30 passed; not applicable: frozen,
         rebuilt, levels, record

Worst slack of its timing reports, in the functional mode: setup +0.094
ns at slow, +2.865 ns typical, +3.365 ns fast; hold +0.078 ns at fast,
+0.163 ns typical, +0.302 ns slow. In the shift mode: setup +20.76 ns at
slow; hold +0.078 ns at fast. Coverage 98.9% of lines and 97.8% of
branches; mutants 28 of 30 caught (19 of 20 in control logic); static IR
drop 0.41%; 261,840 placed cells and 4.315 mm2 of standard cells.

Against run 63's record, setup at slow moved from +0.079 to +0.094 ns
with the split clock nets; the cell area, the power (267.62 to 267.66 mW)
and the wire length moved by less than 0.02%.

Own checks
----------

The project's own checks of make signoff all passed, with run 65's
figures on the same layout: floorplan and scan (64.0% of the free core,
channels 63.6 to 68.5%), clocks (clock tree stage and final layout, every
macro clock pin counted: core_clk 2.442 to 2.859 ns, skew 0.416 ns across),
layers (no TopMetal2), the report stage (setup +0.024 ns at slow, hold
+0.081 ns at fast), the four-state check on the RTL and on the final
netlist (eight seeds each), the chain check on the final DEF and the shift
through all 32 chains of the final netlist, idle power 9.02% (13.572 of
150.438 mW, typical) and the line budget (comb 1,025.09, worst 1,088.22,
joins 1,088.11 cycles a line). make signoff took 168 minutes in all.

Hand-off
--------

``make HANDOFF_RUN=66 handoff handoff-port-check handoff-model-check``
wrote the views into a folder of their own beside the sign-off run. The
stand-alone constraints agree with the block's own within 1 ps in both
modes at both corners. The timing model check failed on three of 562
arcs at slow, each by a few picoseconds over its 25 ps limit and each on the
pessimistic side::

    scan     late       32     7.096     7.090     0.040
    scan     early      32     3.414     3.412    -0.028
    camera   setup      66     0.873     0.874     0.025

scan_out[24] is driven by the last flop of its chain in the labeler's
area store, whose output feeds a buffer with five loads (0.27 pF, 0.87 ns
slew at slow) and four inverters to the port. The model gives its
clock-to-output 40 ps later and, for hold, 28 ps earlier than the
netlist, so both arcs ask more of the chip than the block needs.
cam_run_data[27]'s model asks 25.3 ps more setup than the netlist. No
arc is found in one view only, and the fast models lie within 7 ps.
Since ``make handoff-doc`` needs the model check to pass, its script
(scripts/handoff_doc.py) was run alone with the target's arguments, and
the integration notes carry the tables of these views.

No change followed from this run. The release run from a clean clone
with ``SIGNOFF_FLAGS=--release`` has not been made.
