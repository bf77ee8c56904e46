.. ==========================================================================
.. 29-row-zero-regions.rst
.. Row 0 of each chain held under the east macro
.. ==========================================================================

Run 29: row 0 held under its macro
==================================

This run is ``make FLOW_DIR=build/f29 global-route`` with 8 threads, as run
27 with one addition. Row 0 of each chain reads the east macro of its row
(line_d6, line_e6) and had reached west across the eastern gap mouth in
runs 20, 21, 25 and 27, so both row-0 units (2,584 and 2,502 cells by
connectivity) were held in an inclusive region under that macro through
global placement.

It left 134 gcells over the reserve against run 27's 7, with setup +0.231 ns
and hold +0.074 ns at global routing. The placer moved other logic into the
channels in their place (channel A rose from 64.4% to 67.8%), and the
excess moved with it. The regions were not kept.
