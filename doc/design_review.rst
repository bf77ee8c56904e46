.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

==========================
hessian_bdet design review
==========================

1 Result
========

The plan of hessian_bdet was reviewed before design work by working concrete
cases through it and recomputing its budgets. The review found nine faults (R1
to R9). A later review of the plan by the same method found six more (R10 to
R15). Three further faults came to light after the RTL was written. The first
synthesis showed R16, a simulation of the labeler alone showed R17, and a
probe of the testbench showed R18, which the worst case of make line-budget
holds as a listed miss. The change that balanced pix_clk and hclk against
core_clk for the shift mode and widened the gaps between the macros was
reviewed by the same method, which found R19 to R23. The change to the
table's combiner after RTL freeze, made for R18, was reviewed by the same
method, which found R24 and R25, and its probe of label-starved scenes found
R26 in the reference model. The labeler that takes every beat in one cycle
(hessian_bdet specification, section 3.1) was reviewed by the same method
before its RTL, working the joins, nests and 64-merge lines, four segments in
one beat, merges in one beat, label exhaustion and a reset and a flush in
mid-line through it. The review found R27 to R31 and the low findings of
R32, and the plan was fixed as listed. A probe of its RTL found R33.

Every fault is listed below with its failing case, its severity, the fix in
the current design and the testbench run or layout run that covers it. Bench
runs are those of the hessian_bdet testbench, and numbered runs are layout
runs. A fault marked planned has no covering run yet.

+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| ID     | Failing case                           | Severity   | Fix                                    | Covered by         |
+========+========================================+============+========================================+====================+
| R1     | Forty objects side by side, one run    | high       | Lists keep up to 64 runs and are cut   | lists run          |
|        | each, for more than eight lines fill   |            | above that. The queue holds 512 words, |                    |
|        | 280 to 320 words of a 256-word queue.  |            | eight full lists (lines y-6 to y+1). A |                    |
|        | Dropped runs split records, a dropped  |            | cut line finishes no object and flags  |                    |
|        | list end shifts every later line, and  |            | every object open on it, and list ends |                    |
|        | holding cam_run_ready low deadlocks.   |            | are never dropped.                     |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R2     | The last object is on line L, then 13  | high       | The six queued lists are retired at    | gaps run, idle run |
|        | or 40 lines are empty. Morphology      |            | the sleep. After every start the       |                    |
|        | sleeps with six empty lists queued,    |            | closings of the six lines before the   |                    |
|        | the label region never stops, and      |            | first line are not produced, and the   |                    |
|        | after the wake every list is six lines |            | queue is not read for them.            |                    |
|        | off.                                   |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R3     | core_rst_n is pulsed at beat 500 with  | high       | Beat and list counts live on the       | resets run         |
|        | the next list in the run FIFO. Beat    |            | pix_clk side, which only pix_rst_n     |                    |
|        | 501 is counted as beat 0 and paired    |            | clears. After a core reset alone,      |                    |
|        | with a later list, and the offset      |            | lines without a whole list are         |                    |
|        | never recovers. A pixel-side reset     |            | dropped. After a pixel-side reset      |                    |
|        | alone loses up to 16 beats the same    |            | alone the camera restarts at a list    |                    |
|        | way.                                   |            | and open objects close with the        |                    |
|        |                                        |            | overflow flag.                         |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R4     | The bus releases ahb_hresetn and       | medium     | ahb_hresetn drives the hclk logic      | resets run, ahb    |
|        | writes in the next two cycles. A       |            | directly and is timed as an AHB input. | run                |
|        | two-flop release holds the subordinate |            | It passes through a synchronizer only  |                    |
|        | in reset through both, and they end    |            | into core_clk logic.                   |                    |
|        | OKAY but are lost.                     |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R5     | The configuration is loaded by a       | medium     | A four-phase request and acknowledge   | ahb run, resets    |
|        | toggle. After an even number of        |            | from a stable hold register. The core  | run                |
|        | commits a core reset alone leaves the  |            | takes a fresh copy after its own       |                    |
|        | defaults while AHB reads back the      |            | reset, and a commit pending at an hclk |                    |
|        | programmed values, and an hclk reset   |            | reset takes effect whole or not at     |                    |
|        | during a load captures a changing bus. |            | all.                                   |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R6     | Two spurs are merged into P and Q      | medium     | The merge map holds the current root   | merges run,        |
|        | under separate labels on line y-1 and  |            | of all 255 labels in flops, and a      | capacity run       |
|        | joined on line y. A later run reads a  |            | merge moves every label of the         |                    |
|        | label two links from its root, so a    |            | absorbed root at once, so one lookup   |                    |
|        | component counts twice or a loop is    |            | always gives a root. The table's       |                    |
|        | written.                               |            | parent is written at each merge and    |                    |
|        |                                        |            | never read for a lookup.               |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R7     | rec_ready goes only into a port flop,  | medium     | Every output comes from a flop.        | records run, ahb   |
|        | so a record taken at edge k is shown   |            | rec_ready drives the record register's | run                |
|        | again in cycle k+1. Zero-wait AHB      |            | enable within 3.96 ns, and the AHB     |                    |
|        | responses need HREADYOUT and HRDATA    |            | address phase is decoded within 9.4    |                    |
|        | set from the address phase.            |            | ns.                                    |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R8     | Two columns of six 784 um macros leave | high       | Five rows of three macros, all R0,     | runs 03, 04 and    |
|        | 2,086 to 2,390 um of row-unit height   |            | each facing its own channel, with two  | 09, with the       |
|        | on a 2,060 um die, while the east      |            | aligned vertical gaps in every row.    | floorplan check    |
|        | column runs near 30% utilization.      |            | The outline is derived from the placed |                    |
|        |                                        |            | cell area, and utilization is checked  |                    |
|        |                                        |            | in each channel.                       |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R9     | A 512x64 read leaves 0.35 ns of 7.461  | medium     | Each macro is clocked from the parent  | runs 05 and 10     |
|        | ns. A balanced tree can clock a        |            | of its capture-flop leaf, one buffer   |                    |
|        | capture flop 0.3 ns before its macro   |            | stage (about 0.15 ns) ahead. The clock |                    |
|        | within the region skew, and the path   |            | script reports the skew from each      |                    |
|        | fails by 0.05 ns.                      |            | macro to its capture flops.            |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R10    | Forty objects side by side with lists  | high       | As for R1. The extra 256 queue words   | lists run, labels  |
|        | cut at 32 runs. Objects 33 to 40 are   |            | are flops in the label region.         | run                |
|        | masked away and get no record, an      |            |                                        |                    |
|        | object that ends during cut lines      |            |                                        |                    |
|        | misses its deadline, and at most 32 of |            |                                        |                    |
|        | the 64 accumulators can ever be used.  |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R11    | Tag 1 covers pixels 100 to 199 and tag | high       | Flagged pixels connect only within one | merges run         |
|        | 2 pixels 200 to 299, with a scratch    |            | tag, along the line and between lines. |                    |
|        | over 195 to 204. One label takes all   |            | The labeler compares each run's tag    |                    |
|        | ten pixels, so one record shows 10     |            | with the tag of the label above.       |                    |
|        | pixels and the other none. The same    |            |                                        |                    |
|        | happens when tag 2 starts below the    |            |                                        |                    |
|        | last line of tag 1.                    |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R12    | Tags 4 and 5 finish together while     | medium     | An event for a tag whose record still  | records run        |
|        | rec_ready is low, and tag 5 is used    |            | waits stalls the accumulators until    |                    |
|        | again two lines later. A blemish of    |            | that record has moved into the record  |                    |
|        | the new object is added to the waiting |            | register.                              |                    |
|        | totals of the old one, with no flag.   |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R13    | Row -3 has width 63 and the others     | high       | Erosion row k takes the width of row   | widths run         |
|        | width 1, over an object of gray 100    |            | -k, so the closing is never below the  |                    |
|        | with one pixel of 200. Erosion with    |            | image.                                 |                    |
|        | the widths unmirrored gives 100 at the |            |                                        |                    |
|        | bright pixel, a closing below the      |            |                                        |                    |
|        | image and a false blemish.             |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R14    | Sixty-six one-pixel vertical scratches | medium     | The merge map has one entry for each   | merges run         |
|        | joined on the next line by one scratch |            | label, so every merge fits. A merge    |                    |
|        | of 131 pixels need 65 merges, one more |            | costs the label pass at most one       |                    |
|        | than a 64-entry merge map holds. A     |            | cycle.                                 |                    |
|        | dropped root splits a blemish, and     |            |                                        |                    |
|        | waiting for room hangs.                |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R15    | Widths change from 3 to 63 at a line   | medium     | Widths take effect only while the line | widths run         |
|        | start while dilated lines of width 3   |            | delays hold only zeros, and STATUS[1]  |                    |
|        | are still in the delays. The closings  |            | shows them as pending until then.      |                    |
|        | of six lines fall below the image on a |            |                                        |                    |
|        | bright streak.                         |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R16    | At MAX_ROW_WIDTH 63 the block          | medium     | MAX_ROW_WIDTH is set to 15, the        | runs 01, 02 and 04 |
|        | synthesizes to 173,477 cells. The      |            | nearest, at 155,658 cells after the    |                    |
|        | logic outside the row units alone      |            | labeler was pipelined (48% over the    |                    |
|        | takes about 105,000, the whole planned |            | plan and above the 150,000 cells that  |                    |
|        | count, so no accepted width reaches    |            | the sign-off machine serves). The      |                    |
|        | the planned 105,000 instances.         |            | outline is derived from the placed     |                    |
|        |                                        |            | cell area. The instance count stands   |                    |
|        |                                        |            | as a deviation.                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R17    | Flags lie on every other pixel of a    | medium     | The label pass labels the segments at  | capacity run       |
|        | line under a flagged line, so every    |            | two new starts of a beat in one cycle. |                    |
|        | beat holds two separate segment        |            | Such a line takes 1,025 cycles, and    |                    |
|        | starts. The label pass takes two       |            | one with nothing flagged above about   |                    |
|        | cycles a beat, 2,048 cycles a line     |            | 1,150, since two new labels in one     |                    |
|        | against the 1,625 of a camera line,    |            | beat still take two cycles. The        |                    |
|        | and a stream of such lines falls below |            | capacity run sends such lines at the   |                    |
|        | 80,000 lines/s.                        |            | camera rate and checks every line      |                    |
|        |                                        |            | against the camera's schedule.         |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R18    | A comb of one tag holds 250 separate   | medium     | The table's combiner holds the last    | make line-budget:  |
|        | one-pixel scratches between its teeth, |            | two flushed roots (commit 528beb9), so | comb case 1,025    |
|        | so every beat ends two segments of     |            | the comb takes 1,025 cycles a line.    | and capacity run;  |
|        | different roots. The table takes one   |            | The worst line that the interface      | joins case 1,342   |
|        | update a cycle, and the label pass     |            | allows takes 1,342 cycles by the       | and worst case     |
|        | waits one cycle a beat. Each line      |            | derivation of specification section    | 1,329, listed      |
|        | takes 1,265 cycles with no merge, over |            | 9.1, limited by the label pass and the | misses             |
|        | the budget of 1,152.                   |            | upper window on joins and by fourth    |                    |
|        |                                        |            | segment starts. One held root, two     |                    |
|        |                                        |            | held roots and a counter of each       |                    |
|        |                                        |            | label's line area each miss the        |                    |
|        |                                        |            | budget, so the worst line stays a      |                    |
|        |                                        |            | listed miss. The camera rate holds.    |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R19    | The root delay chains of pix_clk and   | medium     | The chain stops before its clock's     | run 17, clock      |
|        | hclk follow core_clk's mean insertion  |            | latest register passes 2.55 ns on      | check after the    |
|        | with no cap of their own. A core_clk   |            | estimates, and the clock stage fails   | trees and after    |
|        | tree 0.25 ns deeper on the routed      |            | if that leaves the clock over 0.5 ns   | routing            |
|        | layout, still within its 3.0 ns limit, |            | short of core_clk's mean.              |                    |
|        | would push pix_clk and hclk past their |            |                                        |                    |
|        | 2.7 ns limit. On placement estimates   |            |                                        |                    |
|        | run 14 put pix_clk's latest register   |            |                                        |                    |
|        | at 2.707 ns.                           |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R20    | The specification said the chain       | low        | Section 8 states the window as built,  | run 17             |
|        | brings pix_clk and hclk within 0.1 ns  |            | and its tables and the integration     |                    |
|        | of core_clk's mean, while the chain    |            | notes give the routed figures of the   |                    |
|        | stops between 0.165 and 0.035 ns below |            | final layout.                          |                    |
|        | it (hclk 0.155 ns in run 15). Its      |            |                                        |                    |
|        | clock tables and the integration notes |            |                                        |                    |
|        | still gave the trees of run 10.        |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R21    | The chains add about 62 uW at typical  | low        | Idle power is measured again on the    | make idle-power on |
|        | in idle and at full load alike, which  |            | layout with the chains. The masker's   | run 17             |
|        | raises the idle ratio while it already |            | run buffer gets a clock gate for each  |                    |
|        | failed (15.85% in run 12).             |            | entry, which takes it off the ungated  |                    |
|        |                                        |            | control branch.                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R22    | Section 6.1 counted 2,321,537 um2 of   | low        | The outline is computed again at RTL   | run 17, floorplan  |
|        | macros and keep-outs, while 8 um rings |            | freeze with 8 um rings. The gaps count | check              |
|        | give 2,377,549 um2, so utilization of  |            | as free core, because the legalizer    |                    |
|        | the free core was 62.7% and not 62.0%. |            | may use them, and the document says    |                    |
|        | The gaps, under soft blockages, grew   |            | so.                                    |                    |
|        | by 76,536 um2.                         |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R23    | The band above row E is 9.0 um high    | low        | The specification states where the     | run 16 placement   |
|        | and loses 8 um to row E's keep-outs,   |            | register block is placed (channel E,   |                    |
|        | so no row of the register block fits   |            | beside the eastern gap) and that       |                    |
|        | there, while section 8 runs hclk's     |            | hclk's tree reaches it through the     |                    |
|        | trunk to a register block in the       |            | gaps.                                  |                    |
|        | north.                                 |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R24    | The change of R18 lets one queue entry | medium     | Two stretches of the merges run fill   | merges run         |
|        | carry four flushes, two evictions and  |            | the fourth slot at the line's right    |                    |
|        | the two held roots that a line end     |            | edge and evict a root that the same    |                    |
|        | releases, but no bench case fills the  |            | push absorbs. The mutant fails the     |                    |
|        | fourth slot or evicts a root that the  |            | merges run (area 50 against 56).       |                    |
|        | same push absorbs. A mutant that sends |            |                                        |                    |
|        | area 0 from the fourth slot passes     |            |                                        |                    |
|        | every run. A run of tag 7 from pixel   |            |                                        |                    |
|        | 4000 to 4095 with one-pixel stripes at |            |                                        |                    |
|        | 4080 to 4094 fills all four slots on   |            |                                        |                    |
|        | each line, and its area is 168 against |            |                                        |                    |
|        | the mutant's 148.                      |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R25    | After the change of R18 the            | low        | The documents give the measured        | specification      |
|        | specification, the design review, the  |            | figures, section 10.1 lists the change | sections 9.1 and   |
|        | README and the pending list still gave |            | with its reason, and the worst case    | 10.1, pending list |
|        | the comb case at 1,265 cycles, section |            | has its pending row.                   |                    |
|        | 10.1 did not list the change after RTL |            |                                        |                    |
|        | freeze, and the worst case had no      |            |                                        |                    |
|        | pending row.                           |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R26    | Random scenes that run out of labels   | low        | The model takes the decision on the    | model checks       |
|        | gave records from the RTL that         |            | first pixel (commit 06a2e7d). Every    | (hand-worked       |
|        | differed from the reference model on   |            | committed case is unchanged, and the   | case), six stress  |
|        | six of 120 seeds (seed 85: count 792   |            | six seeds now agree.                   | seeds outside the  |
|        | and area 2,683 against 778 and 2,854). |            |                                        | bench              |
|        | The RTL follows section 2.6. The model |            |                                        |                    |
|        | took the label decision on the whole   |            |                                        |                    |
|        | segment, so a segment with a free      |            |                                        |                    |
|        | first pixel and a later contact held   |            |                                        |                    |
|        | one label less for two lines and moved |            |                                        |                    |
|        | the point where labels ran out.        |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R27    | Line A ends with 64 merges two to a    | high       | Merges write nothing into the table at | merges run, lines  |
|        | beat in its last 32 beats, and line B  |            | once. An absorbed root keeps its area  | 61 to 70 (commit   |
|        | begins with 64 merges two to a beat    |            | and is marked to move, and the table   | 0843ca9): 64       |
|        | and has 64 runs in 16 beats. With a    |            | moves old marks during the next line   | merges in the last |
|        | merge queue of 32 the queue is full at |            | (section 3.4). No merge work reaches   | 32 beats, then 64  |
|        | B's first beat, each merge beat of B   |            | the pass, and the worst line is 1,102  | in the first 32    |
|        | takes four cycles, and B takes 1,024 + |            | cycles (section 9.1.1).                | with 64 runs in 16 |
|        | 96 + 47 = 1,167 cycles, over the       |            |                                        | beats; 1,038.9     |
|        | budget, where the plan derived 1,115   |            |                                        | cycles a line      |
|        | for the worst line from an empty       |            |                                        | against 1,152      |
|        | queue.                                 |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R28    | No label is free on line y. Components | high       | Dropped segments are decided first,    | labels run, line   |
|        | P and Q of tag 4 lie above pixels 102  |            | from registers, and their contacts,    | 68 (commit         |
|        | and 104. A tag-4 segment over pixels   |            | like a carried LOST segment's, are     | 0843ca9), and a    |
|        | 100 to 103 touches nothing at pixel    |            | masked before the classes (section     | model check: two   |
|        | 100 and is dropped, but its pixels 101 |            | 3.2).                                  | closes, no merge   |
|        | and 103 touch P and Q. Section 2.6     |            |                                        |                    |
|        | keeps P and Q apart (two closes),      |            |                                        |                    |
|        | while the plan put both in one class   |            |                                        |                    |
|        | and merged them (one close).           |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R29    | Pixels x-1 to x+4 of the line above    | medium     | A beat holds at most four merges, two  | merges run, beats  |
|        | are one-pixel runs of tags 1, 2, 1, 2, |            | of each tag. The pass splits it two    | of four merges     |
|        | 1, 2, each its own root, and pixels x  |            | and two, and 64 merges cost at most 21 | (commit 3f34053);  |
|        | to x+3 are one-pixel runs of tags 1,   |            | cycles (sections 3.2 and 9.1.1).       | the 21-cycle bound |
|        | 2, 1, 2. The beat holds four merges,   |            |                                        | is derived only    |
|        | where the plan claimed three at most,  |            |                                        |                    |
|        | and the merge bound grew from 43 to 47 |            |                                        |                    |
|        | cycles.                                |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R30    | Root 7 is absorbed on line m and the   | medium     | As built, the supply counts the labels | labels run, lines  |
|        | other 254 labels are held through line |            | returned at a line end from the cycle  | 71 to 74 (commit   |
|        | m+1. Beat 0 of line m+2 has a tag-2    |            | after it, and the pass waits that one  | 0843ca9): the      |
|        | segment that touches nothing. The      |            | cycle for a first beat that needs a    | first beat takes   |
|        | supply, rebuilt from the states of the |            | label while only returning labels are  | label 7            |
|        | line-end cycle, still counts label 7   |            | free (section 3.1).                    |                    |
|        | as returning, so the segment is        |            |                                        |                    |
|        | dropped where section 2.6 gives it     |            |                                        |                    |
|        | label 7.                               |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R31    | On the first beat of a line, position  | medium     | On the first beat the window looks up  | lists run, lines   |
|        | 0 lies outside the line, and positions |            | positions 1 to 5 and also uses the     | 46 and 47 (commit  |
|        | 1 to 5 are pixels 0 to 4 of the line   |            | map's fifth port, which the table then | 0843ca9): labels 1 |
|        | above, which one-pixel runs of tags 1, |            | leaves for one cycle (section 3.1).    | to 5 above the     |
|        | 2, 1, 2, 1 can fill with five new      |            |                                        | first beat         |
|        | labels. The plan's window had four     |            |                                        |                    |
|        | ports and took positions 0 and 1 from  |            |                                        |                    |
|        | the beat before, which is the end of   |            |                                        |                    |
|        | the line before last.                  |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R32    | Low findings of the same review: the   | low        | Sections 3.1 to 3.5, 9.1 and 9.10      | specification      |
|        | worst line of 1,115 could not be       |            | corrected. The walker bound stays 48   | sections 3 and 9;  |
|        | built; the walker bound ignored its    |            | as a maximum. The interface changes    | interface with the |
|        | buffer (about 41 against 48); the      |            | with the RTL.                          | RTL                |
|        | table's work per line left out merges  |            |                                        |                    |
|        | carried from the line before; the      |            |                                        |                    |
|        | line-end wait named the wrong line's   |            |                                        |                    |
|        | closes; the state table had no         |            |                                        |                    |
|        | transition for a label given out and   |            |                                        |                    |
|        | joined in one beat; the line areas'    |            |                                        |                    |
|        | cell count was short by 1,000 to 4,000 |            |                                        |                    |
|        | cells; the loop depth left out the     |            |                                        |                    |
|        | split and the dropped segments; a      |            |                                        |                    |
|        | flush did not clear the walker's       |            |                                        |                    |
|        | buffer or the carried segment; and the |            |                                        |                    |
|        | interface still gives the record       |            |                                        |                    |
|        | deadline's condition.                  |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+
| R33    | The plan said that the labeler at one  | medium     | The condition stays listed, with       | probe of commit    |
|        | beat a cycle, which ends a line on its |            | morphology as its cause                | 0f857cc outside    |
|        | last beat, removes the record          |            | (specification, sections 3, 3.4 and    | the bench (section |
|        | deadline's condition on line f+7. An   |            | 9.5).                                  | 10.2)              |
|        | object with one blemish finishes on    |            |                                        |                    |
|        | line f = 4 and the camera pauses six   |            |                                        |                    |
|        | lines after it: the record stays in    |            |                                        |                    |
|        | the block through a 400 us pause and   |            |                                        |                    |
|        | leaves 0.28 us after the first beat of |            |                                        |                    |
|        | line f+7, in both simulators.          |            |                                        |                    |
|        | Morphology holds the last 13 beats of  |            |                                        |                    |
|        | a closing line until about 17 beats of |            |                                        |                    |
|        | the camera line after next have        |            |                                        |                    |
|        | entered.                               |            |                                        |                    |
+--------+----------------------------------------+------------+----------------------------------------+--------------------+

The review recomputed the other budgets of the plan and found them to hold.
These are the enable path to the root clock gates, the port budgets, the share
of gated flops, the idle power, the pins on each side, the line rate and the
record latency. The core_clk insertion split holds with no margin, and the
routed layout of run 10 stays within it (hessian_bdet specification, section
8). The line rate holds for the lines that the specification lists (section
9.1).
