.. ==========================================================================
.. 34-overflow-passes.rst
.. Three ways to take the last gcells over the reserve, judged at global route
.. ==========================================================================

Run 34: last gcells over the reserve, failed
============================================

This run is the global route stage of run 30 (from its hold.odb, 4 threads)
with one of three steps added after the two repair rounds, each in a scratch
folder of its own. None is part of the flow.

Where the seven come from
-------------------------

Run 30's global route log shows the first route ending with 2 gcells over
the reserve after 50 extra passes, 6 after the first repair round and 7
after the second: the repair's buffers and resized cells add the rest, and
the incremental route that follows each round has only three passes. Each
gcell is one track over (24 of 23 or 23 of 22 on Metal3, 16 of 15 on a
Metal4 edge beside a macro), and none is over the full track count.

Steps tried
-----------

- A full global route again after the repair rounds, up to three times
  while any gcell stays over: 7, 7, 5, then 3 gcells over. Setup at global
  route fell from +0.175 to +0.065 ns and hold at the fast corner from
  +0.075 to +0.054 ns, since the later passes detour nets round the hot
  spots.
- Two sites of padding on each side of every cell within one gcell of a
  gcell over the reserve, then detailed placement and an incremental route,
  up to three times: 7, 11, 8, then 8 gcells over. The spots move with the
  cells; timing stayed as in run 30 (+0.145 / +0.076 ns).

- One full route with 100 extra passes in place of 50 after the repair
  rounds, with the first route at 50 or at 100 passes: 7 gcells over in
  both. The first route stops at 2 with either count, so more passes do not
  change where the router settles.

Result
------

None reaches zero. Full routes again come nearest but cost 0.11 ns of
setup at global route, and padding moves the spots without removing them,
as in runs 28 and 29. The seven gcells stay open, with the detailed router
clean (0 violations) on run 30's layout.
