.. ==========================================================================
.. 30-signoff-final.rst
.. Final layout of the changed RTL and the whole sign-off run
.. ==========================================================================

Run 30: final layout and sign-off
=================================

This run is ``make FLOW_DIR=build/flow gds`` with 8 threads at commit
ce006e2, followed by ``signoff run signoff/hessian_bdet.toml -D
flow=build/flow --record -j 8`` (53 minutes), the project's own checks, the
equivalence check of the final netlist and ``make handoff`` with its port
and model checks, all on that folder. The layout is the one of run 27 (the
same DEF), built again in the flow's own folder.

A first start of the sign-off run on this layout was ended by the machine's
memory limit after 18 minutes, while the hand-off sessions and the DRC of
the kit's extra rules ran beside it. The run below had the equivalence
check and a CI run of a clean clone beside it, and two starts of that DRC,
each stopped when free memory fell low.

Changes against run 20
----------------------

The RTL holds the table combiner change after freeze (commit 528beb9), the
bench has the comb lines, the stretches of review case R24 and the exact
line-cycle check of the joins at pixel 1, and the resets run starts from
random register contents. The floorplan raises the shares of channels B to
D by a fifth (run 27), the equivalence table's capture flops are held at
their pins (run 25), and the clock stage moves a macro up its tree while it
leads its capture flops by less than 0.05 ns. The sign-off configuration
plants nine faults in the project's own checks.

Result
------

The command's verdict, from its report:

::

    PASS  slack        42 of 42 items passed, 583 s
    PASS  clocks       16 of 16 items passed, 1081 s
    PASS  mutants      2 of 2 items passed, 2794 s
    PASS  gatesim      24 of 24 items passed, 2892 s
    PASS  rtl          7 of 7 items passed, 3184 s
            note: not a full proof: 84 of 89688 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2655 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 34 s
    SIGNOFF PASS hessian_bdet: 30 passed; not applicable: frozen, rebuilt, levels, record

The following table gives the main figures (sign-off's unless marked flow).

================================== =========================================
Item                               Run 30
================================== =========================================
setup, func, slow                  +0.290 ns (SRAM read of line_e3)
recovery, func, slow               +0.581 ns (flow +0.146 ns on this path)
hold, func and shift, fast         +0.077 ns (flow +0.086 ns)
removal, shift, fast               +0.106 ns
port skew, shift, slow             0.299 ns against 1.2 ns
clock pin slew, typical            41 ps against 150 ps
IR drop                            0.089% VDD, 0.072% VSS
power, workload, typical           228.4 mW
idle over full load (own check)    10.90%
mutants                            30 of 30 (1 proved equivalent), 20 of 20
coverage                           99.1% lines, 98.2% branches
synthesized cells                  155,085
layout instances without fill      200,550 (first given as 197,586, the count at global routing)
standard-cell area                 3.478 mm2 (sign-off), 62.4% of the free
                                   core placed
global route                       7 gcells over the track reserve (flow)
router violations                  0 (flow and sign-off)
================================== =========================================

The flow's worst slack at slow is the reset recovery path from the core
reset synchronizer to accum_en through the reset buffer tree, +0.146 ns,
which sign-off puts at +0.581 ns. The flow is therefore 0.14 to 0.43 ns
pessimistic at slow, more than the 0.08 ns that run 19 reached. The path
was not studied further.

The project's own checks passed, except the line budget, whose joins and
worst cases fail as listed in signoff/pending:

::

    XCHECK PASS
    XCHECK PASS
    SCAN SHIFT PASS
    IDLE POWER PASS
    floorplan check: PASS
    clock check: PASS
    line-budget: worst: lines 261 to 279 took 1328.80 cycles a line
    line-budget: joins: lines 13 to 30 took 1342.42 cycles a line
    LINE BUDGET FAIL

The clock check of the routed repair gives core_clk 2.436 to 2.780 ns,
region skew up to 0.305 ns and 0.344 ns across, pix_clk 2.312 to 2.363 ns
and hclk 2.285 to 2.297 ns, with 91.7% of the core_clk flops gated. The
final netlist is equivalent to the RTL (the equivalence checker, 59 s). The hand-off port
check passes (stand-alone constraints within 1 ps of the block's own), and
the model check fails on one AHB hold arc at slow, 27 ps above the netlist's
against 25 ps, on the safe side.

The figures were written to runs/signoff.csv by ``--record``. Not run here:
the kit's extra DRC rules and density, and any check inside the SRAMs,
which DRC and LVS take as black boxes.
