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

The picture shows the routed layout of run 20 in runs/: five rows of three
SRAMs with the logic in the channels under their pin edges, and the labeler
and the accumulators in the wide channel under the top row.

## Status

The RTL is frozen at commit 228f30c (specification, section 10). Later RTL
changes need a reason from a report, a review or a failing test. The block
is **not signed off**. The sign-off command's whole run on the final layout
(run 20) ends in SIGNOFF PASS, but one of the project's own checks, the
line budget of the comb case, fails (design review R18), and the design is
signed off only when the command passes and every own check passes too.

## Targets and results

The figures come from run 20 (commit 256d922 and its flow, build/flow20):
the flow's own reports, the sign-off command's whole run on that layout,
and the project's own checks. Slack figures are sign-off's, with its own
extraction at each corner.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Line budget, capacity run (FIGURE line_cycles) | at most 1,152 cycles | 1,150 | met |
| Line budget, comb case (`make line-budget`) | at most 1,152 cycles | 1,265 | **open** (R18) |
| Camera rate | 12.5 us a line | met on every line of the bench, the comb case too | met |
| Bench runs | 12 runs pass | 12 of 12 on RTL; 24 of 24 gate-level items | met |
| RTL coverage | 90% of lines and branches | 98.9% of lines, 97.8% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30 (one more proved equivalent), 20 of 20 | met |
| Instances | planned 105,000, ceiling 210,000 | 151,699 synthesized, 195,282 in the layout without fill | 44% over plan, under the ceiling |
| Utilization | 62% of the core left by macros and keep-outs, 1.3:1 | 61.9% placed in 3,117 x 2,398 um | met |
| Setup, both modes, slow, 5% OCV | no negative slack | +0.183 ns (functional, slow); shift +24.1 ns | met |
| Hold, both modes, slow and fast | no negative slack | +0.066 ns (fast, both modes), +0.308 ns at slow | met |
| core_clk insertion | at most 3.0 ns | 2.386 to 2.708 ns | met |
| core_clk skew | 0.6 ns per region, 0.8 ns across | 0.110 to 0.254 ns per region, 0.322 ns across | met |
| pix_clk and hclk insertion, skew | 2.7 ns, 0.5 ns | 2.387 to 2.414 ns, 0.027 ns; 2.358 to 2.377 ns, 0.019 ns | met |
| Regional gates | at most two buffers from the port | two (morph, accum), one (label) | met |
| Gated core_clk flops | at least 90% | 91.6% | met |
| Idle standard-cell power | at most 15% of full load | 10.48% (12.84 mW against 122.58 mW, typical) | met |
| Router DRC, unrouted nets, antennas | none | 0, 0, 0 | met |
| Global route | no overflow | 170 gcells over the track reserve, none over full tracks | open |
| Static IR drop | 3% per rail | 0.081% on VDD, 0.082% on VSS | met, fed at the block's pins |
| DRC and LVS of the GDS | clean | DRC 3 of 3 (590 rules), LVS 11 of 11 items | met without the kit's extra rules and density |
| Macro area goal | at least 2,143,000 um2 | 2,143,900 um2 | met |
| Hand-off views (`make handoff`) | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC, figures | all built from run 20's layout | met |

Clock figures are late arrivals at the slow corner on the flow's extraction
with the slow corner's rules. The runs and their records are in runs/.

## What is closed and what is open

Closed: the specification, interface and review documents, the reference
model, the frozen RTL at full size, the self-checking testbench with its
twelve runs, coverage and mutants, the constraints of both modes, the flow
from synthesis through scan, placement, clock trees, hold repair, routing,
the routed repair on each corner's wires and the GDS merge, the hand-off
views, and the project's own checks. CI runs the function checks and the
whole flow at full size in about 11 minutes; a clean clone at commit
9def9cd reproduced run 20's flow figures exactly.

Open:
- The line budget of 1,152 cycles holds only for lines with at most 137
  beats that end segments of two components; the comb case takes 1,265
  cycles a line (design review R18, signoff/pending). The camera's rate
  still holds.
- Global routing leaves 170 gcells over the track reserve in channels C and
  D, none over the full track count; detailed routing is clean.
- The instance count is 44% above the planned 105,000 with MAX_ROW_WIDTH at
  the bottom of its range (15).
- A record waits for the first beats of the seventh line after its object's
  finishing line, so the eight-line deadline holds only while the camera
  keeps streaming (specification, section 9.5).
- The RTL check compares 84 of 89,268 points (the threshold's limit
  register) by 20,000 random cycles, not by proof.
- The kit's extra DRC rules and density are left out of working runs
  (signoff/hessian_bdet.toml).
- IR drop is fed at all 62 TopMetal1 pin shapes of each rail; the chip's
  TopMetal2 strap pitch is not yet given.

## Use

The test command, which CI runs through .ci/run:

    make ci

It runs the reference model's checks, then `signoff run` with the groups lock,
design, bench, coverage and mutants, then the flow at full size through
detailed routing and the repair on the routed layout, the early sign-off run
on the placed DEF, the floorplan, scan and clock checks, the equivalence of
the final netlist with the RTL, and the check of the flow's figures against
signoff/pending.

`make signoff` builds the flow to GDS, runs the whole sign-off command and
then the project's own checks: floorplan and scan, clocks, a four-state
check that no output is unknown after reset, a shift simulation through
every scan chain, idle power, and the comb case's line budget.

`make handoff` writes the views for the chip from the final layout into
build/flow/handoff: GDS, abstract LEF, a timing model at each corner,
netlist, SPEF (nominal and each corner), both constraint files and a table
of clock and idle power figures (doc/integration.rst, section 7).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make hold`, `make global-route`, `make route`, `make eco`, `make gds`,
`make equiv`, `make function`, `make own-checks`, `make idle-power`,
`make line-budget`, `make readme-picture`. FLOW_DIR selects the build folder
(build/flow by default), and `signoff run ... -D flow=FOLDER` judges the
layout of another one. build/ should be a link to a folder outside the
checkout.

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS
signs the block off) and the tools that tools/README.rst lists with their
versions and the step that each one runs. Everything that names them lives in
tools/. Python 3 with NumPy runs the model and the scripts.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, tests/, model/ | testbench, case generator and cases, reference model |
| constraints/ | SDC of the functional and shift modes |
| flow/, tools/ | the Tcl flow by stage and the tool-specific parts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table and records of the runs, and the sign-off record |
