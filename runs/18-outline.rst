.. ==========================================================================
.. 18-outline.rst
.. Outline fixed at RTL freeze
.. ==========================================================================

Run 18: outline at RTL freeze
=============================

This run is ``make FLOW_DIR=build/flow18 gds`` from synthesis with 8 threads
at the RTL of run 17, with the outline computed from run 17's placed area
and the root delay chains capped at 2.55 ns (design review R19). It ran to
detailed routing; its routed repair stopped at the change that run 19
made, and run 19 went on from its routed database.

The macros and their 8 um keep-out rings take 2,377,549 um2. Run 17's cells,
3,084,634 um2, need 4,975,216 um2 of free core at 62%, so the core is
7,352,765 um2, and at 1.3:1 the die is 3,117 x 2,398 um (specification,
section 6.1). The placement in it took 3,098,289 um2, 62.3% of the free
core. Channel utilization lay between 61.2% (C) and 67.0% (E).

The following table compares the final global routes of runs 16 and 18
(tracks over the reserved capacity by layer, and gcells over it).

=========== ========== ==========
Layer       Run 16     Run 18
=========== ========== ==========
Metal2      4          4
Metal3      390        209
Metal4      3          5
Metal5      371        220
tracks      768        438
gcells      523        334
=========== ========== ==========

The crowded spots in channels C and D shrank. Two changes came together and
were not tried apart: the outline grew by 9 um in width and 7 um in height,
and the masker's gates took 1,600 enable multiplexers out of the netlist.

On placement estimates the clock stage gave pix_clk eight root buffers and
hclk ten, both stopped by the cap with their latest registers at 2.526 and
2.523 ns, against core_clk's mean of 2.744 ns. After detailed routing the
flow read core_clk setup +0.079 ns at slow and hold +0.050 ns at fast, with
no router violation.
