.. ==========================================================================
.. 49-density.rst
.. The kit's density rules on run 46's GDS
.. ==========================================================================

Run 49: density rules on run 46's GDS, failed as expected
=========================================================

The sign-off command's DRC has left the kit's density rules out of every
run so far (its note: density was not checked). This run measures them on
the GDS of run 46, the layout of release 1.2, with the drc group alone::

    signoff run signoff/hessian_bdet_density.toml --only drc -j 4 --out build/signoff/density

The configuration is the extra rules' one with ``density = true`` in place
of ``extra_rules = true`` (the run used a copy with the same settings under
another header). The command ran the 862 KLayout rules and the density
rules in 6,529 s, beside no other run.

Result
------

::

    FAIL  drc          3 of 14 items passed, 6529 s
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M2Fil.h: 35 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
                 for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
            fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    SIGNOFF FAIL hessian_bdet_density (not signed off): 0 passed; failed: drc

Every rule but the density rules passed, as in run 47. Eleven density
rules failed, every one a minimum. The global densities from the deck's
log are listed below.

========= =========== ============== ===========================
Layer     Density (%) Kit's range    Rule
========= =========== ============== ===========================
Activ     35.78       35 to 55       passes
GatPoly   19.70       at least 15    passes
Metal1    32.81       35 to 60       M1.j fails
Metal2    18.96       35 to 60       M2.j fails, M2Fil.h 35 windows
Metal3    22.80       35 to 60       M3.j fails, M3Fil.h 20 windows
Metal4    21.87       35 to 60       M4.j fails, M4Fil.h 22 windows
Metal5    12.43       35 to 60       M5.j fails, M5Fil.h 35 windows
TopMetal1 4.33        25 to 70       TM1.c fails
TopMetal2 0.00        25 to 70       TM2.c fails
========= =========== ============== ===========================

Cause and what follows
----------------------

The flow inserts no metal fill, so every metal keeps only its wires, and
TopMetal2, which belongs to the chip, is empty. TM2.c can therefore never
pass on the block alone, and no metal reaches its global minimum without
fill. The front-end layers, Activ and GatPoly, pass. No fill was added to the flow: the chip's fill covers the block on
every metal, and the integration notes (section 8.5) give the figures and
warn that the block's timing includes no fill. Density stays an open item
in the README, now with these figures in place of "not checked".
