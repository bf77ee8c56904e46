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
of run 53 in runs/: five rows of three SRAMs with the logic in the channels
under their pin edges, and the labeler and the accumulators in the wide
channel under the top row.

## Status

The labeler has been planned again and rebuilt so that every stage takes a
beat in one cycle (specification, section 3.1; its review is in the design
review, R27 to R33). The line budget of 1,152 cycles a line now holds on
every line that the interface allows: by derivation the worst line takes at
most 1,102 cycles, and the slowest stretch that any testbench run measures
(bench_max_line_cycles) is 1,025 cycles, where release 1.2 took 1,342. The
RTL is frozen at commit 2049a7b.

Run 53 took that RTL through the whole flow for the first time, in the new
outline of 3,380 x 2,600 um that its placed area gives at 62% utilization
(section 6.1 of the specification). It routes without router violations or
overflow, and every clock, gate, idle power, scan, reset and line budget
check passes, but the labeler's loop misses setup at the slow corner after
routing: the sign-off command gives SIGNOFF FAIL, with 28 checks passed, slack
and record failed and the goals open. The block is **not signed off**. The die area goal of
the locked limits (7,475,000 um2) still gives release 1.2's outline and
stands as an open item with this outline's 8,788,000 um2.

Release 1.2 (commit e51b5a1, run 46's layout, rebuilt byte for byte by run
48) stays the released state, with the labeler that misses the line budget
on some lines. It is rebuilt with `git checkout e51b5a1` and `make signoff
SIGNOFF_FLAGS=--release` in a clean clone with an empty build folder (76
minutes). Its hand-off views are those of run 46 (`make handoff`), which the
integration notes (doc/integration.rst) describe. Release 1.1 is commit
5b87381 (run 40) and release 1.0 commit 99afcee (run 30). None of the three
is signed off.

## Targets and results

The figures come from run 53 on commit 2049a7b (RTL and flow) and 3f34053
(testbench cases): the flow's own reports, the sign-off command's whole run
on that layout, and the project's own checks from `make signoff`. Slack
figures are sign-off's, with its own extraction at each corner.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Line budget, slowest bench stretch (bench_max_line_cycles) | at most 1,152 cycles | 1,025 (capacity run); 1,024 on the joins line and the line of 64 merges | met |
| Line budget, `make line-budget` (comb, nests, joins cases) | at most 1,152 cycles | 1,025, 1,088 and 1,088 (the last two set by the masker at 64 runs a line) | met |
| Line budget, worst line by derivation | at most 1,152 cycles | 1,102 | met |
| Camera rate | 12.5 us a line (1,625 cycles) | met on every line of the bench | met |
| Bench runs | 12 runs pass | 12 of 12 on RTL; 24 of 24 gate-level items (synthesized and final netlists) | met |
| RTL coverage | 90% of lines and branches | 98.9% of lines, 97.7% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20; the three survivors change no output | met |
| Instances | planned 105,000, ceiling 210,000 | 196,412 synthesized, 252,193 in the layout without fill | 87% over plan, under the ceiling |
| Die area goal | at most 7,475,000 um2 | 8,788,000 um2 (3,380 x 2,600 um) | **open**, the goal gives release 1.2's outline |
| Utilization | 62% of the core left by macros and keep-outs, 1.3:1 | 61.8% placed; channels 61.9 to 65.6% | met |
| Setup, both modes, slow, 5% OCV | no negative slack | -0.579 ns (functional, slow, 625 endpoints in the labeler); +2.482 ns typical, +3.125 ns fast; shift +21.13 ns | **open** |
| Hold, both modes, slow and fast | no negative slack | +0.061 ns (fast, both modes), +0.170 ns typical, +0.330 ns slow | met |
| core_clk insertion | at most 3.0 ns | 2.736 to 2.938 ns (cts stage) | met |
| core_clk skew | 0.6 ns per region, 0.8 ns across | 0.045 to 0.305 ns per region, 0.305 ns across | met |
| pix_clk and hclk insertion, skew | 2.7 ns, 0.5 ns | 2.497 ns, 0.014 ns; 2.480 ns, 0.009 ns | met |
| Regional gates | at most two buffers from the port | two (morph, accum), one (label) | met |
| Gated core_clk flops | at least 90% | 92.8% | met |
| Idle standard-cell power | at most 15% of full load | 8.56% (12.83 mW against 149.95 mW, typical) | met |
| Router DRC, unrouted nets, antennas | none | 0, 0, 0 | met |
| Global route | no gcell over the track reserve | 13 gcells over the reserve, none over the full count | routed clean |
| Static IR drop | 3% per rail | 0.37% on VDD, 0.24% on VSS | met, fed at the block's pins |
| DRC and LVS of the GDS | clean | DRC 3 of 3 items, LVS 11 of 11 items; the kit's extra and density rules not run | met |
| No TopMetal2 in the GDS (`make check-layers`) | none | none | met |
| Macro area goal | at least 2,143,000 um2 | 2,143,900 um2 | met |

Clock figures are late arrivals at the slow corner on the flow's extraction.
The flow's report stage (`make flow-report`), which times the repaired
layout as sign-off does, reads setup at slow -0.659 ns and hold at fast
+0.062 ns. The runs and their records are in runs/.

## What is closed and what is open

Closed: the specification (with the labeler's second plan and its
derivations), interface and review documents, the reference model, the RTL
at full size and frozen, the self-checking testbench with its twelve runs,
which now measure the line budget on the joins line and the line of 64
merges, coverage and mutants, the constraints of both modes, the flow from
synthesis through scan, placement, clock trees, hold repair, routing, the
routed repair and the GDS merge, and the project's own checks, each of which
the sign-off command's faults check sees fail once. The line budget holds for
every line. CI runs the function checks and the whole flow at full size,
then the report stage: a clean clone of commit aae109e passed .ci/run with
an empty HOME in 53 minutes (the sign-off groups at 4 jobs) and built run
53's final DEF byte for byte.

Open:
- Setup at the slow corner after routing: the labeler's loop from the upper
  window's beat registers through the label pass misses by 0.579 ns at
  sign-off (0.869 ns in the flow's routed repair, tb/pending), with the launch
  clock 0.41 ns after the capture clock. The placed layout met setup
  (+0.014 ns). Closing it, and release 2.0, are the work that follows.
- The die area goal of the locked limits (7,475,000 um2) gives the outline of
  release 1.2. The labeler at one beat a cycle needs 3,380 x 2,600 um
  (8,788,000 um2) at 62% utilization, so the goal misstates the outline of
  this RTL (tb/pending).
- The line areas' registers lie along the core's west side, away from the
  rest of the labeler (runs 51 and 53), since channel E cannot hold the
  labeler with the run queue and the accumulators at the utilization of the
  others. Holding the labeler in channel E crowded the other channels (run
  52).
- A record waits for the first beats of the seventh line after its object's
  finishing line, because morphology holds the end of a closing line until
  the next camera line but one arrives. The eight-line deadline holds only
  while the camera keeps streaming (specification, section 9.5; design
  review R33). The new label pass ends each line on its own last beat, so the
  cause is no longer the labeler.
- The instance count is 87% above the planned 105,000 with MAX_ROW_WIDTH at
  the bottom of its range (15), and the block's 196,412 cells lie above the
  150,000 that the sign-off machine is said to serve: the first sign-off run
  of run 53 ran out of memory at 8 parallel jobs and was repeated at 4.
- The testbench runs take about 70 s together, against the 40 s that the
  sign-off command's note asks, which slows gate-level runs and mutants.
- Three mutant survivors change no output (a move mark set by a flush, a
  same-root bit that another covers, a line-end wait that end_free already
  implies), and stay as survivors.
- The GDS carries no metal fill, and the kit's density rules failed on
  release 1.2's GDS (run 49); they were not run on run 53's.
- The SRAMs are black boxes in DRC and LVS, and IR drop is fed at the
  block's TopMetal1 pins.
- The hand-off views and the integration notes describe release 1.2 (run 46);
  `make handoff` was not run on run 53.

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
| signoff/ | sign-off configurations and locked limits (open items in tb/pending) |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table and records of the runs, and the sign-off record |
