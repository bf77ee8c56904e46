.. ==========================================================================
.. 48-release-1-2.rst
.. Release run of release 1.2 from a clean clone
.. ==========================================================================

Run 48: release 1.2, SIGNOFF PASS
=================================

This run is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit e51b5a1 with an empty build folder (a link to a folder outside the
clone), at the flow's 8 threads. It rebuilt the flow from synthesis and
ran the whole sign-off command and the project's own checks, in 75 minutes
39 seconds, with no other run on the machine.

Result
------

- Sign-off: SIGNOFF PASS, 30 checks passed, the record check among them
  (20 of 20 figures as run 46 recorded them); not applicable: frozen,
  rebuilt, levels, and lock, since the clone has no locked limits beside
  it. The lock check passed on the same limits file in run 46.
- Layout: the final DEF equals run 46's byte for byte (MD5
  e7fa1196c6a19a2868760edc91418bee), and the GDS equals run 46's but for
  the dates in its library and cell headers (the same MD5 with those dates
  cleared). The figures are run 46's: setup +0.216 ns (functional, slow),
  hold +0.076 ns (functional, fast) and +0.057 ns (shift, fast), IR drop
  0.403% on VDD and 0.304% on VSS.
- Report stage: setup +0.223 ns at slow and +3.164 ns at fast, hold
  +0.077 ns at fast on core_clk, as in run 46.
- Own checks: floorplan and scan, clocks, layers, reset X check on the RTL
  and the netlist, scan shift through all 32 chains and idle power (11.16%,
  14.01 against 125.48 mW) pass; the line budget fails as listed (comb
  1,025.09, worst 1,328.80 and joins 1,342.42 cycles a line).
- The kit's extra DRC rules were not run (the command leaves them out of a
  release over 10,000 cells); they passed on run 46's GDS in run 47, which
  equals this one but for its dates.

The hand-off views of release 1.2 are those of run 46 (``make handoff``,
integration notes), since the layout is the same.
