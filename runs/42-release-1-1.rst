.. ==========================================================================
.. 42-release-1-1.rst
.. Release run of release 1.1 from a clean clone
.. ==========================================================================

Run 42: release 1.1, SIGNOFF PASS
=================================

This run is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 5b87381 with an empty build folder (a link to a folder outside the
clone), at the flow's 8 threads. It rebuilt the flow from synthesis and
ran the whole sign-off command and the project's own checks, in 66 minutes
47 seconds.

Result
------

- Sign-off: SIGNOFF PASS, 30 checks passed, the record check among them
  (20 of 20 figures as run 40 recorded them); not applicable: frozen,
  rebuilt, levels, and lock, since the clone has no locked limits beside
  it. The lock check passed on the same limits file in run 40.
- Layout: the final DEF equals run 40's byte for byte (MD5
  082683729c6fb8814a62d1cc6dd7f5b2), and the GDS equals run 40's but for
  the dates in its library and cell headers. The figures are run 40's:
  setup +0.303 ns (functional, slow), hold +0.082 ns (fast), IR drop
  0.192% on VDD, power 227.2 mW.
- Own checks: floorplan and scan, clocks, layers, reset X check on the RTL
  and the netlist, scan shift through all 32 chains and idle power (10.46%)
  pass; the line budget fails as listed (joins 1,342.42 and worst 1,328.80
  cycles a line).
- The kit's extra DRC rules were not run (the command leaves them out of a
  release over 10,000 cells); they passed on run 30's GDS (run 36) and on
  this GDS in run 43.

A clean clone of the same commit also passed .ci/run with an empty HOME in
13 minutes 15 seconds and built the same DEF.

The hand-off views of release 1.1 are those of run 40 (``make handoff``),
since the layout is the same.
