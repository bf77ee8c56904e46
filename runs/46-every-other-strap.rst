.. ==========================================================================
.. 46-every-other-strap.rst
.. Stacks of every other strap, a limit pass in the routed repair, sign-off
.. ==========================================================================

Run 46: stacks of every other strap, SIGNOFF PASS
=================================================

This run is the flow from synthesis at 8 threads with two changes against
run 40: the supply grid (flow/grid.tcl, commit dd234ca) and a pass for the
capacitance and slew limits in the routed repair (flow/eco.tcl, commit
3015c3f), and then ``make signoff SIGNOFF_FLAGS=--record``, which renewed
runs/signoff.csv. The RTL, constraints and every other stage are as in run
40. It was first tried from synthesis to global route in a scratch folder
(the trial of the grid that runs 44 and 45 lead to), with the same
floorplan byte for byte.

Cause
-----

Runs 44 and 45 left one to three gcells over the reserve, one track each,
wherever they moved them: below the macros' pin edges and beside their
lower corners, where a channel's wires fan out or turn, and about half in
a strap's column. No change at the macros alone reached zero without
taking the drop on the rails up about twentyfold. Run 40 had halved the
stacks everywhere by halving the straps and taken the count from 7 to 2.

Change
------

Grid: each piece of rail that crosses three or more straps of its net
keeps the stacks of every other one, and the next rail of the net those of
the others. Each rail is then fed every 200 um, from straps 100 um apart in
turn, and each strap's column keeps half its stacks; pieces in the gaps
between macros and beside them keep all theirs. VDD keeps 3,543 of 6,550
stacks and VSS 3,547 of 6,589. The grid stage fails if a piece of rail is
left without a stack; with alternation on every piece, gaps included, it
failed as it should (251 pieces without a stack, in a scratch folder from
commit 8b085b8). The global router's original resources grew by 2.2% on
Metal2 and Metal4, 0.4% on Metal3 and 1.0% on Metal5 against run 40.

The router writes its congestion report only when gcells are over the
reserve, so the global route stage now deletes the report before each
route and counts an absent report as none over; before, the trial's stage
stopped there, as run 44's 90 um band had.

Limit pass: the first ``make signoff`` of this layout failed the
electrical check in both modes at the slow corner, with one pin over its
capacitance limit: the port buffer of scan_in[8] (input51359, a buf_1)
drives the 940 um wire to its chain's first flop, 301.5 fF against 300 in
sign-off's extraction, where the flow's extraction read 290.6 fF. That run
was stopped after the IR drop check, with every other check up to it
passed (static drop 0.40% on VDD, 0.30% on VSS). The routed repair now
extracts each corner again after its timing repairs and runs the design
repair with a tenth of margin on capacitance and slew, scan_en free,
inside an incremental routing session. The buffer became a buf_2; five
cells were resized and two buffers added in all, with the flow's timing
as before. In trials on the same routed layout, the same pass before the
timing repairs, or as the timing repair's own design pass with a margin,
left the buffer a buf_1.

Result
------

Global route: no gcell over the reserve after the first route, after
either repair round or at the end of the stage (run 40: 2). Router
violations 0, antennas 0.

``make signoff SIGNOFF_FLAGS=--record`` on the final layout (69 minutes,
the sign-off command's part about 61): SIGNOFF PASS with 30 checks (not
applicable: frozen, rebuilt, levels, and the record, which wrote its 18
figures to runs/signoff.csv). The own checks pass (floorplan and scan,
clocks, layers, reset X check on RTL and netlist, scan shift through all 32
chains, idle power) but the line budget, which fails as listed (joins
1,342.42 cycles a line), so make exits non-zero.

=================================== ============== ==============
Item                                Run 40         Run 46
=================================== ============== ==============
stacks kept, VDD / VSS              6,550 / 6,589  3,543 / 3,547
gcells over the reserve             2              0
setup, func, slow (ns, sign-off)    +0.303         +0.216
recovery, func, slow (ns)           +1.092         +0.822
hold, func, fast (ns, sign-off)     +0.082         +0.076
hold, shift, fast (ns, sign-off)    +0.082         +0.057
hold, slow (ns, sign-off)           +0.291         +0.327
shift port skew, slow (ns)          0.185          0.171
flow report, setup slow (ns)        +0.299         +0.222
flow report, hold fast (ns)         +0.085         +0.077
static IR drop, VDD / VSS (%)       0.192 / 0.158  0.403 / 0.304
power, typical (mW)                 227.2          230.3
idle over full load                 10.46%         11.16%
standard-cell area (mm2)            3.463          3.488
layout instances without fill       198,562        200,018
wire length (m)                     12.67          12.77
router violations, antennas         0, 0           0, 0
hand-off model check, largest diff  12 ps          10 ps
=================================== ============== ==============

Sign-off's timing by mode and corner: functional mode, slow setup +0.216,
recovery +0.822, hold +0.327, removal +0.543; typical setup +3.024, hold
+0.170, removal +0.303; fast setup +3.368 (outputs +3.165), hold +0.076,
removal +0.163 ns. Shift mode, slow setup +24.83, recovery +20.64, hold
+0.327, removal +0.558; typical hold +0.170, removal +0.291; fast hold
+0.057, removal +0.148 ns. The worst hold, in the shift mode at the fast
corner, ends at u_regs.min_area_staged[4], where the flow's shift repair
had read +0.083 ns.

The flow's report stage, as the make run built it, agreed with sign-off on
register paths: setup at slow +0.222 against +0.216 ns and at fast +3.37
against +3.368 ns (the same endpoints), hold at fast +0.077 against +0.076
ns. On the record outputs it read less: rec_data[62] +3.060 against +3.165
ns at fast and +1.62 against +1.789 ns at slow. The layout tool's timer
counts an output's budget from its reference register otherwise than
sign-off's (tools/README.rst), and that path is the flow's worst core_clk
setup at fast, so the fast setup figure lay 0.105 ns below sign-off's, over
the 0.08 ns aim (run 40: 0.046 ns on rec_data[61]). The stand-alone timer of
the hand-off checks, on the same extraction and Liberty, read +3.16 and
+1.79 ns. The report stage now extracts in the layout tool and times in
the stand-alone timer (commit d4bc95e); ``make flow-report`` on this
layout then gives setup +0.223 ns at slow and +3.164 ns at fast (rec_data[62])
and hold +0.077 ns at fast, within 7 ps of sign-off's. The layout and the
sign-off run are unchanged by it.

Clock trees (late arrivals at slow on the flow's extraction): core_clk
2.380 to 2.687 ns, region skew 0.146 to 0.307 ns, 0.307 ns across;
pix_clk 2.341 to 2.376 ns; hclk 2.383 to 2.394 ns; gates two, one and two
buffers from the port; 91.7% of core_clk flops gated; every SRAM's clock
leads its flops (0.099 ns at least). Utilization in the fixed outline:
62.3% of the free core; channels A 64.1, B 64.2, C 68.1, D 59.6, E 66.1%.
DRC (590 rules) and LVS pass; the worst drop lies at the core's east edge,
where a rail's last stacks are 100 um further off than before.

Hand-off (``make HANDOFF_RUN=46 handoff handoff-port-check
handoff-model-check handoff-doc``, 41 minutes beside the sign-off run): the
stand-alone constraints agree with the block's own within 1 ps (0.00 ps),
every arc of both timing models lies within 10 ps of the netlist's own
(limit 25 ps), and the integration notes carry run 46's tables. The pins of
the final DEF are the same as run 40's byte for byte.
