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

The picture shows the placement of the commit named below: five rows of three
SRAMs with the logic in the channels under their pin edges, the labeler and the
accumulators in the wide channel under the top row.

## Targets and results

The figures come from commit 28b3473 plus the README (CI dry run in a clean
clone), except where a run is named. Nothing is signed off yet.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Line budget (capacity run, FIGURE line_cycles) | at most 1,152 cycles | 1,150 | met |
| Bench runs | 12 runs pass | 12 of 12 pass | met |
| RTL coverage | 90% lines and branches | 99.3% lines, 98.2% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | met, 2 survivors listed |
| Instances | planned 105,000, ceiling 210,000 | 155,658 cells after synthesis | open, 48% over plan |
| Setup at placement, ideal clocks, slow, 5% OCV | WNS at least 0 | core_clk +0.293 ns, pix_clk +2.692, hclk +3.316 | met at placement only |
| 512x64 read paths at placement | positive slack | +0.354 to +0.368 ns | met at placement only |
| Utilization | 62% of the free core | 64.6% placed | open |
| core_clk insertion and skew | 3.0 ns, 0.6 ns per region, 0.8 ns domain | not measured | open |
| pix_clk and hclk insertion and skew | 2.7 ns, 0.5 ns | not measured | open |
| Regional gates | at most two buffers from the port | not measured | open |
| Gated core_clk flops | at least 90% | not measured | open |
| Idle standard-cell power | at most 15% of full load | not measured | open |
| Setup and hold, both modes, slow and fast, routed | no negative slack | not routed | open |
| Static IR drop | 3% per rail | not measured | open |
| DRC and LVS | clean | no GDS yet | open |

## What is closed and what is open

Closed: the specification, interface and review documents, the reference
model, the whole RTL at full size, the self-checking testbench with its twelve
runs, the constraints of both modes, and a flow from synthesis through scan
stitching and placement on the designed floorplan.

Open:
- The instance count is 48% above the planned 105,000 with MAX_ROW_WIDTH at
  the bottom of its range (15). The logic outside the row units, above all the
  labeler's merge map, is about twice its planned share (runs 01 and 02 in
  runs/).
- A line whose blemish flags alternate pixel by pixel takes the labeler 2,048
  cycles, above the 1,152-cycle budget (review row R17 in doc/design_review.rst).
- Clock trees, routing, GDS, the full sign-off run, the project's own clock,
  gate, power and scan-shift checks, and RTL freeze.
- Two mutants survive (doc/specification.rst, section 10).

## Use

The test command, which CI runs through .ci/run:

    make ci

It runs the reference model's checks, then `signoff run` with the groups lock,
design, bench, coverage and mutants, then the flow at full size as far as it
reaches (now placement), the early sign-off run on the placed DEF, the
floorplan and scan check, the equivalence of the placed netlist with the RTL,
and the check of the flow's figures against signoff/pending.

Other targets: `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, `make equiv`, `make function`, `make readme-picture`.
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
