.. ==========================================================================
.. README.rst
.. Table of the block's runs
.. ==========================================================================

Runs of hessian_bdet
====================

Every run that decided something is listed below and has a short record
beside this file. Slack figures are for core_clk at the slow corner with 5%
OCV and the specification's uncertainty; pix_clk and hclk are named where
they fail. A dash marks a figure that the run did not reach.

=== =========================== ========= ======== ======== ======== ======== === ========= ===================
Run Purpose                     Stage     WNS (ns) TNS (ns) Hold     Overflow DRC Cells     Std-cell area (mm2)
=== =========================== ========= ======== ======== ======== ======== === ========= ===================
01  first synthesis, width 63   synthesis -10.22 e \-       \-       \-       \-  173,477   2.95
02  width set to 15             synthesis -9.52 e  \-       \-       \-       \-  136,168   2.35
03  trial placement, width 63   placement -1.358   -974     \-       0        \-  173,477   3.69 placed
04  placement, width 15         placement +0.293   0        \-       \-       \-  155,658   3.09 placed
05  clock trees, gates at root  cts       +0.08    0        -0.92    \-       \-  189,446 i 3.354
06  hold repair                 hold      +0.076   0        +0.038   \-       \-  191,217 i 3.379
07  global route                groute    -0.029   -0.029   +0.031   2,348    \-  199,263 i 3.443
08  detailed route              route     +0.179   0        +0.041   \-       0   199,263 i 3.443
09  clean clone, routed repair  eco       +0.103   0        +0.068   3,604    0   197,999 i 3.433
10  15% reserve on Metal4, 5    eco       +0.183   0        +0.061   775      0   196,284 i 3.419
11  hold repair in shift mode   eco       +0.114   0        +0.071   787      0   198,684 i 3.435
12  sign-off command, whole     sign-off  -0.053 s -0.053 s -0.882 s 787      0   198,684 i 3.435
13  pix_clk, hclk balanced      sign-off  +0.081 s 0        +0.014 s 781      0   197,893 i 3.434
14  gaps of 120 um              eco       +0.184   0        +0.073   475      0   198,541 i 3.438
15  routability-driven placer   eco       +0.188   0        +0.071   523      0   197,475 i 3.430
16  sign-off, wider gaps        sign-off  -0.133 s -0.133 s +0.080   523      0   205,792 i 3.491
17  masker run buffer gates     placement \-       \-       \-       \-       \-  151,699   3.08 placed
18  outline at RTL freeze       route     +0.079   0        +0.050   334      0   195,358 i 3.431
19  corner extraction in repair sign-off  +0.216 s 0        +0.069 s 334      0   198,043 i 3.451
20  final layout, SIGNOFF PASS  sign-off  +0.183 s 0        +0.066 s 170      0   195,282 i 3.425
21  heights net of keep-outs    groute    +0.118   0        +0.069   242      \-  199,398 i 3.467
22  gap-mouth blockages, failed groute    +0.222   0        +0.076   268      \-  196,635 i 3.456
23  row-unit regions, failed    groute    -0.240   -0.240   -0.126   389      \-  200,204 i 3.490
24  run queue region, failed    groute    +0.139   0        +0.072   1,006    \-  197,599 i 3.478
25  table capture flops at pins groute    +0.140   0        +0.074   447      \-  196,539 i 3.454
26  row-unit stretches, failed  groute    +0.247   0        +0.066   474      \-  \-        \-
27  channel shares B to D +20%  eco       +0.146   0        +0.086   7        0   197,586 i 3.457
28  channel shares +25%, failed groute    +0.206   0        +0.065   42       \-  197,882 i 3.464
29  row-0 regions, failed       groute    +0.231   0        +0.074   134      \-  200,004 i 3.489
30  final layout, SIGNOFF PASS  sign-off  +0.290 s 0        +0.077 s 7        0   200,550 i 3.478
31  release 1.0, clean clone    sign-off  +0.290 s 0        +0.077 s 7        0   200,550 i 3.478
32  extra DRC rules, unfinished drc       \-       \-       \-       \-       \-  200,550 i 3.478
33  flow report as sign-off     report    +0.287   0        +0.081   \-       \-  200,550 i 3.478
34  reroutes, padding, passes   groute    +0.065   0        +0.054   3        \-  \-        \-
35  slack over path groups      eco       +0.146   0        +0.086   7        0   200,550 i 3.478
36  extra DRC rules, release    drc       \-       \-       \-       \-       0   200,550 i 3.478
37  make signoff, 3a91b3d       sign-off  +0.290 s 0        +0.077 s 7        0   200,550 i 3.478
38  placement reserve, failed   groute    +0.280   0        +0.072   19       \-  \-        \-
39  route variants, failed      groute    +0.147   0        +0.057   5        \-  \-        \-
40  straps every 100 um         sign-off  +0.303 s 0        +0.082 s 2        0   198,562 i 3.463
41  stack columns, failed       groute    +0.300   0        +0.068   2        \-  \-        \-
42  release 1.1, clean clone    sign-off  +0.303 s 0        +0.082 s 2        0   198,562 i 3.463
43  extra DRC rules, 1.1        drc       \-       \-       \-       \-       0   198,562 i 3.463
44  stack-free bands, failed    groute    +0.251   0        +0.075   0        \-  \-        \-
45  half stacks in bands, fail. groute    +0.173   0        +0.074   1        \-  \-        \-
46  stacks of every other strap sign-off  +0.216 s 0        +0.076 s 0        0   200,018 i 3.488
47  extra DRC rules, run 46     drc       \-       \-       \-       \-       0   200,018 i 3.488
48  release 1.2, clean clone    sign-off  +0.216 s 0        +0.076 s 0        0   200,018 i 3.488
49  density rules, failed       drc       \-       \-       \-       \-       \-  200,018 i 3.488
50  placement, one beat cycle   placement -0.157   -1.700   \-       \-       \-  199,037   3.889 placed
51  line areas west, stopped    groute    -1.262   -361.5   +0.074   2,585    \-  198,262   4.289
52  labeler region, failed      placement -1.318   \-       \-       \-       \-  196,412   3.965 placed
53  first full pass, 2049a7b    sign-off  -0.579 s -241.5 s +0.061 s 13       0   252,193 i 4.224
54  Liberty, margins by stage   sign-off  -0.138 s -2.613 s +0.016 s 5        0   254,127 i 4.265
55  loop region, failed         groute    -4.845   \-       \-       20,000   \-  \-        \-
56  useful skew, repair effort  sign-off  +0.024 s 0        +0.055 s 0        0   257,094 i 4.284
57  make signoff, 8aade41       sign-off  +0.024 s 0        +0.055 s 0        0   257,094 i 4.284
58  reset repairs, e35fecb      eco       -0.662   \-       +0.104   7        0   \-        \-
59  skew on the tree's timing   eco       -0.001   \-       +0.105   9        0   \-        4.303
60  loop registers too, stopped route     -0.942   \-       +0.042   9        0   \-        \-
61  raise on 16-pin nets        report    +0.032   \-       +0.081   5        0   261,852 i 4.315
62  tree on slow rules, failed  eco       -0.002   \-       +0.102   8        0   \-        4.299
63  make signoff, 0859923       sign-off  +0.079 s 0        +0.078 s 5        0   261,837 s 4.315
64  raise within 8 pins         sign-off  -0.009 s -0.018 s +0.075 s 3        0   256,274 i 4.302
65  clock nets split in repair  sign-off  +0.094 s 0        +0.078 s 5        0   261,855 i 4.315
66  make signoff, 57dc1a6       sign-off  +0.094 s 0        +0.078 s 5        0   261,840 s 4.315
67  clean clone, CI, 9c35bf4    eco       +0.074   \-       +0.106   5        0   261,855 i 4.315
68  extra and density rules     drc       \-       \-       \-       \-       \-  261,840 s 4.315
=== =========================== ========= ======== ======== ======== ======== === ========= ===================

Figures marked s are the sign-off command's own, with its extraction; run
12's hold figure is the shift mode's at slow, the others' core_clk's at
fast. Figures marked e are the synthesis tool's estimate of the placed design,
before any repair. Cell counts marked i are the layout's instances, with
the macros and the buffers of the trees and repairs and without fill. The
count of runs 30 to 37 first stood at 197,586, which was the count at
global routing; the final layout, after the routed repair, holds 200,550
(counted again from release 1.0's DEF in run 40). The counts of earlier
runs were not counted again and may be taken at global routing too. Hold
is core_clk's worst slack at the fast corner, and overflow counts the
gcells over the capacity that the global router's track reserve leaves.
Run 03 used a trial outline of 3,220 x 2,480 um and ideal clocks; its
overflow figure comes from a global route that was not part of the flow.
Runs 05 to 08 used the netlist of commit 8002fb7, runs 09 to 16 the RTL of
commit 4131dab, runs 17 to 19 the RTL of commit f5e4fc9, run 20 the frozen RTL of
commit 228f30c, and runs 21 and 22 the RTL of commit 528beb9, with the
table combiner change after freeze; on that RTL, run 20's flow leaves 657
gcells over the reserve (+0.124 ns setup, +0.063 ns hold). Runs 21 to 29
used the RTL of commit 528beb9 as well; their global-route figures are
taken after the stage's repair, and run 27's instances and area at global
routing. Runs 13
to 16 used the outline of 3,108 x 2,391 um, and runs 18 to 22 the outline
of 3,117 x 2,398 um fixed at RTL freeze. From run 19 on, the flow's figures
come from extraction with each corner's rules (capacitance 12% over and
under the kit's nominal rules) rather than the nominal rules alone. Run 13's
and run 19's figures marked s come from sign-off's slack check alone, run
16's, run 20's, run 30's, run 31's, run 37's, run 40's, run 42's, run 46's and run 48's from its whole run. Sign-off's own slack check on the final layouts of
runs 10 and 11 is given in run 11. Run 33 times run 30's layout with the
kit flow's cell Liberty and the technology LEF's cut resistance, as
sign-off does; every run before it used the kit's newer Liberty and a tenth
of that resistance, which set its figures up to 0.14 ns below sign-off's
for setup at the slow corner. Run 34 gives the full reroutes, the step of its three that came nearest.
Runs 38, 39 and 41 were judged at global route in scratch folders and
changed nothing in the flow.
Run 49 failed on the kit's density rules alone (119 markers of 11 rules),
since the flow inserts no metal fill. Runs 50 to 53 carry the labeler at one
beat a cycle in the outline of 3,380 x 2,600 um (run 50's trial outline was
3,354 x 2,580 um); run 53's figures marked s come from sign-off's whole run. Runs 54 to 57 time every
stage with the kit flow's cell Liberty, as sign-off does (run 53's flow
figures are on the kit's newer Liberty, which read its worst path 0.28 ns
slower); run 54's and run 56's figures marked s come from sign-off's slack
check alone, run 57's from its whole run, which a full disk cut short after its slack check. Run 55 was stopped at global
route, whose congestion report lists 20,000 gcells. Run 56 took synthesis
and the floorplan from run 54, and run 57 rebuilt it from the commit to the
same final DEF. Runs 58 to 65 carry the RTL of commit e35fecb with its
reset and commit repairs; runs 59 to 62 and 64 took synthesis, the
floorplan and the placement from run 58, and run 63 rebuilt run 61's
final DEF from the commit. Their flow figures give no TNS, since the
stages' figure files hold the worst slack only. Run 63's figures marked s
come from sign-off's whole run (its cell count is the sign-off command's
placed cells), runs 64's and 65's from its slack and electrical checks
alone; run 65 is run 63's routed layout through the routed repair of
commit 3b1acc6. Run 66 is make signoff of commit 57dc1a6, which redid the
routed repair and the GDS merge in run 63's build folder and gave run 65's
final DEF byte for byte; its figures marked s come from sign-off's whole
run, which passed. Run 67 is .ci/run of a clean clone of commit 9c35bf4,
which rebuilt run 66's final DEF byte for byte. Run 68 ran the kit's extra
and density rules on run 66's GDS; only density minimums failed.
