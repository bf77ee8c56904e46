.. ==========================================================================
.. 20-signoff-pass.rst
.. Final layout of the frozen RTL and the whole sign-off run
.. ==========================================================================

Run 20: final layout and sign-off
=================================

This run is ``make FLOW_DIR=build/flow20 gds`` from synthesis with 8 threads
at commit 256d922 (the frozen RTL of commit 228f30c), followed by ``signoff
run signoff/hessian_bdet.toml -D flow=build/flow20 --record -j 8`` (53
minutes), the project's own checks (``make own-checks``, ``check-floorplan``,
``check-clocks`` and ``line-budget``) and ``make handoff``, all on that
folder. The flow took 297 s from synthesis to the GDS.

Changes against run 19
----------------------

The masker's run buffer entries are registers of their own inside the
generate loop, so the RTL reader keeps no memory cell, and design.json
marks ahb_hresetn as an asynchronous reset of the registers (run 19's rtl
miss). The macro area row left the pending list.

Result
------

The command's verdict, from its report:

::

    PASS  slack        42 of 42 items passed, 637 s
    PASS  clocks       16 of 16 items passed, 1322 s
    PASS  gatesim      24 of 24 items passed, 2834 s
    PASS  mutants      2 of 2 items passed, 2785 s
    PASS  rtl          7 of 7 items passed, 3160 s
            note: not a full proof: 84 of 89268 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2006 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS hessian_bdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The following table gives the main figures (sign-off's unless marked flow).

================================== =========================================
Item                               Run 20
================================== =========================================
setup, func, slow                  +0.183 ns (flow +0.102 ns)
hold, func and shift, fast         +0.066 ns (flow +0.083 ns)
removal, shift, fast               +0.221 ns
port skew, shift, slow             0.187 ns against 1.2 ns
clock pin slew, typical            37 ps against 150 ps
IR drop                            0.081% VDD, 0.082% VSS
power, workload, typical           227 mW
idle over full load (own check)    10.48%
mutants                            30 of 30 (1 proved equivalent), 20 of 20
coverage                           98.9% lines, 97.8% branches
synthesized cells                  151,699
layout instances without fill      195,282
standard-cell area                 3.425 mm2, 61.9% of the free core placed
global route                       170 gcells over the track reserve (flow)
router violations                  0 (flow and sign-off)
================================== =========================================

The project's own checks passed, except the comb case's line budget, which
fails as listed in signoff/pending:

::

    XCHECK PASS
    XCHECK PASS
    SCAN SHIFT PASS
    idle over full load: 10.48% (limit 15%)
    IDLE POWER PASS
    floorplan check: PASS
    clock check: PASS
    line-budget: lines 10 to 28 took 1264.88 cycles a line
    LINE BUDGET FAIL

The figures were written to runs/signoff.csv by ``--record``. The remaining
global-route excess lies in channels C and D (images/20-congestion.png), none
over the full track count, and detailed routing cleared it. Not run: the
kit's extra DRC rules and density, and any check inside the SRAMs, which
DRC and LVS take as black boxes.
