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

![Placed layout](doc/images/layout.png)

The picture shows the routed layout of run 11 in runs/: five rows of three
SRAMs with the logic in the channels under their pin edges, and the labeler
and the accumulators in the wide channel under the top row.

## Targets and results

The flow figures come from run 11 (commit 3bb92fa, clean clone). The
sign-off figures come from the whole run of the sign-off command on commit
2e261fd, whose RTL and flow are those of run 11. The block is not signed
off.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Line budget (capacity run, FIGURE line_cycles) | at most 1,152 cycles | 1,150 | met |
| Camera rate with flags on every other pixel | 12.5 us a line | 10.25 us longest line | met |
| Bench runs | 12 runs pass | 12 of 12 on RTL; all 24 gate-level items on the synthesized and final netlists | met |
| RTL coverage | 90% of lines and branches | passed (sign-off coverage check) | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | met, one survivor listed |
| Instances | planned 105,000, ceiling 210,000 | 155,658 synthesized, 198,684 in the layout | open, 48% over plan |
| Utilization | 62% of the free core | 62.8% placed | met |
| core_clk insertion | at most 3.0 ns | 2.321 to 2.624 ns | met (flow extraction) |
| core_clk skew | 0.6 ns per region, 0.8 ns across the domain | 0.101 to 0.286 ns per region, 0.303 ns across | met (flow extraction) |
| pix_clk and hclk insertion and skew | 2.7 ns, 0.5 ns | 1.144 to 1.175 ns, 0.031 ns; 1.113 to 1.130 ns, 0.018 ns | met (flow extraction) |
| Regional gates | at most two buffers from the port | two (morph, accum), one (label) | met |
| Gated core_clk flops | at least 90% | 91.6% | met |
| Setup, functional mode, slow, sign-off extraction | no negative slack | -0.053 ns on one path | open |
| Hold, shift mode, sign-off extraction | no negative slack | -0.882 ns slow, -0.497 ns fast, 21 to 26 paths | open |
| Removal, shift mode, fast | no negative slack | -0.022 ns on two endpoints | open |
| Setup and hold, functional mode, other corners | no negative slack | met | met |
| Router DRC, unrouted nets, antennas | none | 0, 0, 0 | met |
| Global route overflow | none | 787 gcells over the track reserve, none over full tracks | open |
| Idle standard-cell power | at most 15% of full load | not measured | open |
| Hand-off views (`make handoff`) | GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC of both modes, clock and idle power figures | all built from run 12's layout in 25 s; idle power given as not measured | open until idle power is measured |
| Static IR drop | 3% per rail | 0.12% on VDD, 0.11% on VSS, fed at all 62 TopMetal1 pin shapes | met, optimistic until the chip's strap pitch is given as sources |
| DRC and LVS of the GDS | clean | DRC 3 of 3 and LVS 11 of 11 items passed | met without the kit's extra rules and density |
| Macro area goal | at least 2,143,000 um2 | 2,090,029 um2 by the kit's views | pending, the limit misstates the requirement |

## What is closed and what is open

Closed: the specification, interface and review documents, the reference
model, the whole RTL at full size, the self-checking testbench with its twelve
runs, coverage and mutants, the constraints of both modes, and a flow from
synthesis through scan stitching, placement, clock trees, hold repair, global
and detailed routing, a repair on the routed layout and the GDS merge. CI
runs all of it at full size in about 16 minutes.

Open:
- The instance count is 48% above the planned 105,000 with MAX_ROW_WIDTH at
  the bottom of its range (15). The logic outside the row units, above all the
  labeler's merge map, is about twice its planned share (runs 01 and 02).
- Sign-off's slack check fails on one functional setup path (-0.053 ns) and on
  hold and removal in the shift mode; the routed repair runs in the
  functional mode only. signoff/pending lists each miss.
- Global routing leaves 787 gcells over the track reserve in the row gaps and
  channel mouths of rows B to D.
- Idle power has no measurement yet, and the RTL is not frozen.
- A record waits for the first beats of the seventh line after its object's
  finishing line, so the eight-line deadline holds only while the camera keeps
  streaming (doc/specification.rst, section 9.5).
- One mutant survives in the label pass (doc/specification.rst, section 10).
- The kit's extra DRC rules are left out of working runs (signoff/hessian_bdet.toml).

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
then the project's own checks (floorplan and scan, clocks, a four-state
check that no output is unknown after reset, and a shift simulation through
every scan chain).

`make handoff` writes the views for the chip from the final layout into
build/flow/handoff: GDS, abstract LEF, a timing model at each corner,
netlist, SPEF, both constraint files and a table of clock and idle power
figures (doc/integration.rst, section 7).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make hold`, `make global-route`, `make route`, `make eco`, `make gds`,
`make equiv`, `make function`, `make own-checks`, `make readme-picture`.
build/ should be a link to a folder outside the checkout.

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
| runs/ | table and records of the runs |
