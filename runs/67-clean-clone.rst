.. ==========================================================================
.. 67-clean-clone.rst
.. Clean clone of commit 9c35bf4 through CI and the GDS merge
.. ==========================================================================

Run 67: clean clone of commit 9c35bf4
=====================================

Run 66 redid only the routed repair and the GDS merge in a build folder
whose earlier stages were kept. This run rebuilds the layout from nothing:
a clean clone of commit 9c35bf4 with an empty build folder ran .ci/run
with an empty HOME at the default 8 threads, and then ``make gds`` in the
same folder. The kit's extra and density rules ran beside it on run 66's
GDS (run 68), and CI took 50 minutes.

.ci/run ended with exit status 0. Its lines::

    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    floorplan check: PASS
    pending check: PASS
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed
    PASS  equiv        6 of 6 items passed
    setup_core_clk_slow          0.024
    hold_core_clk_fast           0.081

The lock check was not applicable there, since the clone has no lock
folder beside it; the sign-off command compares the lock only in the
project's own checkout.

The clone's final DEF equals run 66's byte for byte (MD5
ef032c1fd41f47732e826f6c01d1a376). Its GDS differs from run 66's only in
the date fields of the library and cell headers: with those fields set to
zero, both files give the MD5 b044720060c1775966d0b9af87b92014. The
signed-off layout is therefore rebuilt from a clean checkout of this
commit, through the flow that CI runs and the GDS merge.

No whole sign-off run was made on the clone, and no release run.
