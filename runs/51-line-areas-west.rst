.. ==========================================================================
.. 51-line-areas-west.rst
.. First flow of the labeler at one beat a cycle, stopped at global route
.. ==========================================================================

Run 51: line areas strung down the west side, stopped at global route
=====================================================================

The RTL of commit 0f857cc went through make signoff in the outline of
3,380 x 2,600 um, with channel E's share at 2,690 for the labeler. The run
was stopped after global routing, which left the routing far over the
reserve and the timing far short, so detailed routing was not started.

Result
------

::

    place          setup core_clk -0.609 ns (141 endpoints)
    hold           setup core_clk slow -0.719 ns, hold fast +0.039 ns
    global route   overflow 2,585 gcells, setup core_clk slow -1.262 ns
                   (834 endpoints), hold fast +0.074 ns

Channels A to E took 62.9 to 66.7% of their free area, and the floorplan and
clock checks passed. The congestion map showed the excess in channel D's west
end, in row D's first gap and along the core's west side. The nets there were
the labeler's: line areas, merge map entries and label states. The placed
DEF holds the line areas' 4,089 registers in a column along the west side,
below x = 400 um, from y = 0 to the top of the core (1,677 of them below
channel D), with the blemish FIFO's 663 beside morphology.

The worst path at global route ran from the pass's new labels into a line
area on the west side, with 2.5 ns of long wire and four delay cells that
hold repair had put in for the clock skew between the two ends::

    u_labeler.u_pass.alloc_label_q[19] -> u_labeler.u_areas.area[193][5]
       1.06 ns and 1.42 ns of wire, 4 x sg13g2_dlygate4sd3_1, slack -1.26 ns

The placed timing (-0.609 ns against run 50's -0.157 ns) also showed the
label pass itself short, on paths from the carried label through the classes
and the split's selects. Commit 59cb971 takes the split's selects out of the
pass's path and tries holding the labeler in channel E (run 52).
