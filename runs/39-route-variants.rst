.. ==========================================================================
.. 39-route-variants.rst
.. Three changes to the global route stage judged on run 30's hold.odb
.. ==========================================================================

Run 39: global route stage variants, failed
===========================================

This run is the global route stage of run 30 (from its hold.odb, 8
threads, the flow's thread count) with one change at a time, each in a
scratch folder. The unchanged stage was run first and gave run 30's
figures again: 2 gcells over the reserve after the first route and 7 after
the two repair rounds.

Cause looked at
---------------

The first route's two gcells are at the mouth of the vertical gap east of
line_d5 (1,944 to 1,951 um east, 418 to 425 um north, horizontal, 24 of
23 tracks) and east of the run queue's macro below its bottom edge
(2,765 to 2,772 um east, 2,167 to 2,174 um north, 28 of 27). The other
five come with the repair rounds, whose first round resizes about 6,200
cells and adds about 1,900 setup buffers, 975 buffers for slew and load,
and 2,270 hold buffers that pad ends meeting hold narrowly.

Variants
--------

- Timing-free first route (``-critical_nets_percentage 0``), to give the
  router free choice of detours: 3 gcells after the first route, 8 after
  the repair rounds; setup +0.141 ns.
- Full routes again after the repair rounds, each in a trial that is kept
  only if the count falls and setup stays positive: 7 -> 5, then 5 -> 5
  (taken back); setup +0.147 ns, hold at fast +0.057 ns.
- No hold padding in the repair rounds (hold margin just under zero), to
  see whether the hold buffers make the spots: 6 gcells, with hold at fast
  at -0.000 ns, so it could not stay in the flow anyway.

=============================== ======== ========= ======== =========
Item                            Stage    No timing Reroute  No pad
=============================== ======== ========= ======== =========
gcells over, first route        2        3         2        2
gcells over, end of stage       7        8         5        6
setup, core_clk, slow (ns)      +0.175   +0.141    +0.147   +0.288
hold, core_clk, fast (ns)       +0.075   +0.072    +0.057   -0.000
=============================== ======== ========= ======== =========

Result
------

None reaches zero. A full route on the repaired placement stops at 5, the
first route at 2 with or without timing, and the hold buffers account for
one gcell. The spots sit where a channel's nets turn into a vertical gap
or pass a macro's corner, as in runs 22 and 34; the flow stays as in run
30, with the seven gcells listed as open and the detailed router clean.
