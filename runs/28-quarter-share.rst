.. ==========================================================================
.. 28-quarter-share.rst
.. Channel shares raised by a quarter
.. ==========================================================================

Run 28: shares raised by a quarter
==================================

This run is ``make FLOW_DIR=build/f28 global-route`` with 8 threads, as run
27 but with the shares of channels B to D raised by a quarter instead of a
fifth. Channels C and D gained 3.8 um more, channel E lost 7.6 um.

It left 42 gcells over the reserve against run 27's 7, with setup +0.206 ns
and hold +0.065 ns at global routing, and the tightest spot moved into
channel E (116% of what detailed routing can fill, 1.5% of the die above
100%, against 108% and 0.2% in run 27). The fifth of run 27 was kept.
