.. ==========================================================================
.. 68-density.rst
.. The kit's extra and density rules on run 66's GDS
.. ==========================================================================

Run 68: extra and density rules on run 66's GDS
===============================================

This run is ``signoff run signoff/hessian_bdet_density.toml --only drc -D
flow=build/flow -j 4`` on run 66's GDS, which runs the kit's extra rules
together with its density rules. A run of the extra rules alone
(signoff/hessian_bdet_drc.toml) was started beside it and stopped after
26 minutes by its process ids, when the two runs and the clean clone of
run 67 had filled the memory and 22 GB of swap, since this run covers its
rules too. The run took 9,965 s.

The command ran 862 KLayout rules and the density rules. Every rule
passed except eleven density minimums, since the block carries no metal
fill and no TopMetal2::

    FAIL  drc          3 of 14 items passed, 9965 s
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density'
            fail rule/M2.j, M3.j, M4.j, M5.j: 1 each (global density)
            fail rule/M2Fil.h: 47, M3Fil.h: 29, M4Fil.h: 33, M5Fil.h: 48
                 (coverage in windows of 800 x 800 um, at least 25%)
            fail rule/TM1.c, TM2.c: 1 each (global density)
    SIGNOFF FAIL hessian_bdet_density (not signed off): 0 passed;
         failed: drc

The items gds/wires (0 shapes of the database missing from the GDS),
gds/cells (0 cells differ) and deck passed. The rules that fail are run
49's (run 46's GDS), and the window counts rose with the larger outline (Metal2 35 to 47, Metal3 20 to
29, Metal4 22 to 33, Metal5 35 to 48). The SRAMs are black boxes, as in
every DRC run. Density stays an open item of the chip's fill.
