.. ==========================================================================
.. 43-extra-drc.rst
.. The kit's extra DRC rules on release 1.1's GDS
.. ==========================================================================

Run 43: extra DRC rules on release 1.1's GDS
============================================

This run is ``signoff run signoff/hessian_bdet_drc.toml --only drc -D
flow=RELEASE/build/flow -j 8 --out OUT``, as run 36, on the GDS of run 42,
the release run of commit 5b87381 in a clean clone (GDS MD5
f95e76f3ff42ef357e3902eac249bc19, DEF MD5
082683729c6fb8814a62d1cc6dd7f5b2). No other run went beside it.

The command's lines, as printed::

    PASS  drc          3 of 3 items passed, 6294 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL hessian_bdet_drc (not signed off): 1 passed; not run: ...

Its items: gds/wires (0 shapes of the database missing from the GDS),
gds/cells (0 cells differ) and deck (862 KLayout rules). The halved
TopMetal1 straps of run 40 break none of the kit's extra rules. Density
was not checked, and the SRAMs are black boxes, as in run 36.
