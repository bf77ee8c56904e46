.. ==========================================================================
.. 52-labeler-region.rst
.. The labeler held in channel E, failed
.. ==========================================================================

Run 52: labeler held in channel E, failed at placement
======================================================

The RTL of commit 59cb971 was placed with every labeler register, and every
logic cell whose cone reached labeler registers alone (106,033 cells), held
in channel E through global placement by an inclusive region.

Result
------

The labeler filled channel E at 52% and the placer moved the run queue, the
accumulators and morphology's logic out of it, into channels A to D::

    channel A 86.3%   channel B 84.3%   channel C 84.5%   channel D 84.1%
    channel E 52.0%
    FAIL utilization: channel D at 84.1%, over 70%
    setup core_clk -1.318 ns (placed)

The run was stopped after placement, and commit 2049a7b takes the region
out again. Channel E is sized for the labeler with the run queue and the
accumulators beside it, and holding only the labeler leaves their share to
the thin channels.
