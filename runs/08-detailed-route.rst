.. ==========================================================================
.. 08-detailed-route.rst
.. Fill, detailed routing, routed timing and the GDS merge
.. ==========================================================================

Run 08: detailed routing
========================

This run is the route stage of commit fffad83 on the global routes of
run 07, at 8 threads in build/flow11, followed by the GDS merge. Global
routing had left 2,348 gcells over the reserved capacity but none over the
full track count, and core_clk 0.029 ns short on one endpoint, so the
detailed router was started.

Fill cells (sg13g2_fill_1 to fill_8, no decap) went in first, 174,461 of
them. The router began with 7,439 violations, was at 104 after the fourth
iteration and at 29 after its repair of the worst tiles, and then at none.
It bridged 241 nets with jumpers for antenna rules, and the stage ended
with no violation, no unrouted net and no antenna violation. The wire is
12.96 m long: 2.79 m on Metal2, 4.01 m on Metal3, 3.16 m on Metal4 and
3.00 m on Metal5, and none on TopMetal1 or TopMetal2. The stage took about
two minutes.

The following table gives the routed timing, functional mode, from the
extraction's SPEF read at both corners (reports/route_timing.txt). No
endpoint fails.

========== ============= ============= ============= =============
Clock      Setup slow    Setup fast    Hold slow     Hold fast
========== ============= ============= ============= =============
core_clk   +0.179        +3.068        +0.161        +0.041
pix_clk    +2.797        +4.183        +0.391        +0.130
hclk       +4.995        +7.590        +0.360        +0.122
========== ============= ============= ============= =============

A first version of the stage reported hold misses of up to 0.62 ns at slow.
Its extraction had not reached the timer, which needs the SPEF read back,
so the figures were on no wires at all. They were thrown away.

The routed DEF went through the GDS merge (KLayout, 25 s), which placed the
kit's layouts of the cells and both macros, with no cell left empty, into
a 261 MB GDS.

Not checked here: sign-off's extraction, which takes the slow corner's wires
about 10% over the nominal rules used here and the fast corner's as much
under; DRC and LVS of the GDS; static IR drop; and the clocks on the routed
wires, which the stage measures from run 09 on.
