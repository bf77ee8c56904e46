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

On the routed layout of run 10, core_clk's insertion is 2.330 to 2.634 ns,
pix_clk's 1.146 to 1.175 ns and hclk's 1.111 to 1.132 ns. The RTL is not
frozen, so these figures can still change.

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

The hand-off holds the views listed below, built from the block's own
repository.

+----------+----------------------------------------------------------------------------------------+
| View     | Content                                                                                |
+==========+========================================================================================+
| GDS      | The full layout of the block                                                           |
+----------+----------------------------------------------------------------------------------------+
| LEF      | Outline, pins with their layers and positions, TopMetal1 supply pins and obstructions  |
+----------+----------------------------------------------------------------------------------------+
| Liberty  | Timing models at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C)   |
+----------+----------------------------------------------------------------------------------------+
| SDC      | Constraints for the func and shift modes                                               |
+----------+----------------------------------------------------------------------------------------+
| Netlist  | Verilog of the routed block with its scan chains                                       |
+----------+----------------------------------------------------------------------------------------+
| SPEF     | Extracted parasitics of the routed block                                               |
+----------+----------------------------------------------------------------------------------------+
| Figures  | Insertion and skew of each region and clock, and idle over full-load standard-cell     |
|          | power                                                                                  |
+----------+----------------------------------------------------------------------------------------+

The flow builds the GDS, the routed DEF, its SPEF and the routed netlist, and
run 10 is the latest run that made them. The LEF and Liberty views and the
power figures are not built yet.
