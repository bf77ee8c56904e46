.. ============================================================================
.. integration.rst
.. How the chip places, feeds and tests hessian_bdet
.. ============================================================================

==============================
hessian_bdet integration notes
==============================

1 The block in the chip
=======================

The chip carries two copies of hessian_bdet, one for each camera view of the
falling product. Both copies are the same hardened block with the same views.
Each copy has its own camera receiver, pix_clk, pix_rst_n and record receiver,
and its own AHB select, so its registers sit at its own base address in a
4 KB window. Both copies return the same ID, so software tells them apart by
address. core_clk and hclk may be shared by the two copies.

Each copy may be placed at R0, MX, MY or R180, and the two copies need not
share an orientation. A copy at MY, for example, has its camera ports on the
east edge and its record ports on the west edge. A copy must not be turned
by 90 degrees, because its TopMetal1 supply pins run north-south and are fed
only where the chip's east-west TopMetal2 straps cross them (section 6).
Every view is drawn at R0, and the chip applies the orientation to the
abstract and the GDS alike. Timing does not depend on the orientation.

Every figure in these notes names the run of the flow whose final layout
made it. The figures of sections 2 to 7 are written into this file by
``make handoff-doc``, from that layout's hand-off views, reports and
sign-off run, and are rebuilt with the layout. The final layout is run 66,
whose whole sign-off run passed in both modes at every corner. It carries
the reset and commit repairs of the RTL (hessian_bdet specification,
section 10.1) in the outline of 3,380 x 2,600 um. Release 1.2 handed over
the views of run 46, in the outline of 3,117 x 2,398 um with other pin
positions, and releases 1.1 and 1.0 those of runs 40 and 30. No release
has been made of run 66's views yet.

2 Pins
======

The pins sit on the edges that the hessian_bdet specification gives (section
6.3). Signal pins use Metal2 on the north and south edges and Metal3 on the
east and west edges. Signals inside the block use Metal1 to Metal5, and the
chip may route over the block only on TopMetal2.

.. begin generated: pins

.. Written by scripts/handoff_doc.py (make handoff-doc) from build/flow/handoff/hessian_bdet.lef.

The signal pins of the abstract of run 66 are listed below by edge, from
west to north, east and south, each edge in order of position. Positions are
pin centres in um from the block's lower left corner, along the edge (y on
the west and east edges, x on the north and south edges). The outline is
3,380 x 2,600 um.

+-------+--------+--------------------+--------+------+-----------+---------+
| Edge  | Layer  | Port               | Dir    | Pins | From (um) | To (um) |
+=======+========+====================+========+======+===========+=========+
| west  | Metal3 | cam_pix_data[31:0] | input  | 32   | 30.66     | 196.14  |
+-------+--------+--------------------+--------+------+-----------+---------+
| west  | Metal3 | cam_pix_ready      | output | 1    | 282.66    | 282.66  |
+-------+--------+--------------------+--------+------+-----------+---------+
| west  | Metal3 | cam_pix_valid      | input  | 1    | 289.38    | 289.38  |
+-------+--------+--------------------+--------+------+-----------+---------+
| west  | Metal3 | cam_run_valid      | input  | 1    | 374.22    | 374.22  |
+-------+--------+--------------------+--------+------+-----------+---------+
| west  | Metal3 | cam_run_ready      | output | 1    | 375.06    | 375.06  |
+-------+--------+--------------------+--------+------+-----------+---------+
| west  | Metal3 | cam_run_data[31:0] | input  | 32   | 375.90    | 402.78  |
+-------+--------+--------------------+--------+------+-----------+---------+
| west  | Metal3 | pix_rst_n          | input  | 1    | 376.74    | 376.74  |
+-------+--------+--------------------+--------+------+-----------+---------+
| north | Metal2 | ahb_hwdata[31:0]   | input  | 32   | 845.28    | 2491.68 |
+-------+--------+--------------------+--------+------+-----------+---------+
| north | Metal2 | ahb_htrans[1:0]    | input  | 2    | 849.12    | 2448.48 |
+-------+--------+--------------------+--------+------+-----------+---------+
| north | Metal2 | ahb_hresetn        | input  | 1    | 2416.80   | 2416.80 |
+-------+--------+--------------------+--------+------+-----------+---------+
| north | Metal2 | ahb_hrdata[31:0]   | output | 32   | 2419.68   | 2503.20 |
+-------+--------+--------------------+--------+------+-----------+---------+
| north | Metal2 | ahb_hsel           | input  | 1    | 2449.44   | 2449.44 |
+-------+--------+--------------------+--------+------+-----------+---------+
| north | Metal2 | ahb_hready         | input  | 1    | 2450.40   | 2450.40 |
+-------+--------+--------------------+--------+------+-----------+---------+
| north | Metal2 | ahb_hwrite         | input  | 1    | 2453.28   | 2453.28 |
+-------+--------+--------------------+--------+------+-----------+---------+
| north | Metal2 | ahb_haddr[11:0]    | input  | 12   | 2454.24   | 2534.88 |
+-------+--------+--------------------+--------+------+-----------+---------+
| north | Metal2 | ahb_hreadyout      | output | 1    | 2456.16   | 2456.16 |
+-------+--------+--------------------+--------+------+-----------+---------+
| north | Metal2 | ahb_hsize[2:0]     | input  | 3    | 2457.12   | 2475.36 |
+-------+--------+--------------------+--------+------+-----------+---------+
| north | Metal2 | ahb_hresp          | output | 1    | 2473.44   | 2473.44 |
+-------+--------+--------------------+--------+------+-----------+---------+
| east  | Metal3 | rec_data[63:0]     | output | 64   | 1195.74   | 1441.86 |
+-------+--------+--------------------+--------+------+-----------+---------+
| east  | Metal3 | rec_ready          | input  | 1    | 1319.22   | 1319.22 |
+-------+--------+--------------------+--------+------+-----------+---------+
| east  | Metal3 | rec_valid          | output | 1    | 1356.18   | 1356.18 |
+-------+--------+--------------------+--------+------+-----------+---------+
| south | Metal2 | scan_mode          | input  | 1    | 1230.24   | 1230.24 |
+-------+--------+--------------------+--------+------+-----------+---------+
| south | Metal2 | scan_in[31:0]      | input  | 32   | 1231.20   | 1559.52 |
+-------+--------+--------------------+--------+------+-----------+---------+
| south | Metal2 | scan_en            | input  | 1    | 1327.20   | 1327.20 |
+-------+--------+--------------------+--------+------+-----------+---------+
| south | Metal2 | core_rst_n         | input  | 1    | 1570.08   | 1570.08 |
+-------+--------+--------------------+--------+------+-----------+---------+
| south | Metal2 | pix_clk            | input  | 1    | 1630.08   | 1630.08 |
+-------+--------+--------------------+--------+------+-----------+---------+
| south | Metal2 | core_clk           | input  | 1    | 1690.08   | 1690.08 |
+-------+--------+--------------------+--------+------+-----------+---------+
| south | Metal2 | hclk               | input  | 1    | 1750.08   | 1750.08 |
+-------+--------+--------------------+--------+------+-----------+---------+
| south | Metal2 | scan_out[31:0]     | output | 32   | 2117.28   | 2149.92 |
+-------+--------+--------------------+--------+------+-----------+---------+

The west edge holds 69 pins, the north 87, the east 66 and the south 70.

.. end generated: pins

3 Clocks
========

The three clocks are asynchronous to one another and enter in the middle of
the south edge, as listed below.

+-----------+------------+--------------------------------------------+-----------------+
| Port      | Frequency  | Source in the chip                         | Insertion limit |
+===========+============+============================================+=================+
| core_clk  | 130 MHz    | Chip PLL, may be shared by both copies     | 3.0 ns          |
+-----------+------------+--------------------------------------------+-----------------+
| pix_clk   | 100 MHz    | The camera receiver of the copy's view     | 2.7 ns          |
+-----------+------------+--------------------------------------------+-----------------+
| hclk      | 50 MHz     | Fabric clock, may be shared by both copies | 2.7 ns          |
+-----------+------------+--------------------------------------------+-----------------+

core_clk feeds four regions. Morph, label and accum each sit behind their
own clock gate at the root, and control runs on the ungated branch. pix_clk
and hclk carry a chain of buffers at their roots that brings them close to
core_clk, so that the tester's clock, which enters all three ports in shift
mode, reaches the registers of the three trees together (specification,
section 8).

.. begin generated: clocks

.. Written by scripts/handoff_doc.py (make handoff-doc) from build/flow/reports/eco_clocks.txt.

The insertion and skew of each clock and region on the final layout of run
66 are listed below. They are late arrivals at the clock pins of flops and
macros at the slow corner, on the flow's extraction, and the project's clock
check passes on them.

+----------+---------+--------+-----------------+----------+----------+-----------+----------------------+-----------------+
| Clock    | Region  | Flops  | SRAM clock pins | Min (ns) | Max (ns) | Skew (ns) | Insertion limit (ns) | Skew limit (ns) |
+==========+=========+========+=================+==========+==========+===========+======================+=================+
| core_clk | morph   | 5,819  | 12              | 2.442    | 2.859    | 0.416     | 3.0                  | 0.6             |
+----------+---------+--------+-----------------+----------+----------+-----------+----------------------+-----------------+
| core_clk | label   | 20,464 | 4               | 2.491    | 2.843    | 0.352     | 3.0                  | 0.6             |
+----------+---------+--------+-----------------+----------+----------+-----------+----------------------+-----------------+
| core_clk | accum   | 2,844  | 0               | 2.756    | 2.838    | 0.082     | 3.0                  | 0.6             |
+----------+---------+--------+-----------------+----------+----------+-----------+----------------------+-----------------+
| core_clk | control | 2,257  | 1               | 2.513    | 2.840    | 0.326     | 3.0                  | 0.6             |
+----------+---------+--------+-----------------+----------+----------+-----------+----------------------+-----------------+
| core_clk | domain  | 31,384 | 17              | 2.442    | 2.859    | 0.417     | 3.0                  | 0.8             |
+----------+---------+--------+-----------------+----------+----------+-----------+----------------------+-----------------+
| pix_clk  | domain  | 1,101  | 0               | 2.297    | 2.350    | 0.053     | 2.7                  | 0.5             |
+----------+---------+--------+-----------------+----------+----------+-----------+----------------------+-----------------+
| hclk     | domain  | 271    | 0               | 2.337    | 2.359    | 0.023     | 2.7                  | 0.5             |
+----------+---------+--------+-----------------+----------+----------+-----------+----------------------+-----------------+

.. end generated: clocks

The chip must balance its own clock trees so that its registers on each
interface are clocked at the block's insertion, since the port budgets of
section 5 count from the register nearest the mean arrival of each clock.
In shift mode one clock, scan_clk, stands on all three clock ports. The
insertion at the fast corner is given only by the arrivals below.

.. begin generated: balance

.. Written by scripts/handoff_doc.py (make handoff-doc) from the headers of the stand-alone constraints.

The port budgets count from the clock arrivals below, which are those of the
register nearest the mean arrival of its clock on the final netlist of run
66, with 5% derating early and late. The chip's registers on each interface
must be clocked at these times after the edge at the block's clock port.

+----------+-------+-----------------+----------------+-----------------+----------------+
| Clock    | Mode  | Slow early (ns) | Slow late (ns) | Fast early (ns) | Fast late (ns) |
+==========+=======+=================+================+=================+================+
| core_clk | func  | 2.428           | 2.747          | 1.022           | 1.162          |
+----------+-------+-----------------+----------------+-----------------+----------------+
| pix_clk  | func  | 2.082           | 2.340          | 0.885           | 1.000          |
+----------+-------+-----------------+----------------+-----------------+----------------+
| hclk     | func  | 2.109           | 2.366          | 0.895           | 1.011          |
+----------+-------+-----------------+----------------+-----------------+----------------+
| scan_clk | shift | 2.403           | 2.741          | 1.013           | 1.159          |
+----------+-------+-----------------+----------------+-----------------+----------------+

.. end generated: balance

4 Resets
========

The three resets are asserted asynchronously, and each must be held for at
least 100 ns. Each reset reaches hclk logic, the slowest clock at 20 ns. The
far side of each handshake must see the reset and return to idle, which
takes one hclk period to sample it at any phase, two periods through a
two-flop synchronizer and two more for the request and acknowledge to clear
(hessian_bdet specification, section 9.6). The lengths are listed below.

+--------------+--------------------------------+-----------+-------------------------------+
| Reset        | Release                        | Minimum   | In clock cycles               |
|              |                                | length    |                               |
+==============+================================+===========+===============================+
| core_rst_n   | Any time, two-flop release in  | 100 ns    | 13 core_clk, 10 pix_clk,      |
|              | each clock                     |           | 5 hclk                        |
+--------------+--------------------------------+-----------+-------------------------------+
| pix_rst_n    | Any time, two-flop release in  | 100 ns    | 13 core_clk, 10 pix_clk,      |
|              | each clock                     |           | 5 hclk                        |
+--------------+--------------------------------+-----------+-------------------------------+
| ahb_hresetn  | Synchronous to hclk, as AHB    | 100 ns    | 5 hclk                        |
|              | requires                       |           |                               |
+--------------+--------------------------------+-----------+-------------------------------+

The resets may be asserted and released in any order. The camera ports stay
not-ready until both core_rst_n and pix_rst_n have been released and both
sides of the input FIFOs have left reset. In shift mode the reset
synchronizers are bypassed, so the chip holds all three resets released (at
1). What each reset does alone and together is defined in the hessian_bdet
interface document (section 7).

5 Port timing
=============

5.1 Budgets
-----------

The chip may use up to the delays below outside the block, on each side of
the port. Every port is timed with an sg13g2_buf_4 driving it and 10 fF of
load. The delays count from the clock arrivals of section 3, not from the
edge at the clock port.

+--------------------------------------+-----------+----------------------------------------------------+
| Ports                                | Clock     | Outside the block                                  |
+======================================+===========+====================================================+
| cam_*                                | pix_clk   | 4.5 ns of 10 ns, since the camera receiver is      |
|                                      |           | adjacent                                           |
+--------------------------------------+-----------+----------------------------------------------------+
| rec_*                                | core_clk  | 3.5 ns of 7.692 ns                                 |
+--------------------------------------+-----------+----------------------------------------------------+
| ahb_*                                | hclk      | 10 ns of 20 ns, since the bridge is across the die |
+--------------------------------------+-----------+----------------------------------------------------+
| scan_*, and every port in shift mode | its clock | A quarter of the clock period                      |
+--------------------------------------+-----------+----------------------------------------------------+

pix_rst_n and core_rst_n assert asynchronously and need only reach their
synchronizers within one core_clk period. They have no hold check.

5.2 Constraints
---------------

The block's own constraints, func.sdc and shift.sdc, count each port delay
from a reference register that the sign-off command's port budget helper
picks when the file is read, so they need that helper. The hand-off
therefore also carries one stand-alone file for each mode and corner,
hessian_bdet_MODE_CORNER.sdc, which needs nothing outside itself. Each is
written by a timing session on the final netlist and that corner's
extraction, reading the block's own file in the order that the sign-off
timer uses (parasitics, constraints, parasitics again). Every port delay
that has a reference register is replaced by a number, the budget plus the
register's clock arrival for an input, or the budget less it for an output,
late for -max and early for -min. The file's header names the reference
registers and their arrivals. These numbers hold for that layout and corner
only, so the chip must take the file of the corner that it times.

``make handoff-port-check`` times both files of each mode and corner, in a
session of its own on the hand-off netlist and extraction, and fails where
the worst setup or hold slack of any interface's inputs or outputs differs
by more than 1 ps. The results are listed below.

.. begin generated: ports

.. Written by scripts/handoff_doc.py (make handoff-doc) from build/flow/handoff/hessian_bdet_port_slacks.txt.

The worst slack of each interface under the block's own constraints (own)
and under the stand-alone file of the same mode and corner (alone) is listed
below, on the final netlist and extraction of run 66. Each figure is the
worst of the interface's inputs and outputs, and the last column gives the
largest difference of any input or output figure.

+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| Mode  | Interface | Corner | Setup own (ns) | Setup alone (ns) | Hold own (ns) | Hold alone (ns) | Difference (ps) |
+=======+===========+========+================+==================+===============+=================+=================+
| func  | camera    | slow   | 1.986          | 1.986            | 0.486         | 0.486           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| func  | records   | slow   | 2.398          | 2.398            | 0.583         | 0.583           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| func  | ahb       | slow   | 3.402          | 3.402            | 0.585         | 0.585           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| func  | scan      | slow   | 1.194          | 1.194            | 0.541         | 0.541           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| func  | resets    | slow   | 4.080          | 4.080            | none          | none            | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| func  | camera    | fast   | 3.974          | 3.974            | 0.144         | 0.144           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| func  | records   | fast   | 3.383          | 3.383            | 0.169         | 0.169           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| func  | ahb       | fast   | 7.139          | 7.139            | 0.171         | 0.171           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| func  | scan      | fast   | 3.894          | 3.894            | 0.141         | 0.141           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| func  | resets    | fast   | 6.328          | 6.328            | none          | none            | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| shift | camera    | slow   | 25.186         | 25.186           | 0.807         | 0.807           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| shift | records   | slow   | 27.231         | 27.231           | 0.558         | 0.558           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| shift | ahb       | slow   | 22.428         | 22.428           | 0.879         | 0.879           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| shift | scan      | slow   | 24.450         | 24.450           | 0.515         | 0.515           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| shift | resets    | slow   | 20.767         | 20.767           | 0.970         | 0.970           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| shift | camera    | fast   | 27.416         | 27.416           | 0.272         | 0.272           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| shift | records   | fast   | 28.225         | 28.225           | 0.160         | 0.160           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| shift | ahb       | fast   | 26.391         | 26.391           | 0.289         | 0.289           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| shift | scan      | fast   | 27.153         | 27.153           | 0.132         | 0.132           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+
| shift | resets    | fast   | 25.558         | 25.558           | 0.337         | 0.337           | 0.00            |
+-------+-----------+--------+----------------+------------------+---------------+-----------------+-----------------+

.. end generated: ports

The check was seen to fail once on a bad input. In a copy of the hand-off
folder of run 20, the max input delay of rec_ready in
hessian_bdet_func_slow.sdc was raised by 10 ps, and
``make handoff-port-check`` on that copy failed with ``func slow records
input setup: 2.197834 against 2.187834 ns, 10.0 ps apart``.

The sign-off command extracts the layout afresh with its own rules and
picks its reference registers on that extraction, so its port slacks can
differ from the figures above. The stand-alone files follow the hand-off
extraction, which is the one that the chip receives.

6 Power
=======

The supply pins, VDD and VSS, are TopMetal1 straps that run north-south over
the whole block. The block uses no TopMetal2, which belongs to the chip. The
chip feeds the block through TopMetal2 straps that run east-west across it,
with a TopVia2 to every TopMetal1 pin that each strap crosses.

.. begin generated: supply

.. Written by scripts/handoff_doc.py (make handoff-doc) from build/flow/handoff/hessian_bdet.lef.

The supply pins of the abstract of run 66 are listed below.

+-----+-----------+--------+------------+------------+---------------------+------------------------------+
| Pin | Layer     | Straps | Width (um) | Pitch (um) | South to north (um) | First to last centre, x (um) |
+=====+===========+========+============+============+=====================+==============================+
| VDD | TopMetal1 | 33     | 2.20       | 100.00     | 11.12 to 2586.15    | 72.08 to 3272.08             |
+-----+-----------+--------+------------+------------+---------------------+------------------------------+
| VSS | TopMetal1 | 34     | 2.20       | 100.00     | 10.71 to 2585.74    | 22.08 to 3322.08             |
+-----+-----------+--------+------------+------------+---------------------+------------------------------+

.. end generated: supply

The specification's limit on static IR drop is 3% of 1.08 V on each rail,
and it holds for the drop of the block and the chip together, since the
drops add. The block takes the share below, and the rest is left to the
chip's grid from its supply pads down to the block's TopMetal1 pins.

.. begin generated: drop

.. Written by scripts/handoff_doc.py (make handoff-doc) from build/signoff/hessian_bdet/report.json.

The static IR drop of each rail in the sign-off command's run on the final
layout of run 66 (verdict PASS) is listed below, with the share of the 3%
limit that it leaves to the chip's grid. The command's note on the analysis
reads: static, with ideal supplies: VDD over its 33 pin shapes on TopMetal1;
VSS over its 34 pin shapes on TopMetal1.

+------+--------------------+-----------+-----------+----------------------+-----------------------+
| Rail | Drop (% of 1.08 V) | Drop (mV) | Limit (%) | Left to the chip (%) | Left to the chip (mV) |
+======+====================+===========+===========+======================+=======================+
| VDD  | 0.412              | 4.95      | 3.0       | 2.588                | 27.9                  |
+------+--------------------+-----------+-----------+----------------------+-----------------------+
| VSS  | 0.302              | 3.63      | 3.0       | 2.698                | 29.1                  |
+------+--------------------+-----------+-----------+----------------------+-----------------------+

.. end generated: drop

The block's figure was analysed with every TopMetal1 pin shape held at the
ideal supply along its whole length. The drop along the TopMetal1 straps
between the chip's TopMetal2 crossings is therefore not in the block's
figure and falls to the chip's share. The chip's strap pitch is not yet
given. A coarse pitch moves part of the block's current along TopMetal1 to
the nearest crossing, and the chip must count that drop in its own
analysis.

TopMetal2 lines wider than 5 um that run side by side for more than 50 um
must keep 5 um between them (the kit's rule TM2.bR). The block draws no
TopMetal2, so the rule falls to the chip's own straps and rings over the
block, and the chip must check it there.

7 Scan
======

In shift mode the chip sets scan_mode and scan_en to 1, drives the tester
clock (scan_clk, 25 MHz) into core_clk, pix_clk and hclk, and holds all
three resets at 1. The clock muxes for this sit in the chip, outside the
block, and the block has no scan clock port. Each chain stays within one
clock domain and ends on no stage of a synchronizer. The block is timed in
shift mode only, so capture at speed is not part of its sign-off.

.. begin generated: chains

.. Written by scripts/handoff_doc.py (make handoff-doc) from build/flow/reports/floorplan_check.txt.

The scan chains of run 66 are listed below. Chain i runs from scan_in[i] to
scan_out[i]. The longest chain takes 1,083 shift cycles, 43.32 us at 25 MHz.

+---------+------------+---------------+-------+
| Chains  | Clock port | Flops in each | Count |
+=========+============+===============+=======+
| 0 to 5  | core_clk   | 1,083         | 6     |
+---------+------------+---------------+-------+
| 6 to 28 | core_clk   | 1,082         | 23    |
+---------+------------+---------------+-------+
| 29      | pix_clk    | 551           | 1     |
+---------+------------+---------------+-------+
| 30      | pix_clk    | 550           | 1     |
+---------+------------+---------------+-------+
| 31      | hclk       | 271           | 1     |
+---------+------------+---------------+-------+

.. end generated: chains

.. begin generated: cases

.. Written by scripts/handoff_doc.py (make handoff-doc) from the stand-alone constraints.

The ports that the constraints hold by case analysis are listed below.

+-------+-----------+-------+
| Mode  | Port      | Value |
+=======+===========+=======+
| func  | scan_en   | 0     |
+-------+-----------+-------+
| func  | scan_mode | 0     |
+-------+-----------+-------+
| shift | scan_en   | 1     |
+-------+-----------+-------+
| shift | scan_mode | 1     |
+-------+-----------+-------+

.. end generated: cases

8 Hand-off views
================

``make handoff`` builds the views listed below from the final layout, the
one that the routed repair writes, into ``handoff/`` of the flow's folder
(``HANDOFF_DIR``). Each view is rebuilt when the layout, the constraints or
the script behind it changes. ``make handoff-port-check``,
``make handoff-model-check`` and ``make handoff-doc`` then check the
constraints and the timing models and write the tables of these notes
again. The timing sessions on the netlist run in OpenSTA, the timer of the
sign-off command, and the layout tool writes the abstract and the models.

+----------+------------------------------+------------------------------------------------------------+
| View     | File                         | Content and how it is made                                 |
+==========+==============================+============================================================+
| GDS      | hessian_bdet.gds             | The merged GDS of the final layout, as ``make gds`` writes |
|          |                              | it                                                         |
+----------+------------------------------+------------------------------------------------------------+
| LEF      | hessian_bdet.lef             | Abstract of the final layout: outline, every pin with its  |
|          |                              | shapes and layers, and the obstructions (section 8.1)      |
+----------+------------------------------+------------------------------------------------------------+
| Liberty  | hessian_bdet_slow.lib,       | Timing model of the functional mode at the slow corner     |
|          | hessian_bdet_fast.lib        | (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), each  |
|          |                              | written in a session that loads its own corner alone       |
|          |                              | (section 8.2)                                              |
+----------+------------------------------+------------------------------------------------------------+
| Netlist  | hessian_bdet.v               | Verilog of the repaired routed block with its scan chains  |
+----------+------------------------------+------------------------------------------------------------+
| SPEF     | hessian_bdet_slow.spef,      | Extraction of the final layout with the kit's rules scaled |
|          | hessian_bdet_fast.spef,      | for each corner (capacitance 12% over at slow and 12%      |
|          | hessian_bdet.spef            | under at fast), and with the nominal rules                 |
+----------+------------------------------+------------------------------------------------------------+
| SDC      | func.sdc, shift.sdc          | Copies of the block's constraints, which need the sign-off |
|          |                              | command's port budget helper                               |
+----------+------------------------------+------------------------------------------------------------+
| SDC      | hessian_bdet_func_slow.sdc,  | Stand-alone constraints of each mode and corner, with the  |
|          | hessian_bdet_func_fast.sdc,  | port delays as numbers (section 5.2)                       |
|          | hessian_bdet_shift_slow.sdc, |                                                            |
|          | hessian_bdet_shift_fast.sdc  |                                                            |
+----------+------------------------------+------------------------------------------------------------+
| Figures  | hessian_bdet_figures.txt     | Insertion and skew of each core_clk region, of pix_clk and |
|          |                              | of hclk, and idle over full-load standard-cell power       |
|          |                              | (section 8.3)                                              |
+----------+------------------------------+------------------------------------------------------------+
| Checks   | hessian_bdet_port_slacks.txt,| The port slack comparison of section 5.2 and the model     |
|          | hessian_bdet_model_check.txt | comparison of section 8.2                                  |
+----------+------------------------------+------------------------------------------------------------+

8.1 Abstract
------------

The abstract keeps every pin's shapes as they are in the layout. Every layer
that the block uses, Metal1 to TopMetal1, is an obstruction over the whole
outline, so the chip can route over the block only on TopMetal2. The supply
pins lie inside the TopMetal1 obstruction and are reached from TopMetal2
through TopVia2.

8.2 Timing models
-----------------

The models are written from the extraction of their corner and from
func.sdc without its set_driving_cell line, because the chip times its own
drivers. Each arc counts from the clock port, so clock-to-output, setup and
hold include the block's own clock insertion, and the clock-tree-path arcs
give that insertion. The chip must time the models with propagated clocks,
because a timer with ideal clocks takes the insertion out again.

The setup and hold arcs were written with the block's 5% derating, early
and late, and carry it. The clock-to-output arcs carry none. The chip must
therefore derate a model's delays by 5% early and late as it derates a
cell's (set_timing_derate -cell_delay), and must not derate its timing
checks. Under these conditions the models give the block's own timing, as
the comparison below shows. Timed without derating, the setup and hold
arcs of run 20's slow model came out up to 0.306 ns (setup) and 0.238 ns
(hold) above the netlist's.

The models cover the functional mode only. scan_en and scan_mode are held
at 0 there, so they have no arcs, and neither have the seven AHB inputs that
the register map leaves unread. The models leave out the exceptions that
name a destination clock, which are the bounds on the clock-domain
crossings. The only ports whose paths reach more than one clock are
pix_rst_n and core_rst_n, which have setup arcs to the registers of all
three clocks.

``make handoff-model-check`` times each corner's model, in a wrapper that
holds one instance of it, and the final netlist on the same corner's
extraction under the same conditions, and compares every arc of every port.
It was seen to fail twice. Its first version asked for one path per port,
and since the recovery checks of all clocks share one path group, it found
the resets' arcs to pix_clk in the models only. It now asks for each
capture clock in turn. A copy of run 20's results with rec_valid's late
clock-to-output at slow raised by 50 ps then failed with ``slow records
late: 0.052 ns``.

.. begin generated: models

.. Written by scripts/handoff_doc.py (make handoff-doc) from build/flow/handoff/hessian_bdet_model_check.txt.

The binding arc of each interface in the timing models of run 66 is listed
below beside the block's own timing of the same ports on the final netlist
and extraction. Both are timed alike, with zero port delays and no
uncertainty, the block's 5% derating early and late on cell and net delays,
sg13g2_buf_4 drivers and 10 fF loads. Setup and hold are the requirements at
the port, counted from the edge at the clock port, and clock to output is
the delay from that edge to the port. Arcs counts the arcs of the interface,
one for each port and clock. The difference is the largest of model minus
block over those arcs, and ``make handoff-model-check`` fails where one
exceeds 25 ps or an arc is found in one view only.

+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| Interface | Arc                    | Arcs | Slow model (ns) | Slow block (ns) | Slow difference (ns) | Fast model (ns) | Fast block (ns) | Fast difference (ns) |
+===========+========================+======+=================+=================+======================+=================+=================+======================+
| camera    | Setup                  | 66   | 0.873           | 0.874           | 0.025                | 0.226           | 0.226           | 0.004                |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| camera    | Hold                   | 66   | 1.547           | 1.546           | 0.023                | 0.693           | 0.691           | 0.005                |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| camera    | Clock to output, late  | 2    | 3.725           | 3.723           | 0.002                | 1.566           | 1.565           | 0.001                |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| camera    | Clock to output, early | 2    | 3.310           | 3.312           | -0.001               | 1.385           | 1.385           | 0.000                |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| records   | Setup                  | 1    | -1.244          | -1.243          | -0.002               | -0.584          | -0.584          | -0.001               |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| records   | Hold                   | 1    | 1.797           | 1.795           | 0.002                | 0.804           | 0.803           | 0.001                |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| records   | Clock to output, late  | 65   | 4.312           | 4.309           | 0.005                | 1.730           | 1.729           | 0.002                |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| records   | Clock to output, early | 65   | 3.259           | 3.257           | 0.002                | 1.354           | 1.354           | 0.001                |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| ahb       | Setup                  | 46   | 3.632           | 3.632           | 0.008                | 1.251           | 1.250           | 0.006                |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| ahb       | Hold                   | 46   | 1.481           | 1.474           | 0.008                | 0.676           | 0.674           | -0.006               |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| ahb       | Clock to output, late  | 34   | 4.723           | 4.720           | 0.004                | 1.821           | 1.821           | 0.001                |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| ahb       | Clock to output, early | 34   | 3.364           | 3.365           | -0.002               | 1.373           | 1.373           | 0.001                |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| scan      | Setup                  | 32   | 0.728           | 0.729           | -0.002               | 0.029           | 0.029           | -0.001               |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| scan      | Hold                   | 32   | 1.840           | 1.838           | 0.004                | 0.832           | 0.831           | 0.001                |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| scan      | Clock to output, late  | 32   | 7.096           | 7.090           | 0.040                | 2.808           | 2.806           | 0.007                |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| scan      | Clock to output, early | 32   | 3.414           | 3.412           | -0.028               | 1.379           | 1.379           | 0.001                |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+
| resets    | Setup                  | 6    | 1.508           | 1.506           | 0.002                | 0.469           | 0.468           | -0.001               |
+-----------+------------------------+------+-----------------+-----------------+----------------------+-----------------+-----------------+----------------------+

Every arc of the models has a counterpart in the netlist's timing, and the
reverse.

.. end generated: models

On run 30's layout the check failed on one arc. The hold requirement of one
AHB input in the slow model was 27 ps above the netlist's own, against the
check's 25 ps, so that model asked the chip for slightly more hold than the
block needed; every other arc agreed within 13 ps. The cause was one cell.
The ports ahb_hsel and ahb_htrans[1] reached their hold endpoint
(u_regs.data_addr[8]) through an sg13g2_a22oi_1 whose B2 input has three
arcs, one for each state of the A inputs. The layout tool's timer, which
writes the models, timed the early arc at 0.105 ns; the stand-alone timer
of the check and sign-off's timer both took 0.131 ns on the same netlist,
extraction and constraints. Models written by the two other timers were
tried and agreed far worse (up to 0.27 ns apart), so the layout tool's
models stay the hand-off's.

On the layouts of runs 40 and 46, whose repair left a different netlist on
those paths, every arc agreed within 12 ps and 10 ps, and the check passed.
On run 66's layout it fails on three of the 562 arcs at slow, each on the
side that asks more of the chip than the block needs. scan_out[24] leaves
the last flop of its chain in the labeler through a buffer with five loads
(0.27 pF, 0.87 ns slew at slow) and four inverters, and the slow model
gives its clock-to-output 40 ps later (late) and 28 ps earlier (early)
than the netlist's own timing. The slow model asks 25.3 ps more setup at
cam_run_data[27] than the block needs. Every arc of the fast models agrees
within 7 ps.

The weakness stays: where a port's binding path runs through a cell whose
arcs depend on the state of its other inputs, or through large internal
slews, the models can differ from the block's own timing by some tens of
picoseconds, which the check exists to catch, and it is run on every
layout that is handed off.

8.3 Figures
-----------

The figures file is written from the clock report of the routed repair,
with late arrivals at the slow corner on the flow's extraction (section 3),
and from the idle power report of the idle-belt run where one exists.
Without that report the file gives the idle figure as not measured.

8.4 Idle power
--------------

The idle figure is the standard-cell power of the block with the belt empty
and the camera still streaming, over its standard-cell power at full load.
The specification's limit is 15%. ``make idle-power``, one of the block's own
checks that ``make signoff`` runs, measures it on the final layout.

Both runs of the testbench go on the final routed netlist in the four-state
simulator, without cell delays and with a fixed seed. Each run goes once
whole and must pass, which gives its window. A second run with the same seed
records the activity of every net over that window and ends at its close.
Each net's activity is set on the cell pins that it connects. The power
analysis then reads the final database, the final SPEF, the functional
constraints and that activity at the typical corner (1.20 V, 25 C). The
fifteen SRAMs are taken out of both totals. The check fails above the limit,
below 95% of pins annotated, and when a step, a file or a report line is
missing or not understood.

The windows are those that the testbench prints, as listed below. Both lie
at the camera rate of 12.5 us a line.

+-----------+-------------------------------+---------------------------------------------------+
| Run       | Window                        | Content                                           |
+===========+===============================+===================================================+
| idle      | idle_from_ns to idle_to_ns,   | Opens once STATUS shows every region stopped,     |
|           | 100.0 us                      | after 16 empty lines. Three register reads, then  |
|           |                               | eight empty lines                                 |
+-----------+-------------------------------+---------------------------------------------------+
| workload  | load_from_ns to load_to_ns,   | Lines 8 to 29 of the 30 object lines, with about  |
|           | 275.0 us                      | 14 objects in view and random blemishes           |
+-----------+-------------------------------+---------------------------------------------------+

The figures below come from ``make idle-power`` on the final layout of run
66, as ``make signoff`` ran it, with the windows at 198,214 to 298,235 ns
and 98,055 to 373,055 ns.

+-----------+---------------+----------------+---------------+-------------+---------------------+
| Run       | Internal (mW) | Switching (mW) | Leakage (mW)  | Total (mW)  | Annotated pins      |
+===========+===============+================+===============+=============+=====================+
| idle      | 10.152        | 3.361          | 0.058         | 13.572      | 928,488 of 928,488  |
+-----------+---------------+----------------+---------------+-------------+---------------------+
| workload  | 111.032       | 39.348         | 0.058         | 150.438     | 928,488 of 928,488  |
+-----------+---------------+----------------+---------------+-------------+---------------------+

Idle power is 9.02% of full load, within the limit. On run 46's layout it
was 11.16% (14.009 against 125.476 mW), on run 20's layout 10.48% (12.845
against 122.579 mW), and on run 12's layout 15.85%, over the limit. A
report of each instance's power from that idle activity, made outside the
check, gave 8.2 mW to the ungated control branch of core_clk's tree and
5.1 mW to the masker, whose 64-entry run buffer took the clock in every
cycle. Each entry now has its own clock gate
(runs 17 and 19).

The figure has the following limits. The simulation has no delays, so
glitches are not counted, as in the sign-off command's own power figures.
Registers without a reset stay unknown until they are written, and a change
to or from an unknown value is not counted. On run 12's layout, in the idle
window 42,536 nets were unknown throughout, mostly run queue and labeler
storage that the run never writes and the logic behind it, and 1,199 for
part of it. In the workload window 19,315 nets were unknown throughout and
22,914 for part of it. These counts were not taken again on run 20.
Full-load power, the ratio's denominator, may therefore be understated,
which raises the ratio. Full load is the workload run's traffic, and a
denser scene would raise full-load power and lower the ratio. The SRAMs' own
power is left out and comes from their typical Liberty.

8.5 Density and fill
--------------------

The GDS carries no metal fill, and the block draws no TopMetal2. Its metal
densities are therefore below the kit's minimums, and the chip's fill must
cover the block on Metal1 to TopMetal2 before the kit's density rules pass.
The sign-off command ran those rules on the GDS of run 46 (run 49, with the
configuration signoff/hessian_bdet_density.toml), and the global densities
that it measured are listed below.

+-----------+-------------+--------------------+------------------+
| Layer     | Density (%) | Kit's range (%)    | Result           |
+===========+=============+====================+==================+
| Activ     | 35.78       | 35 to 55           | within           |
+-----------+-------------+--------------------+------------------+
| GatPoly   | 19.70       | at least 15        | within           |
+-----------+-------------+--------------------+------------------+
| Metal1    | 32.81       | 35 to 60           | below (M1.j)     |
+-----------+-------------+--------------------+------------------+
| Metal2    | 18.96       | 35 to 60           | below (M2.j)     |
+-----------+-------------+--------------------+------------------+
| Metal3    | 22.80       | 35 to 60           | below (M3.j)     |
+-----------+-------------+--------------------+------------------+
| Metal4    | 21.87       | 35 to 60           | below (M4.j)     |
+-----------+-------------+--------------------+------------------+
| Metal5    | 12.43       | 35 to 60           | below (M5.j)     |
+-----------+-------------+--------------------+------------------+
| TopMetal1 | 4.33        | 25 to 70           | below (TM1.c)    |
+-----------+-------------+--------------------+------------------+
| TopMetal2 | 0.00        | 25 to 70           | below (TM2.c)    |
+-----------+-------------+--------------------+------------------+

The local rules, in windows of 800 x 800 um stepped by 400 um, found no
window over the 75% maximum on any metal and windows under the 25% minimum
on Metal2 (35 windows), Metal3 (20), Metal4 (22) and Metal5 (35). Metal1
meets the local minimum in every window.

On the GDS of run 66 (run 68) the same eleven minimums fail, with windows
under the local minimum on Metal2 (47), Metal3 (29), Metal4 (33) and
Metal5 (48), and every other rule of the kit, the extra rules included,
passes.

The block's timing and extraction include no fill. The chip's fill adds
capacitance to the block's wires, so the chip must time the block with its
fill in place or keep margin for it. The block's least setup slack at
sign-off is 0.094 ns (functional mode, slow corner, run 66).
