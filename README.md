# hessian_bdet

hessian_bdet is the intra-object blemish detector of an optical food sorter's
vision chip, which carries two copies, one per camera view. It takes a 32-bit
pixel stream of four 8-bit gray pixels per beat (4,096 pixels a line) and a
list of object runs ahead of each line, forms a dark top-hat over a seven-row
structuring element, thresholds the residue against the closing, labels the
flagged pixels of each object in one pass, and sends one 64-bit record per
finished object (tag, blemish count, blemish area). It is one flat block on
IHP SG13G2 with fifteen SRAM macros, at 130 MHz on core_clk at the slow
corner (1.08 V, 125 C).

![Routed layout](doc/images/layout.png)

The picture (`make readme-picture` on the final DEF) shows the routed layout
of run 46 in runs/: five rows of three SRAMs with the logic in the channels
under their pin edges, and the labeler and the accumulators in the wide
channel under the top row.

## Status

The final layout is run 46 (flow of commit 3015c3f, figures below). The block
is **not signed off**: the sign-off command passes (SIGNOFF PASS, 30 checks),
but one of the project's own checks, the line budget, fails on the worst
lines that the interface allows (design review R18), and the design is
signed off only when the command passes and every own check passes too.
Global routing now leaves no gcell over the track reserve.

Run 46 differs from run 40 (release 1.1) in two respects. Each piece of
Metal1 rail that crosses three or more TopMetal1 straps of its net is fed
from every other one, in turn from rail to rail, so that each strap's
column keeps half its via stacks, which take signal tracks: global routing
went from 2 gcells over the reserve to none, and the static IR drop from
0.192% to 0.403% of the supply (limit 3%). And the routed repair ends with
a pass for the capacitance and slew limits with a tenth in hand, since
sign-off's extraction read one scan input's port buffer 1.5 fF over its
limit where the flow's read it 9.4 fF under. The RTL, constraints, pins and
every other stage are as in release 1.1.

Release 1.2 is commit e51b5a1, with run 46's layout (run 48: `make signoff
SIGNOFF_FLAGS=--release` from a clean clone with an empty build folder,
SIGNOFF PASS with 30 checks, run 46's DEF byte for byte, 76 minutes). Its
hand-off views are those of run 46 (`make handoff`), which the integration
notes (doc/integration.rst) describe. Release 1.1 is commit 5b87381, with
run 40's layout (run 42), and release 1.0 is commit 99afcee, with run 30's
layout (run 31), whose TopMetal1 straps of each net stood 50 um apart in
place of 100. Like release 1.2, both are declared from the best routed
layout of their time and are not signed off.

The RTL was frozen at commit 228f30c. One change followed, with its reason
in the specification (section 10.1): the equivalence table's combiner holds
two roots (commit 528beb9), for the failing comb case of the line budget.

## Targets and results

The figures come from run 46 (the flow of commit 3015c3f, signed off with
`make signoff SIGNOFF_FLAGS=--record`, 69 minutes, whose record is in commit
9d7a792): the flow's own reports, the sign-off command's whole run on that
layout, and the project's own checks. The release run of commit e51b5a1
(run 48) rebuilt the same layout and gave the same figures. Slack figures are sign-off's, with its
own extraction at each corner. The hand-off rows come from `make handoff`
on the same layout, and the extra DRC rules from run 47 on its GDS.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Line budget, capacity run (FIGURE line_cycles) | at most 1,152 cycles | 1,150 | met |
| Line budget, comb case (`make line-budget`) | at most 1,152 cycles | 1,025 | met |
| Line budget, worst line (`make line-budget`, joins and worst cases) | at most 1,152 cycles | 1,342 (joins), 1,329 (nests); 1,342 derived | **open** (R18) |
| Camera rate | 12.5 us a line (1,625 cycles) | met on every line of the bench and by the worst line | met |
| Bench runs | 12 runs pass | 12 of 12 on RTL; 24 of 24 gate-level items | met |
| RTL coverage | 90% of lines and branches | 99.1% of lines, 98.2% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30 (one more proved equivalent), 20 of 20 | met |
| Instances | planned 105,000, ceiling 210,000 | 155,085 synthesized, 200,018 in the layout without fill | 48% over plan, under the ceiling |
| Die area goal | at most 7,475,000 um2 | 7,474,566 um2 (3,117 x 2,398 um) | met |
| Utilization | 62% of the core left by macros and keep-outs, 1.3:1 | 62.3% placed; channels 59.6 to 68.1% | met |
| Setup, both modes, slow, 5% OCV | no negative slack | +0.216 ns (functional, slow), recovery +0.822 ns; shift +24.8 ns | met |
| Hold, both modes, slow and fast | no negative slack | +0.076 ns (functional, fast), +0.057 ns (shift, fast), +0.327 ns at slow | met |
| core_clk insertion | at most 3.0 ns | 2.380 to 2.687 ns | met |
| core_clk skew | 0.6 ns per region, 0.8 ns across | 0.146 to 0.307 ns per region, 0.307 ns across | met |
| pix_clk and hclk insertion, skew | 2.7 ns, 0.5 ns | 2.341 to 2.376 ns, 0.035 ns; 2.383 to 2.394 ns, 0.011 ns | met |
| Regional gates | at most two buffers from the port | two (morph, accum), one (label) | met |
| Gated core_clk flops | at least 90% | 91.7% | met |
| Idle standard-cell power | at most 15% of full load | 11.16% (14.01 mW against 125.48 mW, typical) | met |
| Router DRC, unrouted nets, antennas | none | 0, 0, 0 | met |
| Flow's timing against sign-off (`make flow-report`) | within 0.08 ns | setup slow +0.223 against +0.216 ns, setup fast +3.164 against +3.165 ns (output rec_data[62]), hold fast +0.077 against +0.076 ns | met |
| Global route | no gcell over the track reserve | none over the reserve | met |
| Static IR drop | 3% per rail | 0.403% on VDD, 0.304% on VSS | met, fed at the block's pins |
| DRC and LVS of the GDS | clean | DRC 3 of 3 (590 rules), LVS 11 of 11 items; with the kit's extra rules 3 of 3 (862 rules, run 47) | met |
| Density (`signoff/hessian_bdet_density.toml`) | the kit's density rules | 11 minimum rules fail, the block has no fill (run 49) | **open**, for the chip's fill |
| No TopMetal2 in the GDS (`make check-layers`) | none | none | met |
| Macro area goal | at least 2,143,000 um2 | 2,143,900 um2 | met |
| Hand-off views (`make handoff`) | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC, figures | all built from run 46's layout; stand-alone SDC within 1 ps of the block's own | met |
| Hand-off model check (`make handoff-model-check`) | every arc within 25 ps | every arc within 10 ps | met |

Clock figures are late arrivals at the slow corner on the flow's extraction
with the slow corner's rules. The flow's timing row comes from `make
flow-report` on run 46's layout (commit d4bc95e): a stage after the repair
that extracts the layout as sign-off does, with the technology LEF's via
resistance (run 33), and times it with the kit flow's cell Liberty
(revision 0.1.3) in the stand-alone timer. The layout tool's own timer read
the record outputs there up to 0.17 ns below sign-off (tools/README.rst),
which put its fast setup figure 0.105 ns off. The repair itself
works on the kit's newer Liberty (revision 0.1.4) and the flow's wire
estimates. The runs and their records are in runs/.

## What is closed and what is open

Closed: the specification, interface and review documents, the reference
model, the RTL at full size, the self-checking testbench with its twelve runs
(resets from random register contents and in each cycle of the crossings),
coverage and mutants, the constraints of both modes, the flow from synthesis
through scan, placement, clock trees, hold repair, routing, the routed repair
on each corner's wires and the GDS merge, the hand-off views with
stand-alone constraints and timing models that agree with the block's own
timing, and the project's own checks, each of which the sign-off command's
faults check sees fail once. Global routing leaves no gcell over the track
reserve (run 46). The kit's extra DRC rules passed on release 1.1's GDS (run
43: 862 rules, 105 minutes), as on release 1.0's (run 36),
and on run 46's GDS (run 47: 115 minutes).
CI runs the function checks and the whole flow at full size,
then the report stage, in about 20 minutes: a clean clone of commit 99d6d4b
passed .ci/run with an empty HOME in 17 minutes 46 seconds and built run
46's DEF byte for byte.

Open:
- The line budget of 1,152 cycles does not hold for every line. The joins
  case takes 1,342 cycles a line and the nested components of the worst
  case 1,329, and the worst line derived in the specification (section 9.1)
  takes 1,342. Three designs of the table (one held root, two held roots, a
  counter of each label's line area) each miss it, and what limits the line
  then is the label pass and the upper window on joins and fourth segment
  starts (design review R18, tb/pending). By the same derivation a
  line with 64 merges leaves 31 cycles for every other kind of extra
  cycle, where fourth segment starts alone take up to 63 and joins 254, so
  the budget holds for every line only with a label pass, upper window and
  table that take nearly every beat in one cycle: a new labeler
  architecture, which would need its own plan review. The camera's rate
  holds (96,870 lines/s at the worst line).
- The worst hold at sign-off, +0.057 ns in the shift mode at the fast
  corner, lies 26 ps below what the flow's shift repair read; the repair
  aims 0.05 ns past zero.
- The static IR drop doubled with the stacks of every other strap (0.403%
  on VDD against 0.192%), and its worst lies at the core's east edge,
  where a rail's last stack may now stand up to 185 um from its end.
- The instance count is 48% above the planned 105,000 with MAX_ROW_WIDTH at
  the bottom of its range (15).
- A record waits for the first beats of the seventh line after its object's
  finishing line, so the eight-line deadline holds only while the camera
  keeps streaming (specification, section 9.5).
- The RTL check compares 84 of 89,688 points by 64 random runs of 20,000
  cycles, not by proof: 20 bits of the threshold's limit register, 40 of
  the equivalence table's work queue, 10 of the label pass's pushed area
  and 14 in the upper window (runs 46 and 48). An earlier text named only
  the threshold's register.
- The GDS carries no metal fill. The kit's density rules (run 49, on run
  46's GDS, signoff/hessian_bdet_density.toml) find every metal below its
  global minimum, Metal1 32.8% and Metal5 12.4% against 35%, TopMetal1 4.3%
  and TopMetal2, the chip's layer, 0% against 25%, so the chip's fill must
  cover the block, and the block's timing includes no fill (integration
  notes, section 8.5). Every other rule passes.
- The SRAMs are black boxes in DRC and LVS.
- IR drop is fed at all 31 TopMetal1 pin shapes of each rail; the chip's
  TopMetal2 strap pitch is not yet given.
- The hand-off model check failed by 2 ps on one arc of run 30, where the
  model writer's timer took one AOI cell's conditional arc 26 ps faster
  than the other timers (integration notes, section 8.2). It passes on runs
  40 and 46, but the weakness of that timer stays, and the check runs on
  every layout that is handed off.

## Use

The test command, which CI runs through .ci/run:

    make ci

It runs the reference model's checks, then `signoff run` with the groups lock,
design, bench, coverage and mutants, then the flow at full size through
detailed routing and the repair on the routed layout, the early sign-off run
on the placed DEF, the floorplan, scan and clock checks, the equivalence of
the final netlist with the RTL, the check of the flow's figures against
tb/pending, and the report stage that times the repaired layout as
sign-off takes it.

`make signoff` builds the flow to GDS, runs the whole sign-off command and
then the project's own checks: floorplan and scan, clocks, the TopMetal2
check of the GDS, the flow's report stage (`make flow-report`, figures in
build/flow/report/), a four-state check that no output is unknown after reset,
a shift simulation through every scan chain, idle power, and the line budget
of the comb, worst and joins cases. `SIGNOFF_FLAGS=--release` makes it a
release run. The kit's extra DRC rules run with the drc group alone in a
configuration of their own (signoff/hessian_bdet_drc.toml), and so do its
density rules (signoff/hessian_bdet_density.toml), which fail on the block
without fill.

`make handoff` writes the views for the chip from the final layout into
build/flow/handoff: GDS, abstract LEF, a timing model at each corner,
netlist, SPEF (nominal and each corner), both constraint files as they stand
and stand-alone for each mode and corner, and a table of clock and idle
power figures. `make handoff-port-check` and `make handoff-model-check`
compare the stand-alone constraints and the timing models with the block's
own timing, and `make handoff-doc` writes their tables into the integration
notes.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make hold`, `make global-route`, `make route`, `make eco`, `make gds`,
`make equiv`, `make flow-report`, `make function`, `make own-checks`, `make idle-power`,
`make line-budget`, `make check-layers`, `make readme-picture`. FLOW_DIR
selects the build folder (build/flow by default), and `signoff run ... -D
flow=FOLDER` judges the layout of another one. Run every target of one
folder at the thread count that built it (THREADS, 8 by default), since the
thread count is part of each stage's inputs. build/ should be a link to a
folder outside the checkout.

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS
signs the block off) and the tools that tools/README.rst lists with their
versions and the step that each one runs. Everything that names them lives in
tools/. Python 3 with NumPy runs the model and the scripts, and the TopMetal2
check uses KLayout's Python module.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, tests/, model/ | testbench, case generator and cases, reference model, own-check faults |
| constraints/ | SDC of the functional and shift modes |
| flow/, tools/ | the Tcl flow by stage and the tool-specific parts |
| scripts/ | the project's own checks and the hand-off tables |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table and records of the runs, and the sign-off record |
