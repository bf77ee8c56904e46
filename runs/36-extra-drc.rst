.. ==========================================================================
.. 36-extra-drc.rst
.. The kit's extra DRC rules on the release GDS
.. ==========================================================================

Run 36: extra DRC rules on the release GDS
==========================================

This run is ``signoff run signoff/hessian_bdet_drc.toml --only drc -D
flow=RELEASE/build/flow -j 8 --out OUT``, the drc group with ``[decks]
extra_rules = true`` in a configuration of its own, on the GDS of run 31,
the release run of commit 99afcee in a clean clone (GDS MD5
df37e8bbd7570375417ff58c8effacc9, DEF MD5 d260b9ce999b743dc1f026f686cfbb90).
It started at 00:53 and ran with no whole sign-off run beside it; the report
stage, the scratch global routes of run 34, the flow of run 35 and a CI dry
run ran beside it, with at least 9 GB of memory left free throughout.

Result
------

The command's lines, as printed::

    PASS  drc          3 of 3 items passed, 6422 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL hessian_bdet_drc (not signed off): 1 passed; not run: ...

Its items: gds/wires (0 shapes of the database missing from the GDS),
gds/cells (0 cells differ) and deck (862 KLayout rules ran, against 590 in
the main rules alone). Every part ended, and none wrote a marker:

========================== ============= =========== =========
Part                       Time (s)      Memory (GB) Markers
========================== ============= =========== =========
main rules, back end       881           5.0         0
main rules, wells          462           3.1         0
main rules, front end      783           5.9         0
extra rules, part 0        5,871         8.3         0
extra rules, part 1        721           2.3         0
extra rules, part 2        1,930         3.3         0
extra rules, part 3        1,908         4.2         0
extra rules, part 4        2,148         5.9         0
extra rules, part 5        1,114         6.2         0
========================== ============= =========== =========

Times and memory are the parts' own last log lines. The release layout
therefore passes the kit's main and extra DRC rules; density is not checked
and the SRAMs are black boxes, as in every DRC run of the project. Run 32's
start on the same layout is superseded.
