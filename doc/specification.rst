.. ============================================================================
.. specification.rst
.. Function, structure and budgets of hessian_bdet
.. ============================================================================

==========================
hessian_bdet specification
==========================

1 Design
========

hessian_bdet finds dark blemishes inside the objects that one line camera of
the optical sorter sees. Each line of 4,096 gray pixels is masked to the object
runs that the camera receiver sends ahead of it. A dark top-hat over a
seven-row structuring element gives each pixel the residue of the closing over
the image, and a pixel is flagged when that residue is large relative to the
closing. Flagged pixels are labelled in one pass, and every finished object
leaves one 64-bit record with its tag, blemish count and blemish area.

The chip carries two copies of the block, one for each camera view. The block
is one flat hardened level on IHP SG13G2 with 15 SRAM macros and about 105,000
instances. It is signed off at 130 MHz on core_clk at the slow corner (1.08 V,
125 C) and takes four pixels in each core_clk cycle. Its ports, registers and
resets are defined in the hessian_bdet interface document.

The parameter MAX_ROW_WIDTH is the widest row of the structuring element in
pixels, and it moves the size of the block more than any other choice. It is
planned at 63 and accepted at any odd value from 15 to 79. Its final value is
to be set at the first synthesis, to the value that comes nearest 105,000
instances. The RTL is not frozen.

2 Function
==========

This section defines the computation exactly. The reference model follows it,
and the records at the port must equal the model's.

2.1 Masked image
----------------

The line index y counts the lines that morphology has taken since its last
start (section 2.7). Line y of the masked image is

::

    P(y, x) = camera gray of pixel x      if x lies inside a kept run of line y
    P(y, x) = 0                           otherwise,        for x = 0 to 4095

Which runs are kept is defined in the interface document (section 3.3). Lines
before the first line of a start are 0.

2.2 Structuring element
-----------------------

The element has seven rows, k = -3 to 3, where row -3 lies on the oldest line.
Each row k has a programmed width w_k (WIDTH_LO and WIDTH_HI) and a radius

::

    r_k = min(w_k >> 1, MAX_RADIUS)        MAX_RADIUS = (MAX_ROW_WIDTH - 1) / 2

A width of 0 or 1 therefore gives a single pixel, an even width acts as the
next odd one, and a width above MAX_ROW_WIDTH is clamped.

2.3 Closing and flags
---------------------

The dilation uses the element as programmed. The erosion uses the mirrored
element, in which row k takes the radius of row -k.

::

    D(y, x) = max of P(y+k, x+j)  over -3 <= k <= 3, |j| <= r_k        P = 0 for x outside 0 to 4095
    C(y, x) = min of D(y+k, x+j)  over -3 <= k <= 3, |j| <= r_(-k)     D = 255 for x outside 0 to 4095
    R(y, x) = C(y, x) - P(y, x)
    F(y, x) = 1 if R(y, x) * 256 > ratio * C(y, x), else 0

ratio is THRESHOLD[7:0]. The mirror makes C a closing, so C(y, x) >= P(y, x)
for every pixel and every set of widths, and R is never negative. Dilated lines
above the first line are computed from the zero lines of section 2.1 like any
other, so the erosion needs no border rule of its own. F is formed for every
pixel, but only flags inside kept runs of line y take part in labelling.

2.4 Components
--------------

Two flagged pixels are connected when they lie at most one line and one pixel
apart (8-connectivity) and the kept runs that hold them carry the same tag. A
component is a largest connected set of flagged pixels. A tag boundary
therefore separates components along a line and from one line to the next,
while two adjacent runs with the same tag do not.

A component closes at the end of the first line that holds none of its pixels.
Its area A is its pixel count, which saturates at 2^18 - 1. If A >= MIN_AREA,
the component adds 1 to its object's count and A to its object's area, and
otherwise it is ignored.

2.5 Objects and records
-----------------------

Tag t is present on line y when a kept run of line y carries it. An object
opens on the first line on which its tag is present. It finishes on the first
later line f on which its tag is absent, and its record is emitted after the
components that close at the end of line f have been added. Records are
emitted in the order of their finishing lines, and by increasing tag
within one finishing line.

A line whose list was cut finishes no object. Tags absent from such a line stay
open, and every object open after the line, including those that it opened,
gets the overflow flag.

A tag can be used again from line f+1 on. The new object starts from zero, and
the record of the old one holds exactly the old totals.

The count (16 bits) and the area (24 bits) saturate. The saturation flag is set
when a component area, the count or the area of the object reaches its largest
value (2^18 - 1, 0xFFFF or 0xFFFFFF), whether or not it would have passed it.
The overflow flag is set when the totals are known to be
incomplete, which happens when:

- a segment of the object got no label (section 2.6),
- the list of a line on which the object was open was cut, or
- the object was closed by a pixel-side reset (interface document, section 7.3).

2.6 Labels
----------

The labeler holds 255 labels (1 to 255, with 0 for no label). The label supply
changes results only when it runs out, and the rules below make that case
exact.

A segment is a largest run of flagged pixels inside one kept run of line y, and
the segments of a line are taken from left to right. A segment needs a new
label when it is connected neither to a labelled pixel of line y-1 nor to a
segment to its left on line y. Every other segment joins the components that
it touches, and a segment that touches several components merges them without
a new label.

If no label is free when a segment needs one, the segment is dropped. Its
pixels are treated as unflagged from then on, so they add no area and connect
nothing. The object gets the overflow flag and ERRORS counts the event.

Labels return on a fixed schedule. The label of a component that closes at the
end of line f can be given out again from line f+2. When a merge on line m
joins components, each label that stops being a root can be given out again
from line m+2.

2.7 Starts, sleep and wake
--------------------------

Morphology starts after a core reset, after a pixel-side reset and at a wake.
At a start every line delay counts as 0, the next line taken is the first line
of the image, and the closings of the six lines before it are not produced.

A line is empty when its list keeps no run. After the 13th consecutive empty
line has entered morphology, morphology drains and sleeps. The closings of the
last six of those lines are not produced, and their lists are retired from the
run queue unread. While morphology sleeps, lists and pixels are taken from the
camera and dropped. The next line with a non-empty list wakes morphology and is
the first line of a new start.

The line delays hold only zeros when morphology sleeps, and every dropped line
is empty, so sleep changes no record. It shows only in the width load (section
2.8), in the LINES register and in the idle power.

2.8 Configuration load points
-----------------------------

The ratio and MIN_AREA of one commit take effect together at one closing line
c. Flags of line c and later use the new ratio, and components that close at
the end of line c or later are compared with the new MIN_AREA. Line c is the
first closing line whose first flag beat leaves the threshold unit after the
core has taken the commit. While morphology holds no line (from a start to its
first line, and while it sleeps), the core takes the commit at once.

The widths of a commit take effect only while the line delays hold only zeros,
so that every closing is formed with one set of widths. The core takes waiting
widths while morphology holds no line, and they apply from the first line of
the next start. Until then STATUS shows them as pending, and a later commit
replaces them.

3 Units and pipeline
====================

The pipeline moves four pixels a core_clk cycle. Its units are listed below in
the order of the data flow, one module each under the top.

+--------------------------------+----------------------+------------------------------------------------------+
| Unit                           | Region               | Function                                             |
+================================+======================+======================================================+
| input_stage                    | pix_clk and control  | Pixel FIFO and run FIFO (16 entries each, flops,     |
|                                |                      | Gray pointers) from pix_clk to core_clk. Beat and    |
|                                |                      | list counters on the pix_clk side. The masker checks |
|                                |                      | each list, writes the kept runs into the run queue,  |
|                                |                      | forces pixels outside them to 0, and puts morphology |
|                                |                      | to sleep or wakes it.                                |
+--------------------------------+----------------------+------------------------------------------------------+
| run_queue                      | control (write),     | 512 words in order, 256 in a two-port SRAM and 256   |
|                                | label (read)         | in flops, with one read latency for both.            |
+--------------------------------+----------------------+------------------------------------------------------+
| row_unit (14)                  | morph                | Running maximum (dilation) or minimum (erosion) over |
|                                |                      | 2r+1 pixels, r up to MAX_RADIUS, four outputs a      |
|                                |                      | cycle.                                               |
+--------------------------------+----------------------+------------------------------------------------------+
| line_delay (12)                | morph                | One 512x64 SRAM each, eight pixels a word, read and  |
|                                |                      | written on alternate cycles.                         |
+--------------------------------+----------------------+------------------------------------------------------+
| dilate_combine, erode_combine  | morph                | Maximum (minimum) over the seven row outputs,        |
|                                |                      | pipelined.                                           |
+--------------------------------+----------------------+------------------------------------------------------+
| threshold                      | morph                | Residue and flag of each pixel against the centre    |
|                                |                      | line, which comes from the sixth raw line delay      |
|                                |                      | through a short delay in flops.                      |
+--------------------------------+----------------------+------------------------------------------------------+
| labeler                        | label                | Blemish FIFO (128 beats), run walker, label line,    |
|                                |                      | equivalence table, two-cycle merge loop, merge map,  |
|                                |                      | free labels and component completion.                |
+--------------------------------+----------------------+------------------------------------------------------+
| accum                          | accum                | Count, area and flags for 64 tags, object completion |
|                                |                      | and the order of waiting records.                    |
+--------------------------------+----------------------+------------------------------------------------------+
| record_out                     | control              | Record register and sequence number.                 |
+--------------------------------+----------------------+------------------------------------------------------+
| regs                           | hclk and control     | AHB-Lite subordinate, register file and hold         |
|                                |                      | register (hclk), shadow registers and status sources |
|                                |                      | (core_clk).                                          |
+--------------------------------+----------------------+------------------------------------------------------+
| clock_ctrl                     | control              | Registered region enables, the three regional clock  |
|                                |                      | gates and the reset synchronizers.                   |
+--------------------------------+----------------------+------------------------------------------------------+

The input stage writes each line's kept runs into the run queue and feeds
masked beats to morphology. The dilation reads the six raw line delays beside
the newest line, and the erosion reads the six dilated line delays beside the
newest dilated line, so the closing of line y is ready while line y+6 arrives.
Morphology must emit every beat of a closing line once the last beat of the
line that completes it has been taken, without waiting for the next line,
because the run queue is sized on that (section 9.2).

The labeler takes the flag beats through the blemish FIFO and labels closing
line y with the runs of line y, which it reads from the run queue. It sends one
close event for each component that closes and then one line event with the
tags present and the cut mark. The merge loop takes two cycles, a registered
read of the equivalence table followed by compare, bypass and write-back. One
read must always give a root, so every read passes through the merge map, which
holds in flops a root for each label absorbed on the current line. The map is
indexed by label, so every merge fits, and it is written back into the table
during the next line on the table's second port.

The accumulators add each close event to the count and area of its tag and
apply each line event. Objects that finish wait with their totals and move one
at a time into the record register, in the order of their finishing lines and
by tag within a line. An event for a tag whose record still waits stalls the
accumulators until that record has moved, which keeps the totals of a reused
tag apart. A line event that finishes objects also waits until every older
record has moved.

The run queue keeps words in its own format, shown below. An empty list is one
word with the end bit set, first at 4095, last at 0 and tag 0.

+--------+--------+------------------------------------------+
| Bits   | Field  | Meaning                                  |
+========+========+==========================================+
| 11:0   | first  | First pixel of the run                   |
+--------+--------+------------------------------------------+
| 23:12  | last   | Last pixel of the run                    |
+--------+--------+------------------------------------------+
| 29:24  | tag    | Object tag                               |
+--------+--------+------------------------------------------+
| 30     | end    | Last word of the line's list             |
+--------+--------+------------------------------------------+
| 31     | cut    | The line's list was cut                  |
+--------+--------+------------------------------------------+

The core_clk logic is split into four regions. Control runs on the ungated
clock and holds the masker, the write side of the run queue, record_out, the
core side of regs and clock_ctrl. Morph, label and accum each sit behind one
clock gate with a registered enable.

- morph_en is set before the first beat of a start and cleared once morphology
  has drained.
- label_en is morph_en, a busy labeler, a non-empty run queue or a non-empty
  blemish FIFO, registered.
- accum_en is label_en, an open or waiting object, or a waiting record,
  registered.

A producer only sends while its consumer's region runs. The flop words of the
run queue are clocked in the label region, so the masker writes a list only
while the label clock runs.

4 Memories
==========

The block uses 15 macros of the kit, each behind a wrapper (sram_line for the
single-port macros, sram_table for the two-port ones), as listed below.

+--------------------+---------------------------------+-----------------+--------------+----------------------------+
| Instances          | Macro                           | Size (um)       | Region       | Content                    |
+====================+=================================+=================+==============+============================+
| line_d1 to line_d6 | RM_IHPSG13_1P_512x64_c2_bm_bist | 784.48 x 191.34 | morph        | Masked lines y-1 to y-6    |
|                    |                                 |                 |              | behind the newest line y   |
+--------------------+---------------------------------+-----------------+--------------+----------------------------+
| line_e1 to line_e6 | RM_IHPSG13_1P_512x64_c2_bm_bist | 784.48 x 191.34 | morph        | Dilated lines              |
+--------------------+---------------------------------+-----------------+--------------+----------------------------+
| label_line         | RM_IHPSG13_1P_512x64_c2_bm_bist | 784.48 x 191.34 | label        | Labels of the previous     |
|                    |                                 |                 |              | line, eight 8-bit labels a |
|                    |                                 |                 |              | word                       |
+--------------------+---------------------------------+-----------------+--------------+----------------------------+
| run_queue          | RM_IHPSG13_2P_256x32_c2_bm_bist | 702.83 x 136.97 | control      | Queue words 0 to 255       |
|                    |                                 |                 | (port A),    |                            |
|                    |                                 |                 | label (port  |                            |
|                    |                                 |                 | B)           |                            |
+--------------------+---------------------------------+-----------------+--------------+----------------------------+
| equiv_table        | RM_IHPSG13_2P_256x32_c2_bm_bist | 702.83 x 136.97 | label        | Parent (8 bits), tag (6)   |
|                    |                                 |                 |              | and area (18) of each      |
|                    |                                 |                 |              | label                      |
+--------------------+---------------------------------+-----------------+--------------+----------------------------+

In every wrapper A_DLY is tied to 1, the BIST inputs are tied off, the bit mask
is all ones, and the memory enables are held off while scan_en is 1. Every
signal pin lies on the bottom edge in Metal2, and the obstructions reach
Metal4, so Metal5 passes over the macros. VDDARRAY! joins VDD. A line delay or
label line that has not been written since the last start reads as 0.

5 Clocks, resets and modes
==========================

The block has three clock ports and one test clock, listed below.

+-----------+-----------+----------+----------------------+------------------------------------------+
| Clock     | Frequency | Period   | Source               | Logic                                    |
+===========+===========+==========+======================+==========================================+
| core_clk  | 130 MHz   | 7.692 ns | chip PLL             | Everything behind the input FIFOs        |
+-----------+-----------+----------+----------------------+------------------------------------------+
| pix_clk   | 100 MHz   | 10 ns    | camera receiver,     | Write side of the two input FIFOs, beat  |
|           |           |          | asynchronous         | and list counters                        |
+-----------+-----------+----------+----------------------+------------------------------------------+
| hclk      | 50 MHz    | 20 ns    | fabric, asynchronous | AHB-Lite subordinate, register file,     |
|           |           |          |                      | hold register                            |
+-----------+-----------+----------+----------------------+------------------------------------------+
| scan_clk  | 25 MHz    | 40 ns    | tester, shift mode   | Every flop, through the three clock      |
|           |           |          | only                 | ports                                    |
+-----------+-----------+----------+----------------------+------------------------------------------+

The modes are func (scan_mode and scan_en at 0) and shift (both at 1). The
block has no scan clock port. In shift mode the chip drives the tester clock
into core_clk, pix_clk and hclk, and the shift constraints create scan_clk on
all three ports. This keeps clock muxes out of the trunks. Chains never cross a
clock domain, so the trees need no lockup latches between them.

pix_rst_n and core_rst_n are asserted asynchronously and released through a
two-flop synchronizer (reset_sync) in every clock domain that they reach.
scan_mode bypasses the synchronizers. ahb_hresetn is released synchronously to
hclk by the bus, so it drives the hclk logic directly and is timed as an AHB
input. Otherwise the subordinate would miss the first transfers after reset. It
passes through a synchronizer only where it enters core_clk logic. What each
reset does is defined in the interface document (section 7).

The clock-domain crossings are listed below. No other signal crosses between
domains.

+--------------------------+-------------------+------------+-----------------------------------------------+
| Crossing                 | From              | To         | Scheme                                        |
+==========================+===================+============+===============================================+
| Pixel FIFO, run FIFO     | pix_clk           | core_clk   | Asynchronous FIFO with Gray pointers          |
+--------------------------+-------------------+------------+-----------------------------------------------+
| Configuration load       | hclk              | core_clk   | Hold register, held stable under a four-phase |
|                          |                   |            | request and acknowledge                       |
+--------------------------+-------------------+------------+-----------------------------------------------+
| Status snapshot          | core_clk          | hclk       | Snapshot register, held stable under a four-  |
|                          |                   |            | phase request and acknowledge                 |
+--------------------------+-------------------+------------+-----------------------------------------------+
| Reset states for STATUS  | core_clk, pix_clk | hclk       | Two-flop synchronizer                         |
+--------------------------+-------------------+------------+-----------------------------------------------+
| Pixel-side reset seen by | pix_rst_n         | core_clk   | reset_sync                                    |
| the core                 |                   |            |                                               |
+--------------------------+-------------------+------------+-----------------------------------------------+
| Core reset seen by the   | core_rst_n        | pix_clk    | reset_sync                                    |
| pix_clk side             |                   |            |                                               |
+--------------------------+-------------------+------------+-----------------------------------------------+
| AHB reset seen by the    | ahb_hresetn       | core_clk   | reset_sync                                    |
| core                     |                   |            |                                               |
+--------------------------+-------------------+------------+-----------------------------------------------+

6 Floorplan
===========

6.1 Outline
-----------

The first outline is 2,680 x 2,060 um (5.52 mm2, 1.30:1). About 1.9 mm2 of
instances at 62% utilization need 3.06 mm2, the macros take 2.14 mm2
(13 x 150,102 um2 + 2 x 96,267 um2) and the halos about 0.3 mm2, which sums to
5.5 mm2. The outline is computed again at RTL freeze from the placed cell area
after repair and the halos that routing needed, and then fixed. Utilization is
checked in each channel as well as over the core, because the row units make up
most of the logic.

6.2 Rows and channels
---------------------

The macros stand in five rows of three, all R0, so that the pin edge of every
row faces its own channel below it. Each channel holds the logic that reads and
writes the macros above it, and its height follows the measured area of that
logic. The rows, from north to south, are listed below.

+------+--------------------------------------+----------------------------------------------------------+
| Row  | Macros, west to east                 | Channel below the row                                    |
+======+======================================+==========================================================+
| E    | label_line, equiv_table, run_queue   | Labeler and merge loop under the junction of label_line  |
|      |                                      | and equiv_table, run walker, accumulators, record_out    |
+------+--------------------------------------+----------------------------------------------------------+
| D    | line_e4, line_e5, line_e6            | Erosion row units 4 to 6, erosion combine, threshold     |
+------+--------------------------------------+----------------------------------------------------------+
| C    | line_e1, line_e2, line_e3            | Erosion row units 0 to 3, centre-line delay              |
+------+--------------------------------------+----------------------------------------------------------+
| B    | line_d4, line_d5, line_d6            | Dilation row units 4 to 6, dilation combine              |
+------+--------------------------------------+----------------------------------------------------------+
| A    | line_d1, line_d2, line_d3            | Input stage at the west end, dilation row units 0 to 3   |
+------+--------------------------------------+----------------------------------------------------------+

A band along the north edge holds the AHB subordinate, the register file and the
hold register. A band along the south edge holds the clock ports, their port
buffers, the regional clock gates, the enable flops, the reset synchronizers
and the scan ports. The morphology data flows north from channel A to channel
D, and the flags enter the labeler in channel E. The masker's writes to the run
queue cross the die, so they are registered beside the macro.

Metal2 and Metal4 are blocked over the macros. Each row therefore keeps two
vertical gaps of at least 60 um, aligned from row to row, for north-south
signals and clock trunks. Three 512x64 macros and two gaps take 2,473 um of the
2,680 um width. Halos, blockages over the gaps and channel mouths, and pin
positions are placed by scripts that find the macros by query.

6.3 Port sides
--------------

The ports sit on the edges listed below. Signals route on Metal1 to Metal5.

+--------------------------+--------------------------------------------------------------------------+
| Edge                     | Ports                                                                    |
+==========================+==========================================================================+
| West, lower half         | cam_pix_data, cam_pix_valid, cam_pix_ready, cam_run_data, cam_run_valid, |
|                          | cam_run_ready, pix_rst_n                                                 |
+--------------------------+--------------------------------------------------------------------------+
| East, beside channel E   | rec_data, rec_valid, rec_ready                                           |
+--------------------------+--------------------------------------------------------------------------+
| North                    | ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,      |
|                          | ahb_hready, ahb_hreadyout, ahb_hrdata, ahb_hresp, ahb_hresetn            |
+--------------------------+--------------------------------------------------------------------------+
| South, middle            | core_clk, pix_clk, hclk, core_rst_n                                      |
+--------------------------+--------------------------------------------------------------------------+
| South, beside the clocks | scan_mode, scan_en, scan_in, scan_out                                    |
+--------------------------+--------------------------------------------------------------------------+

7 Power grid
============

Metal1 carries the cell rails. TopMetal1 straps, 2.2 um wide at a 50 um pitch,
run north-south over the whole block and are its supply pins. They feed the
rails through stacked vias. Over each SRAM, Metal5 straps run east-west and join
the macro's vertical Metal4 supply pins to the TopMetal1 straps above. Metal5
stays off the channels, where straps parallel to the rails would feed nothing
and only take signal tracks. TopMetal2 belongs to the chip and is not used.

Static IR drop stays within 3% of 1.08 V (32 mV) on each rail. It is analysed
with the supply fed only where the chip's TopMetal2 straps cross the TopMetal1
pins, at the pitch assumed in the integration notes (section 3).

8 Clock structure
=================

core_clk enters in the middle of the south edge. Its port buffer drives, within
50 um, the three regional clock gates (morph, label and accum) and the ungated
control branch. Each gate is a latch-based gate (sg13g2_slgcp_1 behind the
clock_gate wrapper) whose test input is scan_en, and each lies at most two
buffers from its port. Each region then gets a planned trunk, an H-tree over its
area, with leaf clusters of at most eight sinks. Every macro clock pin sits in a
leaf cluster with its capture flops and is driven from the parent of their
leaves, so that it leads them by one buffer stage (about 0.15 ns). At least 90%
of the core_clk flops sit behind the three gates.

The insertion budget of each clock is shown below. The core_clk split has no
margin.

+-----------+-----------------+--------------------------+--------------------------------------------------+
| Clock     | Insertion       | Skew                     | Structure                                        |
+===========+=================+==========================+==================================================+
| core_clk  | at most 3.0 ns  | 0.6 ns in a region, 0.8  | 0.35 ns port buffer and gate, 0.75 ns trunk, 0.9 |
|           |                 | ns across the domain     | ns H-tree, 1.0 ns leaf levels                    |
+-----------+-----------------+--------------------------+--------------------------------------------------+
| pix_clk   | at most 2.7 ns  | 0.5 ns                   | Short trunk to the input stage in the south-west |
+-----------+-----------------+--------------------------+--------------------------------------------------+
| hclk      | at most 2.7 ns  | 0.5 ns                   | Trunk through an aligned gap to the register     |
|           |                 |                          | block in the north                               |
+-----------+-----------------+--------------------------+--------------------------------------------------+

9 Sizes and margins
===================

9.1 Line budget
---------------

A line is 1,024 beats of four pixels. The labeler takes one beat a cycle and
two more cycles for each merge, so a line with up to 64 merges takes at most

::

    1,024 + 64 x 2 = 1,152 cycles        130 MHz / 1,152 = 112,847 lines/s

against the camera's 80,000 lines/s, a margin of 41%. The masker needs at most
1,024 cycles plus one for each run, 1,088 in all, and other per-line work must
overlap these cycles.

At the camera's rate a line lasts 12.5 us, or 1,625 core_clk cycles. A line can
hold at most 254 merges, because each merge joins two of at most 255 labels,
and 1,024 + 2 x 254 = 1,532 cycles still fit. A line with more than 64 merges
can hold cam_pix_ready low within the line, but the average rate is kept.

9.2 Run lists and run queue
---------------------------

An object finishes as soon as its tag is missing from one list, so 64 open
objects need 64 runs on one line. A list therefore keeps up to 64 runs and is
cut above that.

The queue holds the list of every line between the labeler and the masker.
The masker can write list y+1 while it masks line y. The labeler lags
morphology by less than one line (the blemish FIFO and the pipeline), and it
finishes closing line y-7 without further input, so after that lists y-6 to y+1
are in the queue. That is eight lists of at most 64 words, 512 words in all.
Half are in the two-port SRAM and half in flops. When the queue is full the
masker waits, which costs time but never deadlocks, and cam_run_ready and
cam_pix_ready fall once the input FIFOs fill.

9.3 Blemish FIFO
----------------

While the labeler spends two cycles on a merge, morphology can go on making one
flag beat a cycle. The FIFO holds 128 beats, which is what morphology makes at
full rate during 64 merges (64 x 2 cycles). At the camera's 100 MHz pixel rate
morphology makes about 0.77 beats a cycle, so 64 merges leave about 98 beats in
the FIFO. Beyond its depth morphology waits by credit, and no flag is lost.

9.4 Sleep after 13 empty lines
------------------------------

The six raw line delays hold zeros once six empty lines have passed them. Each
dilated line needs seven raw lines, so the six dilated line delays hold zeros
once six more empty lines and the current one have entered. That is 6 + 6 + 1
= 13 lines. The closings then waiting for the last six of them are not needed,
since those lines are empty.

9.5 Record deadline
-------------------

A record is due within eight line times of the object's last line, that is
13,000 cycles at the camera's rate, provided rec_ready is high. The object's
last line is L, and it finishes on line L+1. The closing of line L+1 is made
while line L+7 arrives, so it is labelled seven line times (11,375 cycles)
after the end of line L, and then the record waits only for the steps below.

+--------------------------------------------------------------------+----------------------+
| Step after the last beat of line L+7                               | Allowance (cycles)   |
+====================================================================+======================+
| Morphology pipeline and end-of-line flush                          | 100                  |
+--------------------------------------------------------------------+----------------------+
| Blemish FIFO backlog                                               | 128                  |
+--------------------------------------------------------------------+----------------------+
| Close events of line L+1, one a cycle for up to 255 components     | 255                  |
+--------------------------------------------------------------------+----------------------+
| Records ahead in tag order, one a cycle                            | 63                   |
+--------------------------------------------------------------------+----------------------+
| Total                                                              | 546                  |
+--------------------------------------------------------------------+----------------------+

The total is about seven line times and 550 cycles, which leaves about 1,080
cycles of margin. When a cut line delays the finishing line, the deadline
counts from the line before the finishing line. The deadline assumes that the
camera keeps sending lines, because a closing needs the six lines after it.

9.6 Reset length
----------------

Each reset reaches hclk logic, which is the slowest clock at 20 ns (core_rst_n
and pix_rst_n through the STATUS synchronizers, ahb_hresetn directly). While
the reset is asserted, the far side of each handshake must see it and return to
idle. That takes one hclk period to be sampled at any phase, two periods through
the two-flop synchronizer, and two more for the request and acknowledge to
clear.

::

    (1 + 2 + 2) x 20 ns = 100 ns

Every reset must therefore be held for at least 100 ns, which is 13 core_clk
and 10 pix_clk cycles, more than each two-flop release needs in those clocks.

9.7 SRAM read budget
--------------------

The data output of each SRAM goes straight into a flop. The setup uncertainty
of core_clk is 3% (0.231 ns), so a read has 7.692 - 0.231 = 7.461 ns. The clock
to DOUT of the 512x64 macro is 6.48 ns at 0.19 ns clock slew and 5 fF in the
kit's slow Liberty (5.25 to 5.40 ns for the 256x32), and the capture flop's
setup is about 0.30 ns.

+------------------------+------------------------------------------------------+------------+
| Path                   | Arithmetic (ns)                                      | Left (ns)  |
+========================+======================================================+============+
| 512x64 read to flop    | 7.461 - 6.81 (6.48 with 5% derate) - 0.30 setup      | 0.35       |
+------------------------+------------------------------------------------------+------------+
| 256x32 read to flop    | 7.461 - 5.67 (5.40 with 5% derate) - 0.30 setup      | 1.49       |
+------------------------+------------------------------------------------------+------------+

The 0.35 ns left on the 512x64 reads must hold wire and skew, so each capture
flop sits at its pin and each macro is clocked one buffer stage ahead of its
capture flops (section 8). The 256x32 reads leave room only for trivial logic,
which is why the merge loop registers its read. Hold into the SRAMs takes a
0.1 ns margin in repair.

9.8 Other path budgets
----------------------

The other budgets that shape the RTL and the floorplan are listed below, with
3% setup uncertainty and 5% OCV early and late.

+----------------------------+----------------------------------------+------------------------------------------+
| Path                       | Arithmetic (ns)                        | Consequence                              |
+============================+========================================+==========================================+
| Region enable to its clock | 7.692 + 0.4 - 2.7 - 0.231, less 5% on  | The enable flops sit beside the gates,   |
| gate                       | both clock paths, gives about 5.0      | so clock to Q and the gate's setup take  |
|                            |                                        | most of it.                              |
+----------------------------+----------------------------------------+------------------------------------------+
| rec_ready to the record    | 7.692 - 3.5 - 0.231 = 3.96             | rec_ready drives only the register's     |
| register                   |                                        | enable.                                  |
+----------------------------+----------------------------------------+------------------------------------------+
| AHB address phase to       | 20 - 10 - 0.6 = 9.4                    | The address phase is decoded and the     |
| registered response        |                                        | read data registered within the cycle.   |
+----------------------------+----------------------------------------+------------------------------------------+
| Camera inputs to the FIFO  | 10 - 4.5 - 0.3 = 5.2                   | cam_pix_ready and cam_run_ready come     |
| write                      |                                        | from flops, with one FIFO entry of       |
|                            |                                        | margin.                                  |
+----------------------------+----------------------------------------+------------------------------------------+
| Row unit compare           | About 1.2 a level of 8-bit compare and | At most three levels between registers.  |
|                            | select                                 |                                          |
+----------------------------+----------------------------------------+------------------------------------------+

9.9 Size
--------

Every unit is built at full size. Beside the 15 macros, the largest flop stores
are the run queue's 256 flop words, the merge map (256 labels), the blemish
FIFO and the 64 accumulators, all in gated regions. MAX_ROW_WIDTH sets the size
of the 14 row units and is chosen at the first synthesis (section 1).

10 Status
=========

The RTL is not frozen, and MAX_ROW_WIDTH is not yet set. No figure in this
document comes from a run yet. The SRAM delays of section 9.7 come from the
kit's slow Liberty at an assumed slew and load, and they are estimates until
timing after the clock tree gives the real ones. The kit's fast Liberty of the
SRAMs is characterized at -55 C rather than at the fast corner's -40 C, so hold
at the SRAM pins at the fast corner rests on that view. The SRAMs enter the
power grid and IR drop analysis only through their abstract views, so the
drop inside them is an estimate.
