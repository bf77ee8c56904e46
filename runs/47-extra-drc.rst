.. ==========================================================================
.. 47-extra-drc.rst
.. The kit's extra DRC rules on run 46's GDS
.. ==========================================================================

Run 47: extra DRC rules on run 46's GDS
=======================================

This run is ``signoff run signoff/hessian_bdet_drc.toml --only drc -D
flow=build/flow -j 8 --out OUT``, as runs 36 and 43, on the GDS of run 46
(GDS MD5 bb71d5eac572a1997a096a256bb52c56, DEF MD5
e7fa1196c6a19a2868760edc91418bee). It started after run 46's sign-off
command had ended, beside that run's own checks, its hand-off tables and a
CI run of a clean clone; no other sign-off run went beside it.

The command's lines, as printed::

    PASS  drc          3 of 3 items passed, 6908 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL hessian_bdet_drc (not signed off): 1 passed; not run: ...

Its items: gds/wires (0 shapes of the database missing from the GDS),
gds/cells (0 cells differ) and deck (862 KLayout rules). The grid's stacks
of every other strap and the routed repair's limit pass break none of the
kit's extra rules. Density was not checked, and the SRAMs are black boxes,
as in runs 36 and 43.
