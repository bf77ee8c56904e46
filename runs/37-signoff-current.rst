.. ==========================================================================
.. 37-signoff-current.rst
.. make signoff on the release layout at the session's last flow commit
.. ==========================================================================

Run 37: make signoff after the report stage
===========================================

This run is ``make signoff`` with 8 threads at commit 3a91b3d, in the
folder whose stages run 35's change had rebuilt (the release DEF byte for
byte), with nothing else running. It took 61 min 10 s and exited non-zero
for the listed line budget alone.

Result
------

- The sign-off command: SIGNOFF PASS, 31 checks passed (frozen, rebuilt and
  levels not applicable), record 20 of 20 within 2% of run 30, faults 9 of
  9. Setup +0.290 ns (func, slow), hold +0.077 ns (fast), power 228.4 mW, as
  in run 30.
- Own checks: floorplan and scan, clocks, TopMetal2, the report stage (slow
  setup +0.287 ns, fast hold +0.081 ns, as in run 33), X check on RTL and
  netlist, scan shift through all 32 chains, and idle power pass.
- The line budget fails as listed: comb case within the budget, worst case
  1,328.80 and joins case 1,342.42 cycles a line.

The run confirms that the commits after release 1.0 leave its sign-off
figures as they were.
