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
R15). Every fault is listed below with its failing case, its severity, the fix
in the current design and the bench or layout run that covers it. A run marked
planned has not been run yet.

+------+--------------------------------------+----------+--------------------------------------+----------------+
| ID   | Failing case                         | Severity | Fix                                  | Covered by     |
+======+======================================+==========+======================================+================+
| R1   | Forty objects side by side, one run  | high     | Lists keep up to 64 runs and are cut | lists run,     |
|      | each, for more than eight lines fill |          | above that. The queue holds 512      | planned        |
|      | 280 to 320 words of a 256-word       |          | words, eight full lists (lines y-6   |                |
|      | queue. Dropped runs split records, a |          | to y+1). A cut line finishes no      |                |
|      | dropped list end shifts every later  |          | object and flags every object open   |                |
|      | line, and holding cam_run_ready low  |          | on it, and list ends are never       |                |
|      | deadlocks.                           |          | dropped.                             |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+
| R2   | The last object is on line L, then   | high     | The six queued lists are retired at  | gaps run and   |
|      | 13 or 40 lines are empty. Morphology |          | the sleep. After every start the     | idle run,      |
|      | sleeps with six empty lists queued,  |          | closings of the six lines before the | planned        |
|      | the label region never stops, and    |          | first line are not produced, and the |                |
|      | after the wake every list is six     |          | queue is not read for them.          |                |
|      | lines off.                           |          |                                      |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+
| R3   | core_rst_n is pulsed at beat 500     | high     | Beat and list counts live on the     | resets run,    |
|      | with the next list in the run FIFO.  |          | pix_clk side, which only pix_rst_n   | planned        |
|      | Beat 501 is counted as beat 0 and    |          | clears. After a core reset alone,    |                |
|      | paired with a later list, and the    |          | lines without a whole list are       |                |
|      | offset never recovers. A pixel-side  |          | dropped. After a pixel-side reset    |                |
|      | reset alone loses up to 16 beats the |          | alone the camera restarts at a list  |                |
|      | same way.                            |          | and open objects close with the      |                |
|      |                                      |          | overflow flag.                       |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+
| R4   | The bus releases ahb_hresetn and     | medium   | ahb_hresetn drives the hclk logic    | resets run and |
|      | writes in the next two cycles. A     |          | directly and is timed as an AHB      | ahb run,       |
|      | two-flop release holds the           |          | input. It passes through a           | planned        |
|      | subordinate in reset through both,   |          | synchronizer only into core_clk      |                |
|      | and they end OKAY but are lost.      |          | logic.                               |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+
| R5   | The configuration is loaded by a     | medium   | A four-phase request and acknowledge | resets run,    |
|      | toggle. After an even number of      |          | from a stable hold register. The     | planned        |
|      | commits a core reset alone leaves    |          | core takes a fresh copy after its    |                |
|      | the defaults while AHB reads back    |          | own reset, and a commit pending at   |                |
|      | the programmed values, and an hclk   |          | an hclk reset takes effect whole or  |                |
|      | reset during a load captures a       |          | not at all.                          |                |
|      | changing bus.                        |          |                                      |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+
| R6   | Two spurs are merged into P and Q    | medium   | Every table read passes through a    | merges run and |
|      | under separate labels on line y-1    |          | merge map in flops that holds the    | capacity run,  |
|      | and joined on line y. A later run    |          | root of each label absorbed on the   | planned        |
|      | reads a label two links from its     |          | current line. It is written back     |                |
|      | root, so a component counts twice or |          | into the table during the next line. |                |
|      | a loop is written.                   |          |                                      |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+
| R7   | rec_ready goes only into a port      | medium   | Every output comes from a flop.      | records run    |
|      | flop, so a record taken at edge k is |          | rec_ready drives the record          | and ahb run,   |
|      | shown again in cycle k+1. Zero-wait  |          | register's enable within 3.96 ns,    | planned        |
|      | AHB responses need HREADYOUT and     |          | and the AHB address phase is decoded |                |
|      | HRDATA set from the address phase.   |          | within 9.4 ns.                       |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+
| R8   | Two columns of six 784 um macros     | high     | Five rows of three macros, all R0,   | layout run at  |
|      | leave 2,086 to 2,390 um of row-unit  |          | each facing its own channel, with    | placement,     |
|      | height on a 2,060 um die, while the  |          | two aligned vertical gaps in every   | planned        |
|      | east column runs near 30%            |          | row. The outline is computed again   |                |
|      | utilization.                         |          | at RTL freeze, and utilization is    |                |
|      |                                      |          | checked in each channel.             |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+
| R9   | A 512x64 read leaves 0.35 ns of      | medium   | Each macro is clocked from the       | layout run     |
|      | 7.461 ns. A balanced tree can clock  |          | parent of its capture-flop leaves,   | after the      |
|      | a capture flop 0.3 ns before its     |          | one buffer stage (about 0.15 ns)     | clock tree,    |
|      | macro within the region skew, and    |          | ahead. The clock script reports the  | planned        |
|      | the path fails by 0.05 ns.           |          | skew from each macro to its capture  |                |
|      |                                      |          | flops.                               |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+
| R10  | Forty objects side by side with      | high     | As for R1. The extra 256 queue words | lists run with |
|      | lists cut at 32 runs. Objects 33 to  |          | are flops in the label region.       | 64 objects,    |
|      | 40 are masked away and get no        |          |                                      | planned        |
|      | record, an object that ends during   |          |                                      |                |
|      | cut lines misses its deadline, and   |          |                                      |                |
|      | at most 32 of the 64 accumulators    |          |                                      |                |
|      | can ever be used.                    |          |                                      |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+
| R11  | Tag 1 covers pixels 100 to 199 and   | high     | Flagged pixels connect only within   | labels run,    |
|      | tag 2 pixels 200 to 299, with a      |          | one tag, along the line and between  | planned        |
|      | scratch over 195 to 204. One label   |          | lines. The labeler compares each     |                |
|      | takes all ten pixels, so one record  |          | run's tag with the tag of the label  |                |
|      | shows 10 pixels and the other none.  |          | above.                               |                |
|      | The same happens when tag 2 starts   |          |                                      |                |
|      | below the last line of tag 1.        |          |                                      |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+
| R12  | Tags 4 and 5 finish together while   | medium   | An event for a tag whose record      | records run,   |
|      | rec_ready is low, and tag 5 is used  |          | still waits stalls the accumulators  | planned        |
|      | again two lines later. A blemish of  |          | until that record has moved into the |                |
|      | the new object is added to the       |          | record register.                     |                |
|      | waiting totals of the old one, with  |          |                                      |                |
|      | no flag.                             |          |                                      |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+
| R13  | Row -3 has width 63 and the others   | high     | Erosion row k takes the width of row | widths run     |
|      | width 1, over an object of gray 100  |          | -k, so the closing is never below    | with           |
|      | with one pixel of 200. Erosion with  |          | the image.                           | asymmetric     |
|      | the widths unmirrored gives 100 at   |          |                                      | elements,      |
|      | the bright pixel, a closing below    |          |                                      | planned        |
|      | the image and a false blemish.       |          |                                      |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+
| R14  | Sixty-six one-pixel vertical         | medium   | The merge map has one entry for each | merges run,    |
|      | scratches joined on the next line by |          | label. A line can take 254 merges in | planned        |
|      | one scratch of 131 pixels need 65    |          | 1,532 cycles, within the 1,625 of a  |                |
|      | merges, one more than a 64-entry     |          | camera line.                         |                |
|      | merge map holds. A dropped root      |          |                                      |                |
|      | splits a blemish, and waiting for    |          |                                      |                |
|      | room hangs.                          |          |                                      |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+
| R15  | Widths change from 3 to 63 at a line | medium   | Widths take effect only while the    | widths run,    |
|      | start while dilated lines of width 3 |          | line delays hold only zeros, and     | planned        |
|      | are still in the delays. The         |          | STATUS[1] shows them as pending      |                |
|      | closings of six lines fall below the |          | until then.                          |                |
|      | image on a bright streak.            |          |                                      |                |
+------+--------------------------------------+----------+--------------------------------------+----------------+

The review recomputed the other budgets of the plan and found them to hold.
These are the enable path to the root clock gates, the port budgets, the share
of gated flops, the idle power, the pins on each side, the line rate and the
record latency. The core_clk insertion split holds with no margin.
