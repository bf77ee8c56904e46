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
is one flat hardened level on IHP SG13G2 with 15 SRAM macros. It is signed off
at 130 MHz on core_clk at the slow corner (1.08 V, 125 C) and takes four
pixels in each core_clk cycle. Its ports, registers and resets are defined in
the hessian_bdet interface document.

The parameter MAX_ROW_WIDTH is the widest row of the structuring element in
pixels. It is accepted at any odd value from 15 to 79 and is set to 15, the
value nearest the planned 105,000 instances. Even at 15 the block synthesizes
to 155,658 cells, 48% above the plan, because the logic outside the row units
takes about twice its planned share (section 9.9). The labeler takes every
beat in one cycle (section 3.1), and the RTL is frozen (section 10.1). The
RTL of release 1.2 holds an earlier labeler, which misses the line budget on
some lines (section 9.1.3).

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
Each row k has a programmed width w_k (a 6-bit field of WIDTH_LO or WIDTH_HI)
and a radius

::

    r_k = min(w_k >> 1, MAX_RADIUS)        MAX_RADIUS = (MAX_ROW_WIDTH - 1) / 2 = 7

A width of 0 or 1 therefore gives a single pixel, and an even width acts as
the next odd one. With MAX_ROW_WIDTH at 15, every width from 15 to 63 acts as
15.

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
components that close at the end of line f have been added. The order of the
records at the port is given in the interface document (section 3.4).

A line whose list was cut finishes no object. Tags absent from such a line stay
open, and every object open after the line, including those that it opened,
gets the overflow flag.

A tag can be used again from line f+1 on. The new object starts from zero, and
the record of the old one holds exactly the old totals.

The count (16 bits) and the area (24 bits) saturate. The saturation flag is set
when a component area, the count or the area of the object reaches its largest
value (2^18 - 1, 0xFFFF or 0xFFFFFF), whether or not it would have passed it.
The overflow flag is set when the totals are known to be incomplete, which
happens when:

- a segment of the object got no label (section 2.6),
- the list of a line on which the object was open was cut, or
- the object was closed by a pixel-side reset (interface document, section 7.3).

2.6 Labels
----------

The labeler holds 255 labels (1 to 255, with 0 for no label). The label supply
changes results only when it runs out, and the rules below make that case
exact.

A segment is a largest run of adjacent flagged pixels of line y within one
kept run, and the segments of a line are taken from left to right. A segment gets a new label when its first pixel is connected neither
to a labelled pixel of line y-1 with the same tag nor to a segment on its
left. If a later pixel of the segment touches a component, the new label is
merged into that component. A segment whose first pixel touches a component
joins it, and a segment that touches several components merges them.

If no label is free when a segment needs one, the segment is dropped. Its
pixels are treated as unflagged from then on, so they add no area and connect
nothing. The object gets the overflow flag and ERRORS counts the event.

Labels return on a fixed schedule. The label of a component that closes at the
end of line f can be given out again from line f+2. When a merge on line m
joins components, each label that stops being a root can be given out again
from line m+2. This includes a new label merged into a component on the line
on which it was given out.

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
the end of line c or later are compared with the new MIN_AREA. The core takes
a commit as the first flag beat of a closing line leaves morphology, and c is
the next closing line. The threshold loads the ratio at the first beat of each
closing line, and the accumulators load MIN_AREA once they have ended every
closing line up to line c-1. The core takes no further commit until then.
While morphology holds no line (from a start to its first line, and while it
sleeps), the core takes a commit at once.

The widths of a commit take effect only while the line delays hold only zeros,
so that every closing is formed with one set of widths. The core takes
waiting widths while morphology holds no line, and they apply from the first
line of the next start. Until then STATUS shows them as pending, and a later
commit replaces them. The first beat of a start waits while waiting widths, a
commit in flight, a commit queued behind a load or the fresh copy after a core
reset is still to be loaded, which takes a few cycles of each clock. The fresh
copy therefore holds every commit written before the core left reset.

3 Units and pipeline
====================

The pipeline moves four pixels a core_clk cycle. Its units are listed below in
the order of the data flow.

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
|                                | label (read)         | in flops, with one read latency for both. The flop   |
|                                |                      | words are written in pairs, each pair behind its own |
|                                |                      | clock gate under the label clock.                    |
+--------------------------------+----------------------+------------------------------------------------------+
| row_unit (14)                  | morph                | Running maximum (dilation) or minimum (erosion) over |
|                                |                      | 2r+1 pixels, r up to MAX_RADIUS, four outputs a      |
|                                |                      | cycle.                                               |
+--------------------------------+----------------------+------------------------------------------------------+
| line_delay (12)                | morph                | One 512x64 SRAM each, eight pixels a word, read and  |
|                                |                      | written on alternate cycles.                         |
+--------------------------------+----------------------+------------------------------------------------------+
| morph_combine (2)              | morph                | Maximum (minimum) over the seven row outputs,        |
|                                |                      | pipelined.                                           |
+--------------------------------+----------------------+------------------------------------------------------+
| threshold                      | morph                | Residue and flag of each pixel against the centre    |
|                                |                      | line, which comes from the sixth raw line delay      |
|                                |                      | through a short delay in flops.                      |
+--------------------------------+----------------------+------------------------------------------------------+
| labeler                        | label                | Blemish FIFO (128 beats), run walker, upper window,  |
|                                |                      | label pass, label line, merge map, label supply and  |
|                                |                      | states, line areas, equivalence table, and the close |
|                                |                      | and line events (section 3.1).                       |
+--------------------------------+----------------------+------------------------------------------------------+
| accum                          | accum                | Count, area and flags for 64 tags, object completion |
|                                |                      | and the order of waiting records.                    |
+--------------------------------+----------------------+------------------------------------------------------+
| record_out                     | control              | Record register, sequence number and the count of    |
|                                |                      | records taken (RECORDS).                             |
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
The run queue is sized on morphology emitting every beat of a closing line
once the last beat of the line that completes it has been taken (section
9.2). It holds the last 13 beats of a closing line until about 17 beats of
the camera line after next have entered (section 9.5). The run walker frees
each run word of a closing line as it passes it, so the words left then are
those of the last 13 beats, and the lists run of the testbench, with full
lists back to back, passes.

The labeler takes the flag beats through the blemish FIFO and labels them one
beat a cycle in each of its stages, as section 3.1 describes. For each line it
sends one close event for each component that closes and then one line event
with the tags present and the cut mark.

The accumulators add each close event to the count and area of its tag and
apply each line event. Objects that finish wait with their totals and move one
at a time into the record register, lowest tag first. An event for a tag whose
record still waits stalls the accumulators until that record has moved, which
keeps the totals of a reused tag apart. A line event that finishes objects
also waits until every older record has moved, which keeps the records in the
order of their finishing lines.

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
clock gate with a registered enable. Inside the control region, each of the
64 entries of the masker's run buffer and each word pair of the run queue's
flop half has a clock gate of its own that opens only in the cycle that
writes it, so that these arrays draw no clock power while the belt is
empty. Every region runs while core_rst_n or
pix_rst_n is applied on the core_clk side and for four cycles after it, so
that the restart and flush pulses reach the gated units.

- morph_en follows morphology's awake state. It is set before the first beat
  of a start and cleared once morphology has drained.
- label_en is set while morph_en is set or about to be, the labeler is busy or
  has an event waiting, the run queue holds or takes a word, or the blemish
  FIFO holds a beat.
- accum_en is set while label_en is set or about to be, or while an object is
  open or waits as a record.

A producer only sends while its consumer's region runs. The flop words of the
run queue are clocked in the label region, so the masker writes a list only
while the label clock runs.

3.1 Labeler
-----------

The labeler takes every beat in one cycle. It was planned and reviewed
before its RTL (hessian_bdet design review, R27 to R33), and the RTL of commit
2049a7b implements it. The RTL of release 1.2 holds an earlier labeler, which
takes extra cycles on some lines (section 9.1.3). The function of section 2
is the same for both.

The stages of the labeler are listed below with the work that each does for a
beat and what it can do in one cycle. Two beats wait between the walker and
the window and two between the window and the pass, so a stage waits only for
a cause that section 9.1 counts.

+--------------------+--------------------------------------------------+--------------------------------+
| Stage              | Work for one beat                                | Capacity in one cycle          |
+====================+==================================================+================================+
| Run walker         | Masks the flags with the runs of their line and  | One beat that meets up to four |
|                    | gives each pixel its tag, whether it continues   | runs, from a buffer of eight   |
|                    | the pixel on its left and whether a run starts   | run words filled one word a    |
|                    | there                                            | cycle                          |
+--------------------+--------------------------------------------------+--------------------------------+
| Upper window       | Reads the labels of pixels x-1 to x+4 of the     | Four lookups                   |
|                    | line above from the label line and looks up the  |                                |
|                    | root and tag of each new label among x+1 to x+4  |                                |
+--------------------+--------------------------------------------------+--------------------------------+
| Label pass         | Splits the beat into segments, joins them to the | Four segments, four new        |
|                    | components above, merges components, gives out   | labels, one join and two       |
|                    | new labels and writes the beat's labels          | merges                         |
+--------------------+--------------------------------------------------+--------------------------------+
| Label supply       | Offers the lowest free labels                    | Four labels                    |
+--------------------+--------------------------------------------------+--------------------------------+
| Merge map          | Root and tag of each label, in flops             | Four new entries, one join,    |
|                    |                                                  | two merges and five lookups,   |
|                    |                                                  | four of them for the window    |
+--------------------+--------------------------------------------------+--------------------------------+
| Line areas         | Count of each label's pixels not yet added to    | Four pixels                    |
|                    | the table                                        |                                |
+--------------------+--------------------------------------------------+--------------------------------+
| Label states       | Life cycle of each label, the closes due and the | Four new labels, four touched  |
|                    | areas still to move                              | labels, four absorbed labels   |
|                    |                                                  | and one close                  |
+--------------------+--------------------------------------------------+--------------------------------+
| Equivalence table  | Moves of absorbed roots' areas, folds of line    | One update started             |
|                    | areas and closes, each a read, compare and       |                                |
|                    | write-back on the table macro                    |                                |
+--------------------+--------------------------------------------------+--------------------------------+

The run walker reads the run queue one word a cycle into a buffer of eight
words, ahead of need. It takes a beat when the buffer holds every run that
meets the beat and the word after them, or the line's last word. A beat can
end four runs, so a stretch of one-pixel runs takes words faster than the
queue gives them, and the walker then waits for words. When it takes the last
beat of a line it hands the line's tags present and its cut mark to the pass.

The upper window numbers the six pixels above a beat as positions 0 to 5
(pixels x-1 to x+4 of the line above). Positions 0 and 1 are positions 4 and 5
of the beat before and keep their roots. A position holds a new label when its
label differs from the label on its left. Positions 2 to 5 can hold four new
labels, where four runs of the line above meet them or where a new label
joined on that line, so the window has four lookup ports on the merge map and
looks up every new label in one cycle. For each pixel of the beat it gives the
contacts with its three upper neighbours (labelled and of the pixel's tag) and
the equality of the six roots. A root that has been looked up follows every
merge and join that the map takes until the pass takes its beat. The first
beat of a line has no position 0, since pixel x-1 lies outside the line, and
its positions 1 to 5 (pixels 0 to 4 of the line above) can hold five new
labels. The window then also uses the map's fifth port, which the table's
folds and moves use in every other cycle, so that table starts no update in
that cycle.

The label supply keeps a queue of up to eight free labels and offers the
first four. A sweep over the free labels fills it: each cycle it moves up to
four free labels of the current window of 32 into the queue, and it moves to
the next window once the current one holds no more. Labels leave the free set
only during a line and return at its end (section 2.6), so one sweep from the
lowest window finds every label that is free on a line, and the sweep starts
again after each line end. Labels in the queue are reserved, so that the
sweep passes them over. The pass's takes come late in its cycle, so the
labels taken stay in the queue register for one more cycle and the offers
skip them. The number of free labels is a register as well, and the pass
reads from registers and a select whether one to four labels are free. A
segment is dropped only when no label is free. When labels are free but not
yet in the queue, the pass waits for the sweep, which happens only while few
labels are free, at most for the eight windows of one sweep a line. The
labels returned at a line end are counted from the cycle after it, so a beat
that would drop a segment in that cycle waits one cycle.

3.2 Label pass
--------------

A beat holds at most four segments. The first may continue the segment that
ended the beat before, which the pass carries with its kind and label. The
kind is ROOT with a root, FRESH with a new label that has met no component
yet, or LOST for a segment that was dropped.

In each cycle the pass first decides which segments are dropped. A segment
that starts in the beat needs a new label when its first pixel touches no
labelled pixel above of its tag and no segment on its left of its tag that
has a label. Those that need one take the offered labels in order from the
left, and the rest are dropped. This depends only on registers (the beat, the
carried segment and the free count), so it runs beside the merges' follow. A
dropped segment, like a carried LOST one, connects nothing (section 2.6), so
its contacts are masked before the classes are formed.

The pass then forms the classes of the beat. Two upper positions are in one
class when they hold the same root or touch one segment that is not dropped,
and the carried segment is in the class of the positions that it touches. The
relation is closed over the six positions in three steps. In a class that
holds more than one root the survivor is the carried segment's root when that
segment is ROOT and in the class, and otherwise the root of the class's
leftmost position. Every other root of the class is absorbed by the survivor,
which is a merge. A FRESH carried segment in a class with a root is joined,
so its new label is absorbed by the survivor.

Each segment that starts in the beat and does not need a new label takes the
survivor of its class. A new label whose segment touches a component later in
the same beat is absorbed at once, which is a join, and the segment takes the
survivor. A segment that starts at a run boundary beside a segment of its tag
continues that segment's component (the left touch of section 2.6), unless
that segment was dropped.

Every pixel of a segment gets the segment's label at the end of the cycle.
That is the survivor for a segment in a class with a root, the new label for a
segment that touched nothing, and 0 for a dropped segment. A new label that
joined in its own beat is therefore never written to the label line. Labels
are written to the label line one word of two beats at a time, as before.

The map takes two merges a cycle. A segment holds at most two merges, since
it meets at most three roots of its tag, and the segments of one tag in a
beat hold at most two together, but a beat can hold four, two of each of two
tags. For example, pixels x-1 to x+4 of the line above are one-pixel runs of
tags 1, 2, 1, 2, 1, 2, each its own root, and pixels x to x+3 are one-pixel
runs of tags 1, 2, 1, 2. The pass then labels the whole beat in one cycle
and writes its first two merges, and it writes the other two in a second
cycle, in which it takes no pixel. The beat leaves the window, and the line
ends if it is the last, in the second cycle, so that every absorbed label
reaches the label states before the line end's step.

Only the carried segment can join a new label that is already in the label
line, so the map takes one join a cycle, written into that label's entry.
Labels given out in the beat and joined in it need no entry. At the end of
the cycle the map writes up to four new entries (root the label itself, and
the tag), the join and the two merges, which move every entry on an absorbed
root to the survivor. The beats that wait in the window and the carried
segment follow the same two merges.

The pass also sends, from each cycle, the label of each pixel to the line
areas and the label states, the absorbed roots and joined labels to the label
states, and the dropped segments to ERRORS and to their objects' overflow
flags. Nothing goes to the table, so the pass never waits for it.

The pass ends a line in the cycle of its last beat. The carried segment ends,
the label states step (section 3.3), the line areas mark their counts, and the
line's tags, cut mark and dropped tags go to the events. At the line end of
line f+1 the pass waits until the table has finished the folds and moves
marked old at the line end of f and the closes of the roots that closed at
the line end of f, which section 9.1 shows never makes it wait.

3.3 Label states
----------------

Each label has one of the states below. The pass gives the events of new
labels, touches (every label written for a pixel, which is always a root when
it is written) and absorbed labels (merges and joins), all registered, so
that they act at the edge after the pass cycle. The table gives the closes.
The line end is the pass's, and its step acts after the events of the line's
last cycle. A root absorbed by a merge is also marked to move, since its area
still lies in its table entry.

+--------------+----------------------------------------------------+------------------------------------+
| State        | Meaning                                            | Next state                         |
+==============+====================================================+====================================+
| FREE         | Can be given out                                   | TOUCHED when given out, ABSORBED   |
|              |                                                    | when given out and joined in the   |
|              |                                                    | same beat                          |
+--------------+----------------------------------------------------+------------------------------------+
| TOUCHED      | A root that a pixel of the current line holds      | IDLE at the line end, ABSORBED     |
|              |                                                    | when absorbed                      |
+--------------+----------------------------------------------------+------------------------------------+
| IDLE         | A root that no pixel of the current line holds yet | TOUCHED when touched, CLOSING at   |
|              |                                                    | the line end, ABSORBED when        |
|              |                                                    | absorbed                           |
+--------------+----------------------------------------------------+------------------------------------+
| CLOSING      | A root whose component closed at the last line end | RETURNING when the table has read  |
|              |                                                    | it                                 |
+--------------+----------------------------------------------------+------------------------------------+
| ABSORBED     | Absorbed on the current line                       | RETURNING at the line end          |
+--------------+----------------------------------------------------+------------------------------------+
| RETURNING    | Held until the next line end, as section 2.6       | FREE at the line end               |
|              | states                                             |                                    |
+--------------+----------------------------------------------------+------------------------------------+

3.4 Line areas and the equivalence table
----------------------------------------

Each label has a line area of 14 bits, with a dirty bit and an old bit. The
pass adds the pixels of each beat to the line areas of their labels, four
pixels a cycle through four decoders. A line area is cleared when its label is
given out, and marked dirty when it gains a pixel. At the pass's line end
every dirty line area becomes old. The table folds an old line area into the
entry of its label's current root, which it looks up in the merge map when
the fold starts, and then clears it. A line area can gain pixels of the next
line before its fold, so it holds at most two lines (8,192 pixels).

A merge writes nothing into the table at once. The absorbed root keeps its
area in its entry and is marked to move, and at the pass's line end every
mark becomes old, like the line areas.

The table macro is read on port A and written on port B. An update reads an
entry and, two cycles later, compares it with the update before, bypasses
and writes it back. This is the merge loop of two cycles. One update starts a
cycle, taken in the order of priority below. Only old marks and old line areas
are worked, so the work of one line is done during the next.

+------------+--------------------------------------+----------------------------------------------------+
| Priority   | Update                               | Entries                                            |
+============+======================================+====================================================+
| 1          | Move of an old mark, lowest label    | Two updates: the absorbed root's entry takes its   |
|            | first                                | current root (looked up in the merge map) as its   |
|            |                                      | parent and area 0 and gives its area, and that     |
|            |                                      | root's entry adds the area                         |
+------------+--------------------------------------+----------------------------------------------------+
| 2          | Fold of an old line area, lowest     | The current root's entry (looked up in the merge   |
|            | label first                          | map) adds the line area, and takes the label's tag |
+------------+--------------------------------------+----------------------------------------------------+
| 3          | Close of a CLOSING root, lowest      | The entry is read for the close event (tag, area,  |
|            | label first                          | saturation) and cleared                            |
+------------+--------------------------------------+----------------------------------------------------+
| 4          | Sweep after a reset or a pixel-side  | Every entry cleared, 256 cycles                    |
|            | flush                                |                                                    |
+------------+--------------------------------------+----------------------------------------------------+

Nothing else reaches the table. Joins, segment ends and line ends change no
entry. A joined new label keeps area 0 and no parent in its entry, because its
pixels reach the survivor through its line area. The parent field records each
merge and is never read, since every lookup uses the merge map.

Folds and moves may use the root of the moment. The map always holds the
newest root, and every area still outside it (in a line area or in the entry
of an absorbed root) reaches it by its own fold or move, so the additions
come out the same in any order. A close of root R needs every pixel of R in
its entry. R was touched by no pixel of its closing line f and was no
survivor on it, so each of its pixels lies in a line area that became old,
or in an absorbed root whose mark became old, at the end of line f-1 or
earlier, and the pass's line end of f waits until those are worked. The
closes of line f can therefore start at once after that line end, and the
line event of line f follows its closes. The labeler needs no beat of a later
line for them, while morphology still holds the end of the closing line until
the next camera line but one arrives (section 9.5). An absorbed root returns
two line ends after its merge, after its move.

3.5 Starts, resets and other events
-----------------------------------

A core reset or a pixel-side flush sets every label FREE, clears the dirty,
old and move marks, empties the walker's buffer, the beats in flight and the
carried segment, and starts the table's sweep, after which the labeler takes
the first line. The merge map
entries and the line areas need no reset, because each is written when its
label is given out, before any read.

When labels run out, the segments of a beat that need labels take the free
ones from the left, and the rest are dropped as section 2.6 states, up to
four in a cycle. ERRORS counts each, and the tags of dropped segments give
their objects the overflow flag at the line end.

Cut lists, tag reuse, sleep and wake and the configuration load points are
handled outside the pass and do not change. The walker hands a cut mark with
the line's tags, the accumulators keep the records of a reused tag apart,
and MIN_AREA is loaded in the accumulators at the line end that section 2.8
gives. The label region stops only when no label is open, no line area is
dirty or old, no move is marked and no close waits, and after a wake
the labeler takes the closings of the six lines before the first line as
empty, as before.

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
| run_queue_ram      | RM_IHPSG13_2P_256x32_c2_bm_bist | 702.83 x 136.97 | control      | Queue words 0 to 255       |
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
two-flop synchronizer (reset_sync) in every clock domain that they reach. The
pix_clk side's beat and list counts run on pix_rst_n alone, so core_rst_n
reaches pix_clk through two flops for its assertion as well (reset_sync with
AT_EDGE, its stages cleared by pix_rst_n): the camera's ready flops, the
good-list state and the FIFO write sides then change only at pix_clk edges,
which the camera also sees. The record register keeps rec_data through the
assertion and clears it at the first core_clk edge of the reset, so a receiver
that still sees rec_valid takes the record whole. scan_mode bypasses the
synchronizers. ahb_hresetn is released synchronously to
hclk by the bus, so it drives the hclk logic directly and is timed as an AHB
input. Otherwise the subordinate would miss the first transfers after reset.
The core sees the reset state of the hclk side through a two-flop
synchronizer. What each reset does is defined in the interface document
(section 7).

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
| Core reset seen by the   | core_rst_n        | pix_clk    | reset_sync with AT_EDGE (assertion and        |
| pix_clk side             |                   |            | release through two flops)                    |
+--------------------------+-------------------+------------+-----------------------------------------------+
| hclk side in reset, seen | hclk              | core_clk   | Two-flop synchronizer                         |
| by the core              |                   |            |                                               |
+--------------------------+-------------------+------------+-----------------------------------------------+
| Core side running, for   | core_clk          | pix_clk    | Two-flop synchronizer                         |
| the camera ready flops   |                   |            |                                               |
+--------------------------+-------------------+------------+-----------------------------------------------+
| Request for a fresh copy | core_clk          | hclk       | Two-flop synchronizer                         |
| after a core reset       |                   |            |                                               |
+--------------------------+-------------------+------------+-----------------------------------------------+
| Commit queued behind a   | hclk              | core_clk   | Two-flop synchronizer                         |
| load, for the first beat |                   |            |                                               |
+--------------------------+-------------------+------------+-----------------------------------------------+

6 Floorplan
===========

6.1 Outline
-----------

The outline is 3,380 x 2,600 um (8.79 mm2, 1.30:1). It follows from 62%
utilization of the core area that the macros and their 8 um keep-out rings
leave. A placement of the RTL with the labeler that takes every beat in one
cycle, after repair and with scan flops, took 3,888,872 um2 of cells (run 50).
The arithmetic is shown below. The gaps between the macros count as free core,
because the legalizer may place cells there.

::

    free core needed   3,888,872 / 0.62         = 6,272,374 um2
    macros, keep-outs                            = 2,377,549 um2
    core needed        6,272,374 + 2,377,549    = 8,649,923 um2
    core of the die    3,359.52 x 2,574.18 um   = 8,648,012 um2
    free core          8,648,012 - 2,377,549    = 6,270,463 um2 (62.0%)

The core lies 10.08 um inside the die at the sides and 11.34 um at the top
and bottom, with its edges on the site and row grid (0.48 um and 3.78 um), so
a 1.3:1 die of 3,380 x 2,600 um gives the core above. The outline of release
1.2, 3,117 x 2,398 um (7.47 mm2), followed in the same way from 3,084,634 um2
of cells (run 17), and the die area goal of the limits still gives it, so the
goal stands as an open item. Routing needed no keep-out beyond the 8 um rings
(runs 08 to 18). Utilization is also checked in each channel, because the
channels hold logic of very different density.

6.2 Rows and channels
---------------------

The macros stand in five rows of three, all R0, so that the pin edge of every
row faces its own channel below it. Each channel holds the logic that reads and
writes the macros above it. Row j of the structuring element takes line
y-6+j, so row j of each chain stands under the line delay that holds that
line, and row 6 takes the newest line. The height left by the macros
(2,574.18 - 5 x 191.34 = 1,617.48 um) less the 8 um keep-out bands along the
macros is shared out in proportion to the placed area of each channel's units
at MAX_ROW_WIDTH 15, and each channel gets its keep-out bands on top.
Channels B to D lie between two macro rows and carry the line delays' buses
and the row units' own nets along them on two horizontal layers, so their
shares are raised by a fifth, taken from the others (run 27). Channel E's
share was raised from 1,960 to 2,690 for the labeler at one beat a cycle
(run 50). Each row edge is rounded up to the row grid. The rows, from north
to south, are listed below with the channel heights and utilization of run
53.

+------+--------------------------------------+-----------------------------------------------+--------------+------------+-------------+
| Row  | Macros, west to east                 | Channel below the row                         | Placed area  | Channel    | Utilization |
|      |                                      |                                               | share        | height (um)| (run 53)    |
|      |                                      |                                               | (1000 um2)   |            |             |
+======+======================================+===============================================+==============+============+=============+
| E    | label_line, equiv_table,             | Labeler, run queue, accumulators, record_out  | 2,690        | 1,086.30   | 65.6%       |
|      | run_queue_ram                        |                                               |              |            |             |
+------+--------------------------------------+-----------------------------------------------+--------------+------------+-------------+
| D    | line_e4, line_e5, line_e6            | Erosion rows 0 to 2, erosion combine,         | 187 x 1.2    | 103.50     | 61.9%       |
|      |                                      | threshold                                     |              |            |             |
+------+--------------------------------------+-----------------------------------------------+--------------+------------+-------------+
| C    | line_e1, line_e2, line_e3            | Erosion rows 3 to 6, centre-line delay        | 218 x 1.2    | 118.60     | 64.9%       |
+------+--------------------------------------+-----------------------------------------------+--------------+------------+-------------+
| B    | line_d4, line_d5, line_d6            | Dilation rows 0 to 2, dilation combine        | 164 x 1.2    | 92.20      | 65.3%       |
+------+--------------------------------------+-----------------------------------------------+--------------+------------+-------------+
| A    | line_d1, line_d2, line_d3            | Input stage at the west end, dilation rows 3  | 487          | 200.40     | 63.0%       |
|      |                                      | to 6                                          |              |            |             |
+------+--------------------------------------+-----------------------------------------------+--------------+------------+-------------+

Heights are measured between the macros' edges (channel A from the core's
floor). The placed cells take 61.8% of the free core. Without the raised
shares, channels B to D overflowed the router's track reserve wherever the
placer laid a row unit across a gap mouth (runs 20 to 26), and holding the
units in placement regions moved the excess elsewhere (runs 23, 24, 26 and
29). Run 27's layout left 7 gcells over the reserve, none over the full
track count. Six of those lay in the column of a TopMetal1 strap, whose via
stacks take signal tracks at every rail (section 7). With half as many
straps 2 were left, both in a strap's column (run 40), and with half the
stacks on each strap none (run 46).

The share of the AHB subordinate and register file (50,000 um2) is meant for
a band above row E, but rounding the row edges up leaves that band only
16.6 um high, and row E's keep-outs take 8 um of it, which leaves two rows.
The placer therefore puts the register block in the lower part of channel E
beside the eastern gap, about 1,860 to 2,160 um east and 1,400 to 1,590 um
north (run 16), next to the logic that it configures. The AHB inputs have
10 ns of budget for the way from the north edge. The port, reset and tie
buffers (26,000 um2) spread over the whole core. The regional clock gates and their enable flops stand in the
bottom rows of channel A, just above the core_clk pin (section 8). The
morphology data flows north from channel A to channel D, and the flags enter
the labeler in channel E. The masker's writes to the run
queue cross the die, so they are registered beside the macro.

Metal2 and Metal4 are blocked over the macros. Each row therefore keeps two
vertical gaps of 120 um, aligned from row to row and covered by soft
blockages, for north-south signals and clock trunks. Gaps of 80 um overflowed
the track reserve of Metal2 and Metal4 at global routing (run 14). Three
512x64 macros and two gaps take 2,593.44 um of the 3,096.48 um core width,
which leaves 251.52 um on each side. Every macro has an 8 um keep-out.
Macros, keep-outs, gaps and pins are placed by scripts that find the macros
by query.

6.3 Port sides
--------------

The ports sit on the edges listed below. Pins use Metal2 on the north and
south edges and Metal3 on the east and west edges. Signals route on Metal1 to
Metal5.

+--------------------------+--------------------------------------------------------------------------+
| Edge                     | Ports                                                                    |
+==========================+==========================================================================+
| West, beside channel A   | cam_pix_data, cam_pix_valid, cam_pix_ready, cam_run_data, cam_run_valid, |
| and row A                | cam_run_ready, pix_rst_n                                                 |
+--------------------------+--------------------------------------------------------------------------+
| East, from the middle of | rec_data, rec_valid, rec_ready                                           |
| row D to the top of row E|                                                                          |
+--------------------------+--------------------------------------------------------------------------+
| North, middle half       | ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,      |
|                          | ahb_hready, ahb_hreadyout, ahb_hrdata, ahb_hresp, ahb_hresetn            |
+--------------------------+--------------------------------------------------------------------------+
| South, middle            | pix_clk, core_clk and hclk 60 um apart in that order from west to east,  |
|                          | core_rst_n within 120 um of the middle                                   |
+--------------------------+--------------------------------------------------------------------------+
| South, 130 um to 460 um  | scan_mode, scan_en and scan_in to the west, scan_out to the east         |
| each side of the middle  |                                                                          |
+--------------------------+--------------------------------------------------------------------------+

7 Power grid
============

Metal1 carries the cell rails, 0.44 um wide. TopMetal1 straps, 2.2 um wide,
run north-south over the whole block and are its supply pins, VDD and VSS
50 um apart, each net's at a 100 um pitch (31 a net). They feed the rails
through stacked vias. A stack takes signal tracks at its rail (about five on
Metal2 and Metal4, one on Metal3 and three on Metal5). At a 50 um pitch (run
30) the straps' columns held six of the eight gcells over the global
router's reserve, so the pitch was widened to 100 um, which the IR drop
limit and the narrowest piece of row (about 104 um, in the gaps between
macro columns, which keeps a strap of each net) allow; that left 2 gcells
over (run 40). Each piece of rail that crosses three or more straps of its
net now keeps the stacks of every other one, and the next rail of the net
those of the others, so that each rail is fed every 200 um and each strap's
column keeps half its stacks; shorter pieces, in the gaps between macros
and beside them, keep all theirs, and the grid stage fails if a piece of
rail is left without a stack. No gcell is then over the reserve (run 46).
Taking every stack out of bands below the macros alone multiplied the drop
on the rails there about twentyfold (run 44). Over each SRAM, Metal5 straps 2.0 um
wide at a 30 um pitch run east-west, cross the macro's vertical Metal4 supply
pins and join them to the TopMetal1 straps above. VDDARRAY! joins VDD.

Metal5 runs east-west, parallel to the Metal1 rails, so a Metal5 strap over a
channel could feed no rail and would only take signal tracks. The channels are
therefore fed from TopMetal1 alone, and Metal5 is used only over the SRAMs.
TopMetal2 belongs to the chip and is not used.

Static IR drop stays within 3% of 1.08 V (32 mV) on each rail. The sign-off
analysis feeds the supply at every TopMetal1 pin shape of the block (31 a
rail), so the drop along TopMetal1 between the chip's TopMetal2 straps falls
to the chip's share. The block takes 0.403% on VDD and 0.304% on VSS of the 3%
(run 46, with stacks of every other strap; 0.192% and 0.158% with every
stack in run 40, 0.089% and 0.072% at the 50 um pitch of run 30), and the
integration notes give the chip's share.

8 Clock structure
=================

core_clk enters in the middle of the south edge. The three regional clock
gates (morph, label and accum) and their enable flops stand in the rows just
above the pin and hang directly on the port net. Each gate is a latch-based
gate (sg13g2_slgcp_1 behind the clock_gate wrapper) whose test input is
scan_en. The gates are locked in place while the trees are built, because the
tree builder would otherwise move them into their regions and feed all three
through one long unbuffered net. Every other core_clk sink, which is the
ungated control branch, goes behind one buffer beside the gates. The tree of
each clock is then built from its port, so that the branches behind the
regional gates and behind the word gates of the masker and the run queue are balanced against
one another, with leaves of at most eight sinks. The smallest buffer is left
out of the trees, since its delay at the leaves put the label region over its
insertion limit (run 05). Where the builder puts more than two buffers ahead
of a regional gate, the extra buffers are moved behind it, so each gate lies at
most two buffers from its port.

Every macro clock pin with capture flops is driven from the parent of the leaf
that clocks most of those flops, so that it leads them by one buffer stage
(about 0.15 ns). The 64 capture flops of a macro spread over several leaves,
so a macro that leads their mean by less than 0.05 ns on the estimates is
moved one buffer further up its tree, until it does (run 25 had line_d5
0.026 ns behind). The capture flops of the equivalence table, like those of
the 512x64 macros, are held at their pins through placement. At least 90%
of the core_clk flops sit behind the three gates.

In shift mode the tester clock enters all three clock ports, so the
crossings between the domains and the registers at every port are timed
against one clock. A chain of sg13g2_buf_4 cells at the root of pix_clk and
of hclk therefore brings their mean insertion close to core_clk's. The clock
stage sizes each chain from the trees' estimated insertion. It aims 0.1 ns
below core_clk's mean in steps of about 0.13 ns, so the chain ends between
0.165 and 0.035 ns below that mean. It also stops before the clock's latest
register passes 2.55 ns on these estimates, which keeps 0.15 ns of the
2.7 ns limit for routing, and the stage fails if that cap leaves the clock
more than 0.5 ns short of core_clk's mean. The shift mode's port skew limit
(1.2 ns) and its hold repair leave room for such a gap. With trees of about
1.1 ns instead, shift mode failed hold by 0.88 ns and port skew by 0.12 ns
(run 12). The chains cost about 0.06 mW at the typical corner.

The insertion budget of each clock is shown below. The core_clk split has no
margin.

+-----------+-----------------+--------------------------+--------------------------------------------------+
| Clock     | Insertion       | Skew                     | Structure                                        |
+===========+=================+==========================+==================================================+
| core_clk  | at most 3.0 ns  | 0.6 ns in a region, 0.8  | 0.35 ns port and gate, 0.75 ns trunk, 0.9 ns     |
|           |                 | ns across the domain     | branches, 1.0 ns leaf levels                     |
+-----------+-----------------+--------------------------+--------------------------------------------------+
| pix_clk   | at most 2.7 ns  | 0.5 ns                   | Root delay chain, then a short tree to the input |
|           |                 |                          | stage in the south-west                          |
+-----------+-----------------+--------------------------+--------------------------------------------------+
| hclk      | at most 2.7 ns  | 0.5 ns                   | Root delay chain, then a trunk north through the |
|           |                 |                          | eastern gaps to the register block in channel E  |
+-----------+-----------------+--------------------------+--------------------------------------------------+

The figures measured on the routed layout of run 10, from its extraction,
are listed below. Every figure is within its budget.

+-----------------------+------------------+------------+
| Region or clock       | Insertion (ns)   | Skew (ns)  |
+=======================+==================+============+
| core_clk, morph       | 2.357 to 2.634   | 0.277      |
+-----------------------+------------------+------------+
| core_clk, label       | 2.337 to 2.619   | 0.282      |
+-----------------------+------------------+------------+
| core_clk, accum       | 2.330 to 2.429   | 0.099      |
+-----------------------+------------------+------------+
| core_clk, control     | 2.423 to 2.600   | 0.177      |
+-----------------------+------------------+------------+
| core_clk, domain      | 2.330 to 2.634   | 0.304      |
+-----------------------+------------------+------------+
| pix_clk               | 1.146 to 1.175   | 0.029      |
+-----------------------+------------------+------------+
| hclk                  | 1.111 to 1.132   | 0.021      |
+-----------------------+------------------+------------+

Each macro is clocked 0.087 to 0.210 ns ahead of its capture flops (run 10).
These figures are of the flops alone; from run 63 on, the clock report and
its check count every macro clock pin in its region's and the domain's
insertion and skew (section 10.3).
Each regional gate lies at most two buffers from the port, and 91.6% of the
core_clk flops sit behind a gate (run 09).

9 Sizes and margins
===================

9.1 Line budget
---------------

A line is 1,024 beats of four pixels. The budget for a line is 1,152 core_clk
cycles with up to 64 merges, and it must hold for every line that the
interface allows. It gives

::

    130 MHz / 1,152 = 112,847 lines/s

against the camera's 80,000 lines/s, a margin of 41%. The masker needs at most
1,024 cycles plus one for each run, 1,088 in all. It works ahead of the
labeler behind the blemish FIFO of 128 beats, which takes up the difference
of the two within a line, so a line takes the longer of the two, and a line
of 64 runs takes 1,088 cycles however little it asks of the labeler.

9.1.1 Labeler at one beat a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage of the labeler of section 3.1 takes a beat in one cycle. The
kinds of extra cycle that remain are listed below with their causes and the
most that one line can hold of each alone. The figures are derived for a line
that repeats back to back, with up to 64 runs, 255 labels and 64 merges.

+--------------------------+----------------------------------------------------------+----------------+
| Extra cycle              | Cause and bound                                          | Alone          |
+==========================+==========================================================+================+
| Third and fourth merge   | The map takes two merges a cycle, so a beat with three   | 21             |
| of a beat                | or four takes a second cycle. 64 merges fill at most 21  |                |
|                          | such beats                                               |                |
+--------------------------+----------------------------------------------------------+----------------+
| Run words                | The walker waits for a word only when a beat ends more   | 48             |
|                          | runs than one. Each beat gets one word a cycle, so it    |                |
|                          | waits at most one cycle for each run that leaves with    |                |
|                          | another in the same beat. 64 runs need at least 16 beats |                |
+--------------------------+----------------------------------------------------------+----------------+
| Table                    | Merges write nothing at once, and moves, folds and       | 0              |
|                          | closes of a line take at most 128 + 255 updates in the   |                |
|                          | next line, against at least 1,023 free cycles            |                |
+--------------------------+----------------------------------------------------------+----------------+
| Upper window             | Four lookups a cycle, and five on the first beat of a    | 0              |
|                          | line                                                     |                |
+--------------------------+----------------------------------------------------------+----------------+
| Further contact after a  | The join and the merges of a class are made in one cycle | 0              |
| join                     |                                                          |                |
+--------------------------+----------------------------------------------------------+----------------+
| New labels               | Four a cycle, as many as a beat has segments             | 0              |
+--------------------------+----------------------------------------------------------+----------------+
| Third and fourth segment | Four segments a cycle                                    | 0              |
| starts                   |                                                          |                |
+--------------------------+----------------------------------------------------------+----------------+
| Segment ends             | Pixels go to the line areas, which take four a cycle,    | 0              |
|                          | and each label's area reaches the table once a line      |                |
+--------------------------+----------------------------------------------------------+----------------+
| Line end                 | Made in the cycle of the last beat                       | 0              |
+--------------------------+----------------------------------------------------------+----------------+
| Wait for a label         | Only while few labels are free: the supply's sweep       | 9              |
|                          | reaches every free label within its eight windows, and a |                |
|                          | beat that would drop a segment waits one more cycle      |                |
|                          | after a line end                                         |                |
+--------------------------+----------------------------------------------------------+----------------+

Merges are the only kind that the requirements pay for. The run words and the
waits for a label are the only other kinds that remain, and a wait for a label
needs a line that has nearly run out of labels. A merge costs a cycle only as the third or
fourth of a beat, so 64 merges cost at most 21 cycles, with three in each of
21 beats. No merge work waits for the table in the pass, so a line that
follows merges at the end of the line before costs no more. The run words
cost at most 48 cycles in the stretch that holds the runs, and the waits for
a label at most 9. They can lie in different stretches of the line, since only
two beats wait between the stages, so the bound of the worst line adds them:

::

    1,024 + 21 + 48 + 9 = 1,102 cycles,   130 MHz / 1,102 = 117,967 lines/s

which holds the budget with 50 cycles to spare. Beats with three or four
merges need run boundaries, so a line cannot give both bounds in full, and
its real worst lies lower. The masker's 1,088 cycles lie below this bound.

The table keeps up with every line. In the cycles of line f+1 it makes the
moves of the roots absorbed on line f (at most 128 updates for 64 merges),
the folds of the line areas that line f touched and the closes of the roots
that line f did not touch. Folds and closes take different labels, so they
are at most 255 together, and all of them end within the line, which leaves
the table at least 1,023 cycles (the first beat's lookup takes one). That is
the condition on which the pass's line end waits, so it never waits. A line
with more than 64 merges is outside the budget and can take longer, once its
moves no longer fit in the next line.

The lines below are the slowest of each kind, with the cycles of release 1.2
and those of the labeler at one beat a cycle, derived and measured on the RTL
of commit 8eb53b1 by the testbench in Verilator and by make line-budget in the
four-state simulator.

+------------------------------------+------------------+----------------------+------------------------------+
| Line                               | Release 1.2      | One beat a cycle     | Measured by                  |
+====================================+==================+======================+==============================+
| Comb: 250 beats that each end      | 1,025 measured   | 1,024 derived,       | make line-budget, comb case; |
| segments of two components         |                  | 1,025.09 measured    | the capacity run, lines 94   |
|                                    |                  |                      | to 104, 1,023.92             |
+------------------------------------+------------------+----------------------+------------------------------+
| Nests: two nests of 127            | 1,341 derived,   | 1,024 derived for    | make line-budget, worst      |
| components, a stripe and 63 fourth | 1,329 measured   | the labeler,         | case, whose 64 runs a line   |
| segment starts                     |                  | 1,088.22 measured    | the masker takes in 1,088    |
+------------------------------------+------------------+----------------------+------------------------------+
| Joins: 127 joins, each with a      | 1,342 derived    | 1,024 derived,       | labels run, lines 40 to 44;  |
| further contact, and 63 run        | and measured     | 1,023.95 and         | make line-budget, joins      |
| boundaries                         |                  | 1,088.11 measured    | case, whose 64 runs a line   |
|                                    |                  |                      | the masker takes in 1,088    |
+------------------------------------+------------------+----------------------+------------------------------+
| 64 merges two to a beat, their     | 1,276 derived,   | 1,024 derived,       | merges run, lines 35 to 39   |
| absorbed roots made two to a beat  | 1,269 measured   | 1,023.95 measured    |                              |
| on the line before, joins in the   |                  |                      |                              |
| other labels                       |                  |                      |                              |
+------------------------------------+------------------+----------------------+------------------------------+
| 64 merges in every line            | 1,150 measured   | 1,024 to 1,045       | capacity run, lines 8 to 24  |
|                                    |                  | derived, 1,024.93    | (FIGURE line_cycles)         |
|                                    |                  | measured             |                              |
+------------------------------------+------------------+----------------------+------------------------------+
| 60 joins, each with a further      | 1,084 measured   | 1,024 derived,       | capacity run, lines 118 to   |
| contact at pixel 1 of its beat,    |                  | 1,024.18 measured    | 123, checked against 1,024   |
| and one run                        |                  |                      | within 2                     |
+------------------------------------+------------------+----------------------+------------------------------+
| 64 merges at the end of one line   | not derived      | 1,024 and 1,072      | not measured                 |
| and 64 at the start of the next,   |                  | derived              |                              |
| 64 runs of the next in 16 beats    |                  |                      |                              |
+------------------------------------+------------------+----------------------+------------------------------+
| Worst line: 64 one-pixel runs in   | not derived      | 1,102 at most,       | not measured                 |
| 16 beats, 64 merges three or four  |                  | derived              |                              |
| to a beat elsewhere, few labels    |                  |                      |                              |
| free                               |                  |                      |                              |
+------------------------------------+------------------+----------------------+------------------------------+

The testbench measures the joins line in its labels run, the line of 64
merges in its merges run and the comb line in its capacity run (the
hessian_bdet testbench, section 1), and the goal bench_max_line_cycles holds
the slowest to the budget. The nests line needs 254 lines of arches, which
take about 15 s in the simulator, so make line-budget alone runs it, beside
the comb and joins lines, on the RTL in the four-state simulator.

9.1.2 Cost of the labeler at one beat a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The labeler was synthesized alone with the block's synthesis settings at the
slow corner, with its modules kept apart (a trial outside the run records), on
the RTL of release 1.2 and of commit 2049a7b. Its modules are listed below,
with the area that the scan flops of the layout flow (63.50 in place of 48.99
um2 each) give them.

+----------------------------+--------------+----------------+------------------+------------------+
| Module                     | Cells,       | Cells, one     | Area with scan   | Area with scan   |
|                            | release 1.2  | beat a cycle   | flops (um2),     | flops (um2), one |
|                            |              |                | release 1.2      | beat a cycle     |
+============================+==============+================+==================+==================+
| merge_map                  | 25,098       | 46,704         | 437,014          | 650,016          |
+----------------------------+--------------+----------------+------------------+------------------+
| line_area                  |              | 26,369         |                  | 459,045          |
+----------------------------+--------------+----------------+------------------+------------------+
| label_state with           | 9,728        | 20,768         | 126,550          | 273,345          |
| label_supply               |              |                |                  |                  |
+----------------------------+--------------+----------------+------------------+------------------+
| label_pass with            | 3,455        | 8,152          | 47,608           | 100,523          |
| label_pass_core            |              |                |                  |                  |
+----------------------------+--------------+----------------+------------------+------------------+
| upper_window               | 5,052        | 5,119          | 82,608           | 75,001           |
+----------------------------+--------------+----------------+------------------+------------------+
| run_walker                 | 2,091        | 3,593          | 40,915           | 60,401           |
+----------------------------+--------------+----------------+------------------+------------------+
| label_table                | 4,299        | 878            | 83,047           | 17,811           |
+----------------------------+--------------+----------------+------------------+------------------+
| blemish_fifo,              | 5,963        | 6,335          | 126,579          | 129,491          |
| label_line_port, event_out |              |                |                  |                  |
| and the rest               |              |                |                  |                  |
+----------------------------+--------------+----------------+------------------+------------------+
| labeler                    | 55,686       | 117,920        | 944,321          | 1,765,633        |
+----------------------------+--------------+----------------+------------------+------------------+

The merge map nearly doubles with its five lookup ports, four new entries and
three moves a cycle, and the line areas add 26,369 cells. Both follow from
the table's one write port and the four lookups of a beat. The table itself
shrinks, since its combiner and work queue are gone. The supply's sweep costs
4,229 cells, where a search for the lowest eight free labels, tried first,
took 26,750. In the block, whose synthesis joins logic across modules, the
labeler adds 41,327 cells, as listed below for the block's own synthesis.

+------------------------------------------+----------------------+----------------------+
| Figure                                   | Release 1.2          | One beat a cycle     |
+==========================================+======================+======================+
| Block cells after synthesis              | 155,085              | 196,412              |
+------------------------------------------+----------------------+----------------------+
| Block flops                              | 28,384               | 32,752               |
+------------------------------------------+----------------------+----------------------+
| Block standard-cell area                 | 2,539,715 um2        | 3,147,753 um2        |
+------------------------------------------+----------------------+----------------------+
| Block standard-cell area with scan flops | 2,952,608 um2        | 3,625,601 um2        |
+------------------------------------------+----------------------+----------------------+

The outline follows from the placed area at 62% utilization and 1.3:1. The
first placement took 3,888,872 um2 of cells (run 50), which gives an outline
of 3,380 x 2,600 um (section 6.1), 18% above the die area goal of the limits
(7,475,000 um2). The block has about 196,000 cells after synthesis, under the
ceiling of 210,000 but above the 150,000 that the sign-off machine is said to
serve at 130 nm, so the whole sign-off run may need more time and memory.

9.1.3 Labeler of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three stages of the labeler each take a beat in one cycle unless the beat asks
for more. The upper window takes a second cycle for a beat with more than two
new labels above it. It counts as new each labelled pixel above whose left
neighbour holds another label or none. The label pass can label in one cycle
the segment carried from the beat before and the segments at two new starts. It
ends a cycle early, and takes the rest of the beat in the next cycle, at a
merge that is not on the last pixel, at a further contact of a segment whose
new label has joined a component in the cycle, when a beat needs two new
labels, at a third segment start that would end a third segment in the cycle,
at a fourth segment start, and while a new segment waits for a label. The
equivalence table makes one update a cycle from its four-entry work queue. A
merge takes two updates, a join one and the line end one. A segment end takes
one only when its root is neither of the last two roots that the table's
combiner holds, which then gives up the one used least recently, and the line
end releases the two held roots. Closes of the line before take the cycles that
no update uses.

The queues between the stages hold two beats and four pushes, so each stretch
of a line runs at the pace of its slowest stage, and the extra cycles of
stretches that different stages limit add up. A line takes 1,024 cycles, one
more at its end, and the extra cycles below.

Labels are the resource that most kinds share. A label stays held after its
last use, until two line ends have passed (section 2.6), so a line that takes
more labels leaves fewer for the lines after it. The budget is a rate, and the
derivation is therefore made for a line that repeats back to back. Within it a
label can be held for the whole line by a component that spans the lines, or
be taken and given back, which holds it for two lines after a join or a merge
and for three after a close. Runs limit the other kinds, since a list of 64
runs has at most 63 run boundaries.

The kinds of extra cycle are listed below with what each takes, the most that
a repeated line can hold of each alone, and the number in each of the two
slowest lines, the nests line and the joins line. All figures in this table
are derived.

+--------------------------------+-----------------------------------------+--------+--------+--------+
| Extra cycle                    | Cost and what it takes                  | Alone  | Nests  | Joins  |
|                                |                                         |        | line   | line   |
+================================+=========================================+========+========+========+
| Two segment ends in one pass   | One cycle. Both roots lie outside the   | 253    | 253    | 0      |
| cycle, both to roots that the  | two held, which needs components nested |        |        |        |
| combiner does not hold         | more than two deep along the line. A    |        |        |        |
|                                | nest of n components, one label each,   |        |        |        |
|                                | gives 2n - 2 such ends in n beats.      |        |        |        |
+--------------------------------+-----------------------------------------+--------+--------+--------+
| Merge                          | Two table updates and one pass cycle.   | 96     | 0      | 0      |
|                                | At two merges a beat, 1.5 cycles each.  |        |        |        |
|                                | The absorbed root holds its label for   |        |        |        |
|                                | three lines.                            |        |        |        |
+--------------------------------+-----------------------------------------+--------+--------+--------+
| Further contact after a new    | One cycle. One new label, held for two  | 127    | 0      | 127    |
| label has joined               | lines.                                  |        |        |        |
+--------------------------------+-----------------------------------------+--------+--------+--------+
| Two new labels in a beat       | One cycle. Two new labels, held for two | 63     | 0      | 0      |
|                                | lines or more.                          |        |        |        |
+--------------------------------+-----------------------------------------+--------+--------+--------+
| Third or fourth segment start  | One cycle. A run boundary inside the    | 63     | 63     | 63     |
|                                | beat.                                   |        |        |        |
+--------------------------------+-----------------------------------------+--------+--------+--------+
| Wait for a label               | Only while every label is taken, until  | 0      | 0      | 0      |
|                                | the table reaches the line end before,  |        |        |        |
|                                | which the updates ahead of it already   |        |        |        |
|                                | count.                                  |        |        |        |
+--------------------------------+-----------------------------------------+--------+--------+--------+
| Upper window, second cycle     | One cycle. Three new labels above the   | 127    | 0      | 127    |
|                                | beat, two of them side by side, which   |        |        |        |
|                                | needs a run boundary in the line above  |        |        |        |
|                                | or a pixel there where a new label      |        |        |        |
|                                | joined. Every join gives one on the     |        |        |        |
|                                | next line.                              |        |        |        |
+--------------------------------+-----------------------------------------+--------+--------+--------+
| Close of a component of the    | One table update in a cycle that no     | 85     | 0      | 0      |
| line before                    | other update uses, so a cycle only      |        |        |        |
|                                | where the table is the slowest stage.   |        |        |        |
|                                | Its label is held for three lines.      |        |        |        |
+--------------------------------+-----------------------------------------+--------+--------+--------+
| Line end                       | One cycle.                              | 1      | 1      | 1      |
+--------------------------------+-----------------------------------------+--------+--------+--------+

A join gives two cycles. The label pass takes one for the further contact on
the line of the join, and on the next line the label line holds the new label
and the joined root side by side, so a third new label next to them makes the
upper window take a second cycle. The two add up, because the joins of
consecutive lines can lie in different stretches of the line, each limited by
its own stage. The first kind and joins each give about one cycle for each
label held: one nest of all 255 components gives 253 cycles, and 127 joins a
line hold 254 labels for two lines each beside the one root that they join
and give 254 cycles. Both kinds draw on the same labels, so a line that mixes
them gives no more than the better of the two, less the fixed cost of each
structure. Two new labels in a beat give one cycle for four label-lines, and
when both labels then join, the rate of joins alone. A merge gives at most 1.5
cycles for a root held three lines, or two with the second new label that
made the root, and a close one cycle for three, so merges and closes lower
the sum. Fourth segment starts take run boundaries and no label, so they add
to either line. A run boundary gives the upper window's second cycle in or
next to the beat of its own fourth start when two lines share a list, where
the two overlap, and with different lists one side of the boundary needs a
new label, which gives more as a join. Every run boundary therefore goes to a
fourth start whose segments find no label and are dropped, which costs no
label. Components of different tags can lie across one another without
nesting, but every change of tag along the line is a run boundary, so they
add nothing beyond the run boundaries.

The two slowest lines are derived as

::

    nests:  1,024 + 253 + 63 + 1       = 1,341 cycles
    joins:  1,024 + 127 + 127 + 63 + 1 = 1,342 cycles,   130 MHz / 1,342 = 96,870 lines/s

and the worst line of the RTL is the joins line, which misses the budget by
190 cycles and still exceeds the camera's rate. The worst case of make
line-budget builds the nests line with two nests of 127 components and a
stripe that takes the last label, since one nest of 255 needs 510 lines of
arches, and so holds 250 cycles of the first kind. The joins case of make
line-budget builds the joins line in full. A line with 64 merges, two to a
beat, whose absorbed roots were made two to a beat on the line before, takes
about 1,024 + 96 + 32 + 60 + 63 + 1 = 1,276 cycles by derivation with joins
in its other 60 labels, so the budget does not hold with its 64 merges
either.

A single line can take more than a repeated one, by using labels that the
lines after it then lack. The record deadline (section 9.5) follows the camera
line time of 1,625 cycles, which the worst line meets. A line that exceeds the
budget holds the camera ports back, and nothing is lost.

The cycles that lines of each kind take are listed below, each with the run or
case that measured it. Lines are sent back to back and measured between the
first beats of two lines.

+-------------------------------------------------------+------------------+-------------------------------+
| Line                                                  | Cycles           | Measured by                   |
+=======================================================+==================+===============================+
| 64 merges in every line                               | 1,150            | Capacity run, lines 8 to 24   |
|                                                       |                  | (FIGURE line_cycles)          |
+-------------------------------------------------------+------------------+-------------------------------+
| New labels joining beside 63 runs of other tags, with | 1,087            | Capacity run, lines 60 to 76  |
| a comb of 122 blemishes                               |                  |                               |
+-------------------------------------------------------+------------------+-------------------------------+
| 250 beats that each end segments of two components    | 1,025            | Comb case, make line-budget;  |
|                                                       |                  | 1,024 in the capacity run,    |
|                                                       |                  | lines 94 to 104               |
+-------------------------------------------------------+------------------+-------------------------------+
| 60 joins, each with a further contact at pixel 1 of   | 1,084            | Capacity run, lines 118 to    |
| its beat, and one run                                 |                  | 123, checked against 1,085    |
|                                                       |                  | within 2                      |
+-------------------------------------------------------+------------------+-------------------------------+
| Nests line: two nests of 127 components, a stripe and | 1,329            | Worst case, make line-budget, |
| 63 fourth segment starts                              |                  | lines 261 to 279              |
+-------------------------------------------------------+------------------+-------------------------------+
| Joins line: 127 joins, 127 second cycles of the upper | 1,342            | Joins case, make line-budget, |
| window and 63 fourth segment starts                   |                  | lines 13 to 30                |
+-------------------------------------------------------+------------------+-------------------------------+

The capacity run takes about one cycle a line less than make line-budget on
the same lines, which runs the four-state simulator with the kit's memory
models. Run on the capacity case, make line-budget gives 1,085 cycles a line
for the 60 joins. The worst case builds 1,338 of the
1,341 cycles of the nests line and takes 1,329. Each nest gives about three
cycles less than its count, because the table's queue runs dry at its
innermost legs, and about four cycles of the table's backlog at the end of the
nests run off while the next line's fourth starts hold the pass. The joins
case takes the 1,342 cycles of its derivation. This is a known weakness of the
frozen RTL, held as failing checks by make line-budget. The capacity run and
the workload run also check every line sent at the camera rate against the
camera's schedule.

Each of three designs of the equivalence table misses the budget. With one
held root in the table's combiner (the
RTL before commit 528beb9) the comb case took 1,265 cycles a line, measured
by make line-budget. With two held roots (the current RTL) the worst line is
the joins line at 1,342 cycles by derivation, and make line-budget measures
1,329 on its worst case and 1,342 on its joins case. A counter of each
label's line area in flops, which takes segment ends off the table, is
derived and not built: the nests cost nothing there, but joins take the
labels that the nests held, so its worst line is also 1,342 cycles by
derivation, at a cost of about 29,000 cells. Once the table is never the
slowest stage, the line is limited by the label pass's cycle for a further
contact after a join, the upper window's second cycle and the fourth segment
starts.

9.2 Run lists and run queue
---------------------------

An object finishes as soon as its tag is missing from one list, so 64 open
objects need 64 runs on one line. A list therefore keeps up to 64 runs and is
cut above that.

The queue holds the list of every line between the labeler and the masker.
The masker can write list y+1 while it masks line y. The labeler lags
morphology by less than one line (the blemish FIFO and the pipeline). It
finishes closing line y-7 when the first flag beat of closing line y-6 arrives,
which line y completes, and after that lists y-6 to y+1 are in the queue. That is eight lists of at most 64 words, 512 words in all.
Half are in the two-port SRAM and half in flops. When the queue is full the
masker waits, which costs time but never deadlocks, and cam_run_ready and
cam_pix_ready fall once the input FIFOs fill.

9.3 Blemish FIFO
----------------

While the label pass spends an extra cycle on a beat, morphology can go on
making one flag beat a cycle. The FIFO holds 128 beats, which covers 128 such
cycles at full rate. At the camera's 100 MHz pixel rate morphology makes about
0.77 beats a cycle, so the FIFO fills more slowly. Beyond its depth morphology
waits by credit, and no flag is lost.

9.4 Sleep after 13 empty lines
------------------------------

The six raw line delays hold zeros once six empty lines have passed them. Each
dilated line needs seven raw lines, so the six dilated line delays hold zeros
once six more empty lines and the current one have entered. That is 6 + 6 + 1
= 13 lines. The closings then waiting for the last six of them are not needed,
since those lines are empty.

9.5 Record deadline
-------------------

A record is due within eight camera line times (100 us) of the last beat of
line f-1, where f is the object's finishing line. Without a cut line, f-1 is
the object's last line L. When a cut line delays the finishing line, the
deadline still counts from line f-1. The deadline holds only while rec_ready
is high or toggles every cycle, and only while the camera keeps sending lines
at its rate up to line f+7. Records of objects closed by a pixel-side reset
have no deadline.

The second condition comes from morphology, whose pipeline has no flush at a
line end: the last 13 beats of a closing line leave it only when about 17
beats of the camera line after next have entered. The closing of line f is
therefore finished while line f+7 arrives, and the record of an object that
finishes on line f waits for the first beats of line f+7. If the camera pauses
after fewer than seven lines past line f, the record stays in the block until
the camera sends more lines. The RTL of release 1.2 attributed this to its
label pass, which also ended a closing line only at the next line's first
flag beat. The labeler at one beat a cycle ends a line on its last beat and
starts the line's closes at once (section 3.4), but a probe of commit 0f857cc
(section 10.2) shows the record still held while the camera paused six lines
after line f, and sent 0.28 us after the first beat of line f+7. The
condition is a known weakness of the RTL (section 10).

At the camera's rate 100 us is 13,000 cycles. The closing of line f is made
while line f+6 arrives, so it is labelled seven line times (11,375 cycles)
after the end of line f-1, and then the record waits only for the steps below.

+--------------------------------------------------------------------+----------------------+
| Step after the last beat of line f+6                               | Allowance (cycles)   |
+====================================================================+======================+
| First beat of line f+7, at most 12.5 us less the 10.24 us that     | 294                  |
| 1,024 beats take at 100 MHz                                        |                      |
+--------------------------------------------------------------------+----------------------+
| Morphology pipeline and end-of-line flush                          | 100                  |
+--------------------------------------------------------------------+----------------------+
| Blemish FIFO backlog                                               | 128                  |
+--------------------------------------------------------------------+----------------------+
| Close events of line f, one a cycle for up to 255 components       | 255                  |
+--------------------------------------------------------------------+----------------------+
| Records ahead in tag order, one every two cycles                   | 126                  |
+--------------------------------------------------------------------+----------------------+
| Total                                                              | 903                  |
+--------------------------------------------------------------------+----------------------+

The total is seven line times and 903 cycles, 12,278 cycles in all, which
leaves about 720 cycles of margin.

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
flop that takes a DOUT bit alone is placed in the two rows under its pin, and
each macro is clocked one buffer stage ahead of its capture flops (section 8).
The 256x32 reads leave room only for trivial logic, which is why the table
loop registers its read. Hold into the SRAMs takes a 0.1 ns margin in repair,
and the routed layout of run 10 keeps it with 0.051 ns to spare.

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

The plan counted about 105,000 instances at MAX_ROW_WIDTH 63. The first
synthesis at 63 gave 173,477 cells (run 01). The 14 row units took 68,300 of
them and are the only logic that follows MAX_ROW_WIDTH, at about 2,050 cells
each for a width of 15 and 4,880 for 63. The rest came to about 105,000
cells, the whole planned count, as the table below shows.

+--------------------------+------------------+
| Unit                     | Cells (run 01)   |
+==========================+==================+
| labeler                  | 53,182           |
+--------------------------+------------------+
| run_queue                | 16,739           |
+--------------------------+------------------+
| accum                    | 14,599           |
+--------------------------+------------------+
| input_stage              | 13,375           |
+--------------------------+------------------+
| line delays              | 5,640            |
+--------------------------+------------------+
| morphology glue          | 4,448            |
+--------------------------+------------------+
| regs                     | 2,001            |
+--------------------------+------------------+

The labeler is large because its merge map keeps a root and a tag for each of
the 255 labels in flops (3,570 flops), with a comparator per entry for merges
and two 255-way lookups. A trial synthesis of the labeler alone at the current
RTL, outside the run records, gives about 54,000 cells, of which the merge
map takes about 25,000. The run queue's 256 flop words, the 64 accumulators
and the input stage's FIFOs and counters make up most of the rest.

No width in the accepted range can therefore reach 105,000 instances.
MAX_ROW_WIDTH is set to 15, the nearest, where the block synthesized to
136,168 cells with 27,546 registers and 2.35 mm2 of standard cells (run 02).
Pipelining the labeler's search over its label states raised this to 155,658
cells with 28,096 registers (run 04). This is a deviation of 48% from the
planned instance count. It is above the 150,000 cells that the sign-off
machine serves at 130 nm and under the sign-off ceiling of 210,000 cells. The
routed layout of run 10 has 196,284 instances, with the macros and the
buffers of the trees and repairs and without fill. The width fields keep 6
bits, and a width above 15 acts as 15 (section 2.2).

9.10 Label pass cycle
---------------------

The label pass is the loop that sets the labeler's cycle. In the labeler of
release 1.2 its worst path runs from the carried segment's kind through the
segment's area adder into the carried area, 42 cells deep, and a synthesis of
the labeler alone at slow with 5% derate and 0.231 ns of uncertainty leaves it
0.907 ns short before placement, while the synthesis tool's own estimate with
wires and repair meets the period by 0.001 ns. The labeler at one beat a cycle
carries no area through the loop, since pixels go to the line areas.

Its loop starts at the registers of the carried segment (kind and label), the
moves of the cycle before and the beat from the window, whose contacts,
segments and root equalities the window has already formed. The steps of one
cycle and their estimated depth are listed below.

+----------------------------+------------------------------------------------------------+----------+
| Step                       | Logic                                                      | Levels   |
+============================+============================================================+==========+
| Roots follow the two       | 8-bit compare and select for the six roots, and the        | 4        |
| merges and the join        | equality of roots that a move touched                      |          |
+----------------------------+------------------------------------------------------------+----------+
| Dropped segments           | Segments that need a label against the registered flags of | (6)      |
|                            | one to four free labels, beside the step above             |          |
+----------------------------+------------------------------------------------------------+----------+
| Classes                    | Closure of the relation of six positions and the carried   | 9        |
|                            | segment in three steps, with the contacts of dropped       |          |
|                            | segments masked                                            |          |
+----------------------------+------------------------------------------------------------+----------+
| Survivors and merges       | Compare with the carried label, leftmost root of each      | 6        |
|                            | class, the merges in position order                        |          |
+----------------------------+------------------------------------------------------------+----------+
| Labels and next carried    | Select of each segment's class survivor, new label,        | 4        |
| segment                    | carried label or nothing                                   |          |
+----------------------------+------------------------------------------------------------+----------+
| Total                      |                                                            | 23       |
+----------------------------+------------------------------------------------------------+----------+

A beat of three or four merges is labelled whole in one cycle, and only its
third and fourth merges wait for a second cycle (section 3.2), so no select
between parts of a beat lies in the loop. Whether the pass goes does not hang
on the merge count, and the takes of new labels reach the label states and
the supply only through registers, since the supply subtracts them a cycle
late and the label states take new labels as registered events.

The loop was measured on the RTL of commit 2049a7b. Its worst path at
sign-off on run 53's layout took 7.3 ns of cells over some 50 stages, 0.15
ns of wire and 0.36 ns of clock skew (late launch against early capture),
and missed the period by 0.579 ns at slow. No RTL change closed it. The
layout closes it (runs 54 to 57): synthesis builds the paths into the
labeler with 0.9 ns in hand and at high effort, every stage repairs to a
margin that covers the stages after it, labeler registers whose input or
whose outputs miss while the other side keeps room take their clock one
buffer later or one level earlier, chosen on the built tree's timing, and
the flow times with the cell Liberty that sign-off reads. With the reset
repairs the loop meets setup at sign-off by +0.094 ns at slow (run 66),
with the routed repair splitting the clock nets that the earlier clocks
leave over 8 pins.

10 Status
=========

10.1 RTL freeze
---------------

The RTL with the labeler that takes every beat in one cycle is frozen at
commit 2049a7b, with MAX_ROW_WIDTH at 15 and the outline of section 6.1, once
it has been through the whole flow and the sign-off run for the first time
(run 53). Later RTL changes need a reason from a report, a review or a
failing test, and each is listed here with that reason. The last changes
before the freeze took the label pass's split selects out of its loop and
gave its absorbed labels fixed slots (commits 0f857cc and 59cb971), for the
placed timing of runs 50 and 51.

Four changes after the freeze mend faults against the interface document
(commit e35fecb). Each has a bench case that fails on the frozen RTL and
passes after the change (testbench, section 2):

- A commit written while core_rst_n was low missed the core's fresh copy. The
  core took the copy of the old values and let the first beat of the start
  go, the queued commit's ratio and MIN_AREA came a closing line late, and its
  widths waited for the next sleep. The fresh copy's own load also read as
  COMMIT. A commit queued behind a load now holds the first beat until its own
  load is taken, and a load for the fresh copy alone does not show in COMMIT
  (interface, sections 4.3, 5.1 and 7.3).
- RECORDS counted a record as soon as it was shown on rec_data. It now counts
  records taken (interface, section 4.3).
- core_rst_n cleared the pix_clk side's ready flops between pix_clk edges,
  while the beat and list counts that those readies gate run on pix_rst_n
  alone, so a reset near an edge could put the counts out of step with the
  camera until the next pix_rst_n. The pix_clk side now takes the core reset
  at its edges (section 5; interface, section 7.2).
- core_rst_n cleared rec_data with rec_valid, so a receiver could take a
  record with only part of its bits cleared. rec_data now keeps its value
  through the assertion and is cleared at the next core_clk edge (interface,
  section 7.2).

The RTL of release 1.2 was frozen at commit 228f30c, with one change after
it: the equivalence table's combiner held two roots in place of one (commit
528beb9), which took the comb case from 1,265 to 1,025 cycles a line and
left the worst line at 1,342 cycles.

10.2 Function
-------------

The results below come from the sign-off command's whole run on the RTL of
commit e35fecb, the testbench of commit 57dc1a6 and run 66's layout (run
66), and from the project's own checks.

+--------------------------+------------------------------------------------------------------------+
| Check                    | Result                                                                 |
+==========================+========================================================================+
| Testbench                | All twelve runs pass on the RTL (17 of 17 items), and on the           |
|                          | synthesized and final netlists of run 66 (24 of 24 gate-level items).  |
|                          | The records and ahb runs hold a case for each reset and commit repair  |
|                          | of section 10.1, each seen to fail on the RTL of commit 2049a7b        |
+--------------------------+------------------------------------------------------------------------+
| Throughput               | bench_max_line_cycles 1,038 (merges run, the pair of lines of design   |
|                          | review R27), each stretch against 1,152 in the run and in the goal.    |
|                          | make line-budget: comb 1,025.09, nests 1,088.22, joins 1,088.11        |
|                          | (section 9.1)                                                          |
+--------------------------+------------------------------------------------------------------------+
| Coverage                 | Passes, 3 of 3 items: 98.9% of lines, 97.8% of branches                |
+--------------------------+------------------------------------------------------------------------+
| Mutants                  | Passes, 2 of 2 items: 28 of 30 caught, 19 of 20 in control logic. The  |
|                          | survivor that left the upper window's beat parity unreset is caught    |
|                          | since commit c21b983 (a core reset with the labeler inside a closing   |
|                          | line). The three survivors left change no output: a move mark set by a |
|                          | flush on label 203 (the move that follows finds the swept entries and  |
|                          | writes only the parent field, which is never read), a same-root bit of |
|                          | positions 5 and 3 that another term covers (a SAT miter of the follow  |
|                          | logic and the pass core found no difference), and the pass's line-end  |
|                          | wait for closes, which end_free already implies                        |
+--------------------------+------------------------------------------------------------------------+
| RTL against the netlist  | Passes, 7 of 7 items                                                   |
+--------------------------+------------------------------------------------------------------------+
| Equivalence              | The sign-off command's equiv check passes, 6 of 6 items (run 66)       |
+--------------------------+------------------------------------------------------------------------+
| Reset X check            | No control output unknown after reset, on the RTL and on the final     |
|                          | netlist, eight seeds each (run 66)                                     |
+--------------------------+------------------------------------------------------------------------+
| Record deadline probe    | An object with one blemish finishes on line f = 4 and the camera       |
|                          | pauses k lines after it. The record stays in the block through a 400   |
|                          | us pause for k = 5 and 6 and leaves 0.28 us after the first beat of    |
|                          | line f+7, in Verilator and the four-state simulator, on commit 0f857cc |
|                          | (outside the bench)                                                    |
+--------------------------+------------------------------------------------------------------------+

The testbench commits the ratio and MIN_AREA only while no object is in
view, so the load line c of section 2.8 is not checked to the line. The
record deadline holds only while the camera keeps sending lines up to line
f+7 (section 9.5, design review R33).

The reference model took the label decision of section 2.6 on the whole
segment rather than on its first pixel until commit 06a2e7d. A review probe
of random scenes that run out of labels found six seeds out of 120 whose
records from the RTL differed from the model. The RTL follows the rule, and
the corrected model gives the RTL's records for all six seeds.

10.3 Layout
-----------

The RTL with the reset and commit repairs (commit e35fecb) is laid out in
the outline of 3,380 x 2,600 um with the flow of run 61: the clock tree
stage chooses its useful skew on the built tree's timing, and the routed
repair splits every clock net over 8 pins with copies of its buffer. Run
66 is make signoff from commit 57dc1a6 at 8 threads, with the sign-off
command at 4 parallel jobs, and its final layout is run 65's. Its figures
are listed below.

+------------------------+--------------------------------------------------------------------------+
| Item                   | Result                                                                   |
+========================+==========================================================================+
| Size                   | 195,048 cells after synthesis, 261,855 instances in the layout without   |
|                        | fill, 4.315 mm2 of standard cells, 64.0% of the free core placed,        |
|                        | channels 63.6 to 68.5%                                                   |
+------------------------+--------------------------------------------------------------------------+
| Clock trees            | Final layout, every macro clock pin counted: core_clk insertion 2.442 to |
|                        | 2.859 ns, skew 0.082 to 0.416 ns per region and 0.416 ns across (flops   |
|                        | alone 0.298 ns); pix_clk 2.297 to 2.350 ns, 0.053 ns; hclk 2.337 to      |
|                        | 2.359 ns, 0.023 ns; 92.8% of core_clk flops behind a regional gate;      |
|                        | every macro clocked 0.057 to 0.277 ns ahead of its capture flops. After  |
|                        | the trees: 2.590 to 2.973 ns                                             |
+------------------------+--------------------------------------------------------------------------+
| Global route           | 5 gcells one track over the reserve                                      |
+------------------------+--------------------------------------------------------------------------+
| Detailed route         | 0 router violations, no unrouted net, no antenna violation               |
+------------------------+--------------------------------------------------------------------------+
| Timing, flow           | Setup at slow +0.117 ns after the trees and hold repair, +0.195 ns at    |
|                        | global route, -0.016 ns routed, +0.074 ns after the routed repair; hold  |
|                        | at fast +0.106 ns. The report stage reads setup +0.024 ns at slow and    |
|                        | hold +0.081 ns at fast                                                   |
+------------------------+--------------------------------------------------------------------------+
| Timing, sign-off       | 42 of 42 items: setup +0.094 ns (functional, slow), +2.865 ns typical,   |
|                        | +3.365 ns fast, shift +20.76 ns; hold +0.078 ns (fast), +0.163 ns        |
|                        | (typical), +0.302 ns (slow) in both modes                                |
+------------------------+--------------------------------------------------------------------------+
| Electrical             | 19 of 19 items                                                           |
+------------------------+--------------------------------------------------------------------------+
| Idle power             | 9.02% of full load (13.57 against 150.44 mW at typical)                  |
+------------------------+--------------------------------------------------------------------------+
| IR drop, DRC, LVS      | IR drop 0.41%; DRC passes the kit's main rules (3 of 3 items), without   |
|                        | density; LVS passes with the SRAMs as black boxes (11 of 11 items)       |
+------------------------+--------------------------------------------------------------------------+

The whole sign-off run of run 66 passed with 30 checks, so the block is
signed off in both modes at every corner. Run 63, the same flow before
the clock nets were split, failed electrical on three clock nets of 15,
10 and 10 pins, crossings on the two flops that carry the core reset into
pix_clk, and faults on an entry without a build. Each is mended, and run
66 passed all three.

The final layout of release 1.2 is run 46 (commit 528beb9's RTL, commit
3015c3f's flow), whose sign-off run passed with 30 checks (runs 46 and 48):
setup +0.216 ns (functional, slow), hold +0.076 ns (functional, fast) and
+0.057 ns (shift, fast), 200,018 instances and 3.488 mm2 of standard cells
in 3,117 x 2,398 um, idle power 11.16%, IR drop 0.403% and 0.304%.

The SRAM delays of section 9.7 come from the kit's slow Liberty (1.08 V,
125 C) at an assumed slew and load. The routed timing of run 10 meets setup on
every path, the SRAM reads included. The kit ships slow, typical (1.20 V,
25 C) and fast (1.32 V, -55 C) Liberty for both macros. Timing uses the slow
and fast views, and no figure rests on the typical one. The fast view is
characterized at -55 C rather than at the fast corner's -40 C, so hold at the
SRAM pins at the fast corner rests on that view. The SRAMs enter the power
grid and the IR drop analysis only through their abstract layout views, so
the drop inside them is an estimate.
