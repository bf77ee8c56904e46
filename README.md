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
of run 57 in runs/: five rows of three SRAMs with the logic in the channels
under their pin edges, and the labeler and the accumulators in the wide
channel under the top row.

## Status

The labeler takes every beat in one cycle (specification, section 3.1; its
review is in the design review, R27 to R33). The line budget of 1,152 cycles
a line holds on every line that the interface allows: by derivation the
worst line takes at most 1,102 cycles, and the slowest stretch that the
testbench's runs measure (bench_max_line_cycles) is 1,038 cycles. The RTL is
frozen at commit 2049a7b and has not changed since.

Run 57 is `make signoff` from commit 8aade41, in the outline of 3,380 x
2,600 um (section 6.1 of the specification). Setup at the slow corner, which
run 53 missed by 0.579 ns in the labeler's loop, is met with +0.024 ns at
sign-off; the layout closed in the flow, not in the RTL (runs 54 to 57,
below). The sign-off command's whole run of run 57 passed 19 checks, slack
among them (42 of 42 items), and was cut short when the machine's disk
filled during its ir and mutants checks, before it wrote its verdict and
the record. Of the checks that it had not finished, rtl,
exceptions, constrained, clocks, sdc, ir, routing and gatesim passed in a
second run of their own on the same layout; mutants, levels, goals, faults
and record had not ended when that run was stopped at the session's end. The block is therefore **not signed off**:
no single whole run has given SIGNOFF PASS, and the record
(runs/signoff.csv) still holds release 1.2's figures (tb/pending).

Release 1.2 (commit e51b5a1, run 46's layout, rebuilt byte for byte by run
48) stays the released state until release 2.0 is cut from this layout, with
the labeler that misses the line budget on some lines. It is rebuilt with
`git checkout e51b5a1` and `make signoff SIGNOFF_FLAGS=--release` in a clean
clone with an empty build folder (76 minutes). Its hand-off views are those
of run 46 (`make handoff` at that commit), which the integration notes
(doc/integration.rst) describe. Release 1.1 is commit 5b87381 (run 40) and
release 1.0 commit 99afcee (run 30). None of the three is signed off.

## How the layout closed

Run 53's worst 200 endpoints, grouped by launching and capturing unit
(`scripts/path_table.tcl` and `.py`, run 54's record), were all in the label
pass's loop: 7.3 ns of cells over some 50 stages, 0.15 ns of wire and 0.28
to 0.47 ns of clock skew, mostly the derating of the tree below the point
where launch and capture part. The flow read that loop 0.29 ns worse than
sign-off because its stages read the kit's own cell Liberty, a later
revision than the kit flow's copy that sign-off reads; the extraction agreed
within 10 ps. The routed repair did not lose setup: its figure and the
route stage's were read on different extraction rules.

| Run | Change | Setup at global route | Routed repair | Sign-off |
|---|---|---|---|---|
| 53 | first full pass | -0.553 ns (13 gcells over) | -0.869 ns | -0.579 ns |
| 54 | sign-off's Liberty in the flow; synthesis with 0.9 ns in hand on paths into the labeler, at high effort; repair margins of 0.9, 0.7 and 0.4 ns at placement, the trees and global route; tree skew within 0.25 ns | +0.075 ns (5) | -0.177 ns | -0.138 ns |
| 55 | the loop held in a box under its macros | -4.845 ns (overflow all round the box) | stopped | - |
| 56 | as 54, with useful skew (supply's pending flags a level up the tree, the pass's label registers a level down) and repairs at high effort with more area per period | +0.242 ns (0) | +0.118 ns | +0.024 ns |
| 57 | `make signoff` of run 56's flow from the commit, same final DEF | +0.242 ns (0) | +0.118 ns | +0.024 ns |

Flow figures of runs 54 to 57 are on sign-off's Liberty, run 53's on the
kit's. The margins cover what run 53 lost after each stage: 0.23 ns in the
trees, 0.34 ns at global route and 0.37 ns in routing on the slow corner's
extraction. The routed repair now checks that it ends no worse than it
began.

## Targets and results

The figures come from run 57 (`make signoff SIGNOFF_FLAGS=--record` on
commit 8aade41): the flow's own reports, the sign-off command's whole run on
that layout up to the full disk and its second run of the checks that were
left, and the project's own checks. Slack figures are sign-off's,
with its own extraction at each corner; clock figures are the flow's, at
the slow corner, and name their stage.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Line budget, slowest bench stretch (bench_max_line_cycles) | at most 1,152 cycles | 1,038 (merges run, a line of 64 merges at its end and one that begins with 64 merges and 64 runs) | met |
| Line budget, `make line-budget` (comb, nests, joins cases) | at most 1,152 cycles | 1,025.09, 1,088.22 and 1,088.11 (the last two set by the masker at 64 runs a line) | met |
| Line budget, worst line by derivation | at most 1,152 cycles | 1,102 | met |
| Camera rate | 12.5 us a line (1,625 cycles) | met on every line of the bench | met |
| Bench runs | 12 runs pass | 12 of 12 on RTL (17 of 17 items, whole run); 24 of 24 gate-level items on the synthesized and final netlists (second run) | met |
| RTL coverage | 90% of lines and branches | passes, 3 of 3 items (the percentages stood in the run's report, which the full disk cut off) | met |
| Mutants | 26 of 30, 14 of 20 in control logic | not judged on this layout: the whole run's mutants check stopped on the full disk, and the second run was stopped before its mutants ended (28 of 30, 19 of 20 in control logic in run 53, on the cases before commit 0843ca9) | **open** |
| Instances | planned 105,000, ceiling 210,000 | 195,198 synthesized, 257,094 in the layout without fill | over plan, under the ceiling |
| Die area | at most 8,789,000 um2 | 8,788,000 um2 (3,380 x 2,600 um) | met |
| Utilization | 62% of the core left by macros and keep-outs, 1.3:1 | 62.6% placed; channels 60.6 to 67.1% | met |
| Setup, both modes, slow, 5% OCV | no negative slack | +0.024 ns (functional, slow); +2.808 ns typical, +3.276 ns fast; shift +20.69 ns | met |
| Hold, both modes, slow and fast | no negative slack | +0.055 ns (fast, both modes), +0.138 ns typical, +0.264 ns slow | met |
| core_clk insertion | at most 3.0 ns | 2.541 to 2.935 ns (final layout); 2.776 to 3.000 ns (clock tree stage) | met, label at its limit after the trees |
| core_clk skew | 0.6 ns per region, 0.8 ns across | 0.051 to 0.466 ns per region, 0.466 ns across (final layout; label 0.466 ns with its useful skew) | met |
| pix_clk and hclk insertion, skew | 2.7 ns, 0.5 ns | 2.465 ns, 0.078 ns; 2.325 ns, 0.031 ns (final layout) | met |
| Regional gates | at most two buffers from the port | two (morph, accum), one (label) | met |
| Gated core_clk flops | at least 90% | 92.8% | met |
| Idle standard-cell power | at most 15% of full load | 8.34% (12.60 mW against 151.08 mW, typical) | met |
| Router DRC, unrouted nets, antennas | none | 0, 0, 0 | met |
| Global route | no gcell over the track reserve | none over | met |
| Static IR drop | 3% per rail | 0.35% on VDD, 0.28% on VSS | met, fed at the block's pins |
| DRC and LVS of the GDS | clean | DRC 3 of 3 items, LVS 11 of 11 items; the kit's extra and density rules not run | met |
| No TopMetal2 in the GDS (`make check-layers`) | none | none | met |
| Macro area goal | at least 2,143,000 um2 | 2,143,900 um2 | met |

The flow's report stage (`make flow-report`), which times the repaired
layout as sign-off does, reads setup at slow +0.057 ns and hold at fast +0.055 ns. The sign-off command runs at 4
jobs (`SIGNOFF_CORES`, the default). In run 57 the machine's memory in use
peaked at 36.4 GB of its 47 GB, and the whole run had taken 4,533 s when
the disk filled (run 53's whole run at 4 jobs took 148 minutes); run 53's
first run at 8 jobs ran out of memory. The runs and their records are in runs/.

## What is closed and what is open

Closed: the specification (with the labeler's second plan and its
derivations), interface and review documents, the reference model, the RTL
at full size and frozen, the self-checking testbench with its twelve runs,
which measure the line budget on the joins line, the line of 64 merges and
the pair of lines of design review R27, coverage and mutants, the
constraints of both modes, the flow from synthesis through scan, placement,
clock trees, hold repair, routing, the routed repair and the GDS merge, the
layout's timing at every corner and mode, and the project's own checks, each
of which the sign-off command's faults check sees fail once. The netlist's
equivalence with the RTL is judged by the sign-off command's equiv check,
which CI also runs alone on the flow's layout. CI runs the function checks
and the whole flow at full size, then the report stage; the clean-clone run
of .ci/run for this commit has not been made here (the last, of commit
aae109e, passed in 53 minutes).

Open:
- Sign-off: run 57's whole run of the sign-off command was cut short by a
  full disk, so no whole run has given the verdict on this layout, and the
  record (runs/signoff.csv) still holds release 1.2's figures
  (tb/pending). A whole run with `--record` on this layout is the next step,
  ahead of release 2.0.
- A record waits for the first beats of the seventh line after its object's
  finishing line, because morphology holds the end of a closing line until
  the next camera line but one arrives. The eight-line deadline holds only
  while the camera keeps streaming (specification, section 9.5; design
  review R33).
- The instance count is well above the planned 105,000 with MAX_ROW_WIDTH at
  the bottom of its range (15), and the block's cells lie above the 150,000
  that the sign-off machine is said to serve.
- The testbench runs take about 70 s together, against the 40 s that the
  sign-off command's note asks, which slows gate-level runs and mutants.
- Three mutant survivors change no output (a move mark set by a flush, a
  same-root bit that another covers, a line-end wait that end_free already
  implies), and stay as survivors.
- Weaknesses of the bench found with the R27 case: the in-bench budget check
  averages the two lines of the pair, so a fault that slowed only the line
  that begins with 64 merges would pass up to about 1,280 cycles; the
  capacity run's stretch beside 64 runs (1,087 cycles) prints no figure, so
  bench_max_line_cycles does not see it; and on the lines that end with 64
  merges the pass waits 2 to 3 cycles a line for a label while labels are
  free, because the supply's queue runs empty (within the derivation's
  allowance of 9 cycles).
- Setup margin is thin: +0.024 ns at slow, on paths from the line areas into
  the label table and within the upper window.
- The GDS carries no metal fill, and the kit's density rules failed on
  release 1.2's GDS (run 49); neither they nor the extra rules were run on
  run 57's.
- The SRAMs are black boxes in DRC and LVS, and IR drop is fed at the
  block's TopMetal1 pins.
- The hand-off views and the integration notes describe release 1.2 (run 46);
  `make handoff` was not run on run 57.

## Use

The test command, which CI runs through .ci/run:

    make ci

It runs the reference model's checks, then `signoff run` with the groups lock,
design, bench, coverage and mutants, then the flow at full size through
detailed routing and the repair on the routed layout, the early sign-off run
on the placed DEF, the sign-off command's equiv check on the flow's layout,
the floorplan, scan and clock checks, the check of the flow's figures
against tb/pending, and the report stage that times the repaired layout as
sign-off takes it.

`make signoff` builds the flow to GDS, runs the whole sign-off command and
then the project's own checks: floorplan and scan, clocks (on the clock
tree stage's report and on the final layout's), the TopMetal2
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
`make flow-report`, `make function`, `make own-checks`, `make idle-power`,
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
| signoff/ | sign-off configurations and locked limits (open items in tb/pending) |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table and records of the runs, and the sign-off record |
