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
address.

A copy may be placed at R0, MX, MY or R180. It must not be turned by 90
degrees, because its TopMetal1 supply pins must run north-south to cross the
chip's TopMetal2 straps. The outline is 3,108 x 2,391 um (7.43 mm2). It is
fixed again at RTL freeze, and the LEF view gives the final one.

2 Pins
======

The pins sit on the edges that the hessian_bdet specification gives (section
6.3). The camera ports and pix_rst_n are on the lower part of the west edge,
the record ports on the upper part of the east edge, the AHB ports and
ahb_hresetn on the middle half of the north edge, and the clocks, core_rst_n
and the scan ports around the middle of the south edge. The LEF view gives the
position and layer of every pin. Signals inside the block use Metal1 to
Metal5, and the chip may route over it only on TopMetal2.

3 Power
=======

The supply pins, VDD and VSS, are TopMetal1 straps that run north-south over
the whole block. The block uses no TopMetal2, which belongs to the chip. The
chip feeds the block by TopMetal2 straps that run east-west across it, with a
via to every TopMetal1 pin that each strap crosses.

The block's IR drop is analysed on the assumption that these chip straps cross
it at a pitch of 100 um, alternating VDD and VSS. This pitch is an assumption
of the block's analysis, not a figure of the chip. A chip grid with a coarser
pitch must be checked again. The block's limit of 3% of 1.08 V on each rail
covers its own grid from the TopMetal1 pins down. The drop in the chip's grid
up to those pins adds to it, so the chip must keep its own share of the drop
apart from the block's.

TopMetal2 lines wider than 5 um that run side by side for more than 50 um must
keep 5 um between them (the kit's rule TM2.bR). This holds for the chip's
straps and rings over the block too.

4 Clocks and resets
===================

The three clocks are asynchronous to one another and enter in the middle of the
south edge, as listed below. The chip should balance its own trees against the
insertion figures that come with the hand-off.

+-----------+------------+--------------------------------------------+----------------------------+
| Port      | Frequency  | Source in the chip                         | Insertion inside the block |
+===========+============+============================================+============================+
| core_clk  | 130 MHz    | Chip PLL, may be shared by both copies     | At most 3.0 ns             |
+-----------+------------+--------------------------------------------+----------------------------+
| pix_clk   | 100 MHz    | The camera receiver of the copy's view     | At most 2.7 ns             |
+-----------+------------+--------------------------------------------+----------------------------+
| hclk      | 50 MHz     | Fabric clock, may be shared by both copies | At most 2.7 ns             |
+-----------+------------+--------------------------------------------+----------------------------+

On the final layout of run 20, core_clk's insertion is 2.386 to 2.708 ns,
pix_clk's 2.387 to 2.414 ns and hclk's 2.358 to 2.377 ns, late at the slow
corner on the slow corner's wires. pix_clk and hclk carry a chain of
buffers at their roots that brings them close to core_clk, so that the
tester's clock, which enters all three ports in shift mode, reaches the
registers of the three trees together (specification, section 8). The RTL
is frozen.

The three resets are asserted asynchronously and must be held for at least
100 ns. The chip must release ahb_hresetn synchronously to hclk, as AHB
requires. It may release core_rst_n and pix_rst_n at any time and the resets in
any order, since the block synchronizes them itself. What each reset does is
defined in the hessian_bdet interface document (section 7).

5 Port timing
=============

The chip may use up to the delays below outside the block, on each side of the
port. Every port is timed with an sg13g2_buf_4 driving it and 10 fF of load.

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

6 Scan
======

The block has 32 scan chains from scan_in[i] to scan_out[i]. Chains 0 to 28
are on core_clk, 29 and 30 on pix_clk and 31 on hclk. Each chain stays within
one clock domain and ends on no stage of a synchronizer. The block has no
scan clock port. In shift mode the chip sets scan_mode and scan_en to 1, drives
the tester clock (scan_clk, 25 MHz) into core_clk, pix_clk and hclk, and holds
all three resets at 1. The clock muxes for this sit in the chip, outside the
block. The block is timed in shift mode only, so capture at speed is not part
of its sign-off. The chain lengths come with the netlist.

7 Hand-off views
================

``make handoff`` builds the views listed below from the final layout, the
one that the routed repair writes, into ``handoff/`` of the flow's folder
(``HANDOFF_DIR``). Each file is rebuilt when the content of the layout, the
constraints or the script behind it changes.

+----------+------------------------------+------------------------------------------------------------+
| View     | File                         | Content and how it is made                                 |
+==========+==============================+============================================================+
| GDS      | hessian_bdet.gds             | The merged GDS of the final layout, as ``make gds`` writes |
|          |                              | it                                                         |
+----------+------------------------------+------------------------------------------------------------+
| LEF      | hessian_bdet.lef             | Abstract of the final layout: outline, every pin with its  |
|          |                              | shapes and layers, and the obstructions (section 7.1)      |
+----------+------------------------------+------------------------------------------------------------+
| Liberty  | hessian_bdet_slow.lib,       | Timing model of the functional mode at the slow corner     |
|          | hessian_bdet_fast.lib        | (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), each  |
|          |                              | written in a session that loads its own corner alone       |
|          |                              | (section 7.2)                                              |
+----------+------------------------------+------------------------------------------------------------+
| Netlist  | hessian_bdet.v               | Verilog of the repaired routed block with its scan chains  |
+----------+------------------------------+------------------------------------------------------------+
| SPEF     | hessian_bdet.spef            | Extraction of the final layout with the kit flow's rules,  |
|          |                              | one file for both corners                                  |
+----------+------------------------------+------------------------------------------------------------+
| SDC      | func.sdc, shift.sdc          | Copies of the block's constraints for the two modes        |
+----------+------------------------------+------------------------------------------------------------+
| Figures  | hessian_bdet_figures.txt     | Insertion and skew of each core_clk region, of pix_clk and |
|          |                              | of hclk, and idle over full-load standard-cell power       |
|          |                              | (section 7.3)                                              |
+----------+------------------------------+------------------------------------------------------------+

The figures below come from ``make handoff`` on the final layout of run 20
(commit 256d922), which the sign-off command also read. That layout is not
signed off, and the open items in signoff/pending hold for its views too.
The two constraint files source the sign-off command's port budget helper
(``/opt/signoff/sdc.tcl``), so the chip's timing sessions must be able to
read it.

7.1 Abstract
------------

The abstract keeps every pin's shapes as they are in the layout. The signal
pins are on Metal2 on the north and south edges and on Metal3 on the east
and west edges. VDD and VSS are each 62 TopMetal1 straps, 2.2 um wide and
running north-south over the core at a pitch of 50 um. Every layer that the
block uses, Metal1 to TopMetal1, is an obstruction over the whole outline,
so the chip can route over the block only on TopMetal2. The supply pins lie
inside the TopMetal1 obstruction and are reached from TopMetal2 through
TopVia2.

7.2 Timing models
-----------------

The models are written from the SPEF of their corner and from func.sdc without its
set_driving_cell line, because the chip times its own drivers. Each arc
counts from the clock port, so clock-to-output, setup and hold include the
block's own clock insertion, and the clock-tree-path arcs give that
insertion. The chip must time the models with propagated clocks, because a
timer with ideal clocks takes the insertion out again.

The models carry no on-chip variation derate. The chip's own 5% derate,
applied to the model as to any cell, gives the block's flat figures. In run
12's views, rec_valid's late clock-to-output of 3.559 ns at slow and 10 fF,
times 1.05, was 3.737 ns, against 3.735 ns in the block's own timing.

The following table gives the figures of one output and one input port and
of the clock ports. The model figures are the first entries of the tables,
at zero clock and input transition and the smallest load (7.6 fF).

+--------------------------------------------------+-----------+-----------+
| Figure                                           | Slow      | Fast      |
+==================================================+===========+===========+
| rec_valid clock-to-output, late, rise            | 3.304 ns  | 1.366 ns  |
+--------------------------------------------------+-----------+-----------+
| rec_valid clock-to-output, early, fall           | 3.222 ns  | 1.326 ns  |
+--------------------------------------------------+-----------+-----------+
| rec_ready setup to core_clk, rise and fall       | -0.755,   | -0.372,   |
|                                                  | -0.737 ns | -0.366 ns |
+--------------------------------------------------+-----------+-----------+
| rec_ready hold from core_clk, rise and fall      | 1.275,    | 0.583,    |
|                                                  | 1.249 ns  | 0.577 ns  |
+--------------------------------------------------+-----------+-----------+
| core_clk clock tree path, early and late         | 2.011,    | 0.870,    |
|                                                  | 2.520 ns  | 1.067 ns  |
+--------------------------------------------------+-----------+-----------+
| Minimum period, core_clk, pix_clk, hclk          | 7.590,    | 3.117,    |
|                                                  | 6.211,    | 2.610,    |
|                                                  | 6.667 ns  | 2.815 ns  |
+--------------------------------------------------+-----------+-----------+

The setup figures are negative and the hold figures are large, because the
capture register's clock reaches it about 2.4 ns (slow) after the edge at
the port. A chip tree balanced against the clock-tree-path arcs, as section
4 asks, launches and captures at the same point.

The models cover the functional mode only. scan_en and scan_mode are held
at 0 there, so they have no arcs, and neither have the seven AHB inputs that
the register map leaves unread. The models leave out the exceptions that
name a destination clock, which are the bounds on the clock-domain
crossings. The only ports whose paths reach more than one clock are
pix_rst_n and core_rst_n, which have setup arcs to the registers of all
three clocks. The flow extracts each corner with the kit's nominal rules
scaled as sign-off scales them (capacitance 12% over at slow and 12% under at
fast). In run 20 the worst functional setup slack at slow was +0.102 ns on
the flow's extraction and +0.183 ns on sign-off's.

7.3 Figures
-----------

The figures file is written from the clock report of the routed repair,
with late arrivals at the slow corner on the flow's extraction, and from the
idle power report of the idle-belt run where one exists. Without that
report the file gives the idle figure as not measured. The figures of run
20's layout are given below, and its idle power is 10.48% of full load
(section 7.4).

+-----------+---------+--------+----------+----------+---------+-------------+-------------+
| Clock     | Region  | Flops  | Min (ns) | Max (ns) | Skew    | Insertion   | Skew limit  |
|           |         |        |          |          | (ns)    | limit (ns)  | (ns)        |
+===========+=========+========+==========+==========+=========+=============+=============+
| core_clk  | morph   | 5,819  | 2.399    | 2.610    | 0.211   | 3.0         | 0.6         |
+-----------+---------+--------+----------+----------+---------+-------------+-------------+
| core_clk  | label   | 15,956 | 2.454    | 2.708    | 0.254   | 3.0         | 0.6         |
+-----------+---------+--------+----------+----------+---------+-------------+-------------+
| core_clk  | accum   | 2,844  | 2.404    | 2.514    | 0.110   | 3.0         | 0.6         |
+-----------+---------+--------+----------+----------+---------+-------------+-------------+
| core_clk  | control | 2,255  | 2.386    | 2.573    | 0.187   | 3.0         | 0.6         |
+-----------+---------+--------+----------+----------+---------+-------------+-------------+
| core_clk  | domain  | 26,874 | 2.386    | 2.708    | 0.322   | 3.0         | 0.8         |
+-----------+---------+--------+----------+----------+---------+-------------+-------------+
| pix_clk   | domain  | 1,101  | 2.387    | 2.414    | 0.027   | 2.7         | 0.5         |
+-----------+---------+--------+----------+----------+---------+-------------+-------------+
| hclk      | domain  | 269    | 2.358    | 2.377    | 0.019   | 2.7         | 0.5         |
+-----------+---------+--------+----------+----------+---------+-------------+-------------+

The insertion figures are taken at the clock pins of flops. The SRAM clock
pins are clocked 0.095 to 0.180 ns ahead of their capture flops, so
core_clk's earliest sink is an SRAM at 2.262 ns.

7.4 Idle power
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
20 (commit 256d922), with the windows at 198,214 to 298,235 ns and 98,055
to 373,055 ns. The check takes about five minutes at four threads, most of
it in the workload's activity run.

+-----------+---------------+----------------+---------------+-------------+---------------------+
| Run       | Internal (mW) | Switching (mW) | Leakage (mW)  | Total (mW)  | Annotated pins      |
+===========+===============+================+===============+=============+=====================+
| idle      | 9.337         | 3.462          | 0.046         | 12.845      | 696,935 of 696,935  |
+-----------+---------------+----------------+---------------+-------------+---------------------+
| workload  | 89.200        | 33.333         | 0.046         | 122.579     | 696,935 of 696,935  |
+-----------+---------------+----------------+---------------+-------------+---------------------+

Idle power is 10.48% of full load, within the limit. On run 12's layout it
was 15.85%, over the limit. A report of each instance's power from that
idle activity, made outside the check, gave 8.2 mW to the ungated control
branch of core_clk's tree and 5.1 mW to the masker, whose 64-entry run
buffer took the clock in every cycle. Each entry now has its own clock gate
(runs 17 and 19).

The figure has the following limits. The simulation has no delays, so
glitches are not counted, as in the sign-off command's own power figures.
Registers without a reset stay unknown until they are written, and a change
to or from an unknown value is not counted. On run 12's layout, in the idle
window 42,536 nets were unknown throughout, mostly run queue and labeler
storage that the run never writes and the logic behind it, and 1,199 for
part of it. In the workload window 19,315 nets were unknown throughout and
22,914 for part of it. These counts were not taken again on run 20. Full-load power, the ratio's denominator, may therefore be understated,
which raises the ratio. Full load is the workload run's traffic, and a denser
scene would raise full-load power and lower the ratio. The SRAMs' own power
is left out and comes from their typical Liberty.
