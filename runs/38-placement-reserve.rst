.. ==========================================================================
.. 38-placement-reserve.rst
.. The global router's track reserve set before global placement
.. ==========================================================================

Run 38: track reserve at placement, failed
==========================================

This run is ``make global-route`` with 8 threads from synthesis, in a
scratch folder, at commit 42142c6 with two changes that are not part of the
flow. The placement stage set the global router's track reserve (Metal2 and
Metal3 30%, Metal4 and Metal5 15%) before global placement, so that the
routes by which the placer judges congestion had the capacity that global
routing has, and the stage ended with the layout tool's routability check
on a copy routed without timing.

Cause looked at
---------------

Run 30's placement stage set the routing layers but not the reserve, so the
placer judged its routes against the full track count, while the gcells
over the reserve (run 30, seven) are each one track over 23 or 22 in the
channels and 15 on a Metal4 edge beside a macro, all with free tracks.

Result
------

The placer's routing estimates moved (top 1% of gcells at 1.259 -> 1.195
of its target at the first look, 1.110 -> 1.072 at the last), and the
placement changed, but the first global route left 13 gcells over the
reserve against run 30's 2, the first repair round 15 and the second 19.
The routability check on the placement reported that the design routes,
with the tightest area at the west end of the label line's macro (107% of
what the detailed router fills with ease), which is not where the
reserve's gcells lie, so it does not foretell them. Setup at global route
+0.280 ns (run 30: +0.175) and hold at fast +0.072 ns (+0.075).

=============================== ========= =========
Item                            Run 30    Run 38
=============================== ========= =========
gcells over, first route        2         13
gcells over, after repair       7         19
setup, core_clk, slow (ns)      +0.175    +0.280
hold, core_clk, fast (ns)       +0.075    +0.072
=============================== ========= =========

The change is not kept. Placement with the reserve moves the few spots
without lowering their count, as padding did in run 34.
