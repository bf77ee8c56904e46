.. ==========================================================================
.. 50-one-beat-placement.rst
.. First placement of the labeler at one beat a cycle
.. ==========================================================================

Run 50: first placement of the labeler at one beat a cycle
==========================================================

The labeler of commit 8eb53b1 takes every beat in one cycle (hessian_bdet
specification, section 3.1). Its first synthesis and placement set the
outline. The run used a trial outline of 3,354 x 2,580 um from the
synthesized area and channel E's share raised from 1,960 to 2,690 for the
labeler's growth::

    make synth FLOW_DIR=build/flow2 THREADS=8
    make place FLOW_DIR=build/flow2 DIE_WIDTH=3354 DIE_HEIGHT=2580 THREADS=8

Synthesis took 30 s and placement 3 min 11 s.

Result
------

The figures before and after are listed below. Run 46 is the final layout of
release 1.2.

+-------------------------------------------+----------------+----------------+
| Figure                                    | Run 46         | Run 50         |
+===========================================+================+================+
| Cells after synthesis                     | 155,085        | 199,037        |
+-------------------------------------------+----------------+----------------+
| Flops                                     | 28,384         | 32,702         |
+-------------------------------------------+----------------+----------------+
| Placed cells after repair (um2)           | 3,084,634      | 3,888,872      |
|                                           | (run 17)       |                |
+-------------------------------------------+----------------+----------------+
| Utilization of the free core              | 62.3%          | 63.3% (trial   |
|                                           |                | outline)       |
+-------------------------------------------+----------------+----------------+
| Channel E utilization                     | 66.1%          | 66.5%          |
+-------------------------------------------+----------------+----------------+
| Placed setup, core_clk, slow              | \-             | -0.157 ns, 27  |
|                                           |                | endpoints      |
+-------------------------------------------+----------------+----------------+

The other channels took 61.7 to 67.1%, and the floorplan check passed. The
placed timing missed by 0.157 ns, 2% of the period, on 27 endpoints, all
from the upper window's beat registers through the label pass to its
absorbed labels::

    -0.157  11.848  151  u_labeler.u_window -> u_labeler.u_pass
    -0.052  -0.052    1  u_labeler.u_events -> u_labeler.u_state
    -0.017   0.853    7  u_labeler.u_pass -> u_labeler.u_pass

The latest path ran through the pass's class logic and then a chain that
packed the absorbed labels into four slots in order. Commit 0f857cc gives
the two merges and the two joins fixed slots, which removes that chain.

Outline
-------

The outline follows from the placed area at 62% (specification, section
6.1): 3,888,872 / 0.62 + 2,377,549 = 8,649,923 um2 of core, which a 1.3:1
die of 3,380 x 2,600 um gives (8,648,012 um2 of core, 62.0% of its free
core). That is 8,788,000 um2 against the die area goal of 7,475,000 um2,
which stays open with its figure.
