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
of run 66 in runs/, whose final DEF is run 65's: five rows of three SRAMs
with the logic in the channels under their pin edges, and the labeler and
the accumulators in the wide channel under the top row.

## Status

The labeler takes every beat in one cycle (specification, section 3.1; its
review is in the design review, R27 to R33). The line budget of 1,152 cycles
a line holds on every line that the interface allows: by derivation the
worst line takes at most 1,102 cycles, and the slowest stretch that the
testbench's runs measure (bench_max_line_cycles) is 1,038 cycles. The RTL was
frozen at commit 2049a7b; four repairs of its reset and commit behaviour
followed (commit e35fecb, specification, section 10.1): a commit written
while core_rst_n is low now reaches the core's fresh copy, and the fresh
copy's own load no longer reads as COMMIT; RECORDS counts records taken;
the pixel side sees a core reset only at pix_clk edges, so its counts stay
in step with the camera; and rec_data changes only at core_clk edges, so a
receiver takes a shown record whole or not at all. Each has a bench case
that fails on the frozen RTL and passes after the repair (hessian_bdet
testbench, section 2).

The layout of these repairs is run 65: the flow of run 61 (commit d7def19's
clock tree stage, with the useful skew chosen on the built tree's timing)
and, in the routed repair, a split of every clock net over the fanout
limit of 8 (commit 3b1acc6). Run 66 is `make signoff SIGNOFF_FLAGS=--record`
from commit 57dc1a6, whose flow gave run 65's final DEF byte for byte. Its
whole sign-off run ended **SIGNOFF PASS** (30 checks passed; frozen,
rebuilt, levels and record not applicable), and the project's own checks
of make signoff passed, so the block is **signed off** in both modes at
every corner: setup +0.094 ns and hold +0.078 ns. Run 66 redid only the
routed repair (both of its steps) and the GDS merge in the build folder of
run 63, whose earlier stages have the same inputs at that commit. A clean
clone of commit 9c35bf4 rebuilt the same final DEF byte for byte through
.ci/run, and the same GDS apart from its date fields through `make gds`
(run 67). The record (runs/signoff.csv) holds run 66's figures.

The three checks that failed run 63's whole run are mended by commits
3b1acc6 (electrical: three clock nets of 15, 10 and 10 pins, now split in
the routed repair), db39ef0 (crossings: the two flops that carry the core
reset into pix_clk, which pix_rst_n now clears, joined the reset's entry)
and 7bf9b6b (faults: the routed repair's setup guard entry had no build).
No ECO script or patch was written for the reset and commit repairs: the
new layout is a new run of the flow, so there is nothing that it no longer
needs.

The hand-off views of run 66 (`make handoff`) and the integration notes
(doc/integration.rst) are those of this layout. `make handoff-doc` stops at
the failed timing model check (see the open items), so its script,
scripts/handoff_doc.py, was run alone with the target's arguments to write
the notes' tables. No release has been made of it yet: release 1.2
(commit e51b5a1, run 46's layout, rebuilt byte for byte by run 48) stays
the last release, with the labeler that misses the line budget on some
lines, without the reset repairs, and not signed off. It is rebuilt with
`git checkout e51b5a1` and `make signoff SIGNOFF_FLAGS=--release` in a
clean clone with an empty build folder (76 minutes), and its views with
`make handoff` at that commit. Release 1.1 is commit 5b87381 (run 40) and
release 1.0 commit 99afcee (run 30).

## How the layout closed

Run 53's worst 200 endpoints, grouped by launching and capturing unit
(`scripts/path_table.tcl` and `.py`, run 54's record), were all in the label
pass's loop: 7.3 ns of cells over some 50 stages, 0.15 ns of wire and 0.28
to 0.47 ns of clock skew, mostly the derating of the tree below the point
where launch and capture part. The flow read that loop 0.29 ns worse than
sign-off because its stages read the kit's own cell Liberty, a later
revision than the kit flow's copy that sign-off reads; the extraction agreed
within 10 ps. Runs 54 to 57 closed it in the flow (sign-off's Liberty,
repair margins by stage, useful skew on a list of registers by name).

The RTL repairs changed the netlist (195,048 cells against 195,198), and
with it the placement and the loop's failing registers, none of which was
on that list any more (run 58). The clock tree stage now chooses the
useful skew on the built tree's timing: a labeler register whose input
misses while its outputs keep room goes behind a leaf buffer of its own,
and one whose outputs miss while its input keeps room hangs one level up
the tree.

| Run | Change | After the trees | Global route | Routed repair | Sign-off |
|---|---|---|---|---|---|
| 57 | `make signoff` of run 56's flow, commit 8aade41 | +0.223 ns | +0.242 ns (0 over) | +0.118 ns | +0.024 ns |
| 58 | the RTL repairs, run 56's flow | -0.167 ns | -0.396 ns (7) | -0.662 ns | - |
| 59 | useful skew chosen on the tree's timing, nets of up to 9 pins | +0.075 ns | +0.018 ns (9) | -0.001 ns | - |
| 60 | loop registers moved too, stopped | -0.181 ns | -0.517 ns (9) | stopped | - |
| 61 | run 59 with nets of up to 16 pins | +0.117 ns | +0.195 ns (5) | +0.069 ns | +0.079 ns (run 63) |
| 62 | run 61 with the tree stage's estimates on the slow rules, failed | -0.035 ns | +0.118 ns (8) | -0.002 ns | - |
| 63 | `make signoff` of run 61's flow, commit 0859923, same final DEF | +0.117 ns | +0.195 ns (5) | +0.069 ns | +0.079 ns, fanout failed |
| 64 | run 61 with the raise within 8 pins | +0.186 ns | +0.117 ns (3) | -0.014 ns | -0.009 ns (slack alone) |
| 65 | run 63 with the clock nets over 8 pins split in the routed repair | +0.117 ns | +0.195 ns (5) | +0.074 ns | +0.094 ns (slack alone) |
| 66 | `make signoff` of commit 57dc1a6, same final DEF as run 65 | +0.117 ns | +0.195 ns (5) | +0.074 ns | +0.094 ns, SIGNOFF PASS |

Setup of core_clk at slow, flow figures on sign-off's Liberty; global
route with the gcells over the track reserve. Run 63's and run 66's sign-off
figures are their whole runs', runs 64's and 65's the slack check's alone.

## Targets and results

The figures come from run 66 (`make signoff SIGNOFF_FLAGS=--record` on
commit 57dc1a6: the flow's reports, the sign-off command's whole run and
the project's own checks). Slack figures are sign-off's, with its own
extraction at each corner; clock figures are the flow's, at the slow
corner, and name their stage, with every macro clock pin counted.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Line budget, slowest bench stretch (bench_max_line_cycles) | at most 1,152 cycles | 1,038 (merges run) | met |
| Line budget, `make line-budget` (comb, nests, joins cases) | at most 1,152 cycles | 1,025.09, 1,088.22 and 1,088.11 | met |
| Line budget, worst line by derivation | at most 1,152 cycles | 1,102 | met |
| Camera rate | 12.5 us a line (1,625 cycles) | met on every line of the bench | met |
| Bench runs | 12 runs pass | 12 of 12 on RTL (17 of 17 items); 24 of 24 gate-level items on the synthesized and final netlists | met |
| RTL coverage | 90% of lines and branches | 98.9% of lines, 97.8% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 in control logic | met |
| Instances | planned 105,000, ceiling 210,000 | 195,048 synthesized (195,033 as sign-off counts), 261,855 in the layout without fill | over plan, under the ceiling |
| Die area | at most 8,789,000 um2 | 8,788,000 um2 (3,380 x 2,600 um) | met |
| Utilization | 62% of the core left by macros and keep-outs, 1.3:1 (floorplan check: at most 70% a channel) | 64.0% placed; channels 63.6 to 68.5% | over the plan, within the check |
| Setup, both modes, slow, 5% OCV | no negative slack | +0.094 ns (functional, slow), +2.865 ns typical, +3.365 ns fast; shift +20.76 ns at slow | met |
| Hold, both modes, slow and fast | no negative slack | +0.078 ns (fast, both modes), +0.163 ns typical, +0.302 ns slow | met |
| Slew, capacitance, fanout | the kit's limits, fanout at most 8 | 19 of 19 items | met |
| core_clk insertion | at most 3.0 ns | 2.442 to 2.859 ns (final layout); 2.590 to 2.973 ns (clock tree stage) | met |
| core_clk skew | 0.6 ns per region, 0.8 ns across | 0.082 to 0.416 ns per region, 0.416 ns across (final layout; morph's 0.416 ns from line_d3's macro clock, which leads its flops by 0.277 ns; flops alone 0.298 ns across) | met |
| pix_clk and hclk insertion, skew | 2.7 ns, 0.5 ns | 2.350 ns, 0.053 ns; 2.359 ns, 0.023 ns (final layout) | met |
| Macro clocks ahead of their capture flops | every macro | 0.057 to 0.277 ns ahead | met |
| Regional gates | at most two buffers from the port | two (morph, accum), one (label) | met |
| Gated core_clk flops | at least 90% | 92.8% | met |
| Idle standard-cell power | at most 15% of full load | 9.02% (13.57 mW against 150.44 mW, typical) | met |
| Router DRC, unrouted nets, antennas | none | 0, 0, 0 | met |
| Global route | no gcell over the track reserve | 5 gcells, each one track over, scattered | **missed** |
| Static IR drop | 3% per rail | 0.41% | met, fed at the block's pins |
| DRC and LVS of the GDS | clean | DRC 3 of 3 items, LVS 11 of 11 items; the kit's extra rules clean (862 rules, run 68) | met |
| Clock-domain crossings | every crossing listed | 11 of 11 items | met |
| No TopMetal2 in the GDS (`make check-layers`) | none | none | met |
| Macro area goal | at least 2,143,000 um2 | 2,143,864 um2 | met |

The flow's report stage (`make flow-report`), which times the repaired
layout as sign-off does, reads setup at slow +0.024 ns and hold at fast
+0.081 ns; sign-off read +0.094 ns and +0.078 ns. The sign-off command runs
at 4 jobs (`SIGNOFF_CORES`, the default). In run 66 it took 155 minutes,
and the machine's memory in use peaked at 42.8 GB of its 47 GB with the
hand-off views written beside it. The runs and their records are in runs/.

## What is closed and what is open

Closed: the specification (with the labeler's second plan and its
derivations), interface and review documents, the reference model, the RTL
at full size with the four reset and commit repairs after its freeze, the
self-checking testbench with its twelve runs, which measure the line budget
on the joins line, the line of 64 merges and the pair of lines of design
review R27 and hold a case for each reset and commit repair, coverage and
mutants, the constraints of both modes, the flow from synthesis through
scan, placement, clock trees, hold repair, routing, the routed repair and
the GDS merge, the whole sign-off run of the layout (run 66: SIGNOFF PASS
in both modes at every corner), the hand-off views and the integration
notes of that layout, and the project's own checks, each of which the sign-off command's faults check
sees fail once. The clock figures count every macro clock pin, and the scan
shift, the chain check and the netlist's four-state check run on the final
netlist and DEF. The netlist's equivalence with the RTL is judged by the
sign-off command's equiv check, which CI also runs alone on the flow's
layout. CI runs the function checks and the whole flow at full size, then
the report stage; a clean clone of commit 9c35bf4 passed .ci/run with an
empty HOME in 50 minutes (run 67), and later commits change documents and
run records only.

Open:
- Release: no release has been made of the signed-off layout. The release
  run (`make signoff SIGNOFF_FLAGS=--release` in a clean clone with an
  empty build folder) has not been made on this RTL. The whole sign-off
  run (run 66) kept the stages before the routed repair from an earlier
  run, and the clean clone of run 67 rebuilt the same layout but ran no
  whole sign-off run.
- The timing model check of the hand-off (`make handoff-model-check`)
  fails on three of the 562 arcs of the slow models of run 66, each on
  the pessimistic side: scan_out[24]'s clock-to-output 40 ps late and 28
  ps early, and cam_run_data[27]'s setup 25.3 ps over the netlist's own,
  against the check's 25 ps (integration notes, section 8.2). The fast
  models agree within 7 ps.
- The global route leaves 5 gcells one track over the reserve (the route
  of runs 61, 63, 65 and 66; runs 58 to 64 left 3 to 9); the router
  resolves them with no violation.
- A record waits for the first beats of the seventh line after its object's
  finishing line, because morphology holds the end of a closing line until
  the next camera line but one arrives. The eight-line deadline holds only
  while the camera keeps streaming (specification, section 9.5; design
  review R33).
- The instance count is well above the planned 105,000 with MAX_ROW_WIDTH at
  the bottom of its range (15), and the block's cells lie above the 150,000
  that the sign-off machine is said to serve; placed utilization is 64.0%
  against the 62% that the outline was sized for.
- The testbench runs take about 100 s together (run 66), against the 40 s
  that the sign-off command's note asks, which slows gate-level runs and mutants.
- Three mutant survivors change no output (a move mark set by a flush, a
  same-root bit that another covers, a line-end wait that end_free already
  implies), and stay as survivors.
- Weaknesses of the bench: the in-bench budget check of the R27 case
  averages the two lines of the pair, so a fault that slowed only the line
  that begins with 64 merges would pass up to about 1,280 cycles; the
  capacity run's stretch beside 64 runs (1,087 cycles) prints no figure, so
  bench_max_line_cycles does not see it; on the lines that end with 64
  merges the pass waits 2 to 3 cycles a line for a label while labels are
  free (within the derivation's allowance of 9 cycles). The edge checks of
  the reset cases compare change times with the last clock edge exactly,
  which holds in zero-delay simulation only; the camera-ready rule checks
  that the readies are low from the third pix_clk edge after core_rst_n,
  not their fall at the second; and one case's early reset relies on the
  rec_ready word just before it in the script (tb/README.rst).
- The pixel-side reset reaches the core side of the input FIFOs, the masker
  and the region enables asynchronously, while the labeler, the
  accumulators and the run queue, which use their outputs, keep running
  through it; the region enables then reach their clock gates' latches
  asynchronously too. Only core_rst_n was moved to clock edges.
- Setup margin is thin: +0.094 ns at slow (run 66), in the label pass's
  loop.
- The GDS carries no metal fill, so the kit's density rules fail on it:
  eleven density minimums on Metal1 to TopMetal2, with every other rule of
  the 862, the extra rules included, clean (run 68).
- The SRAMs are black boxes in DRC and LVS, and IR drop is fed at the
  block's TopMetal1 pins.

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
tree stage's report and on the final layout's, every macro clock pin
counted), the TopMetal2 check of the GDS, the flow's report stage (`make
flow-report`, figures in build/flow/report/), a four-state check that no
output is unknown after reset on the RTL and on the final netlist, the
chain check on the final DEF and a shift simulation through every scan
chain of the final netlist, idle power, and the line budget of the comb,
worst and joins cases. `SIGNOFF_FLAGS=--release` makes it a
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
flow=FOLDER` judges the layout of another one (a folder inside the
checkout, such as one under build/: the faults check plants its bad inputs
under that folder in its copy of the project, and under a folder outside
the checkout it planted them in that folder itself, run 65). Run every
target of one folder at the thread count that built it (THREADS, 8 by default), since the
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
