.. ==========================================================================
.. 25-table-capture-flops.rst
.. Equivalence table's read data register held at its pins
.. ==========================================================================

Run 25: capture flops of the equivalence table
==============================================

This run is ``make FLOW_DIR=build/ru3 global-route`` with 8 threads on the
netlist and floorplan of run 21, with the placement script of run 21 and
the change below alone.

Cause
-----

The clock check of run 21's netlist found 13 macro leads of 14. The
labeler's table read register takes 24 DOUT bits of equiv_table, one flop
a bit, straight from the macro, but placement repair put buffers on those
wires (max_cap and rebuffer cells), so the clock stage found no flop on a
DOUT net of that macro. The macro's clock then stayed in the tree as an
ordinary sink, and its lead over the capture flops was not measured.

Fix
---

The placement script holds the flops that take one DOUT bit alone at their
pins through global placement. It did so for the 512x64 macros only, and
now does it for equiv_table too: 856 flops in all, 24 of them the table's,
in the two rows below its keep-out.

Result
------

The table is clocked from the parent of its capture flops' leaf and its
lead is measured (0.122 ns). The clock check still fails, on line_d5,
which this tree clocks 0.026 ns after its capture flops:

::

    pass u_labeler.u_equiv_table A_CLK lead ns           0.122 >=    0.000
    FAIL u_morph.u_line_d5.u_sram A_CLK lead ns         -0.026 >=    0.000
    clock check: FAIL

Runs 23 and 24 carried the same change: the check passed in run 23
(equiv_table 0.139 ns) and failed in run 24 on line_d3 (-0.050 ns). A
512x64 lead is not held by construction where the parent's other branch
is faster than the macro's own wire, and that stays open.

The 24 flops also moved the placement of the morphology: dilation row 0 and
erosion row 0 now lie across the eastern gap mouths of channels B and D,
the case of run 21, and global routing leaves 447 gcells over the reserve.

=============================== ========= =========
Item                            Run 21    Run 25
=============================== ========= =========
macro leads found               13        14
gcells over the reserve         242       447
channels B, C, D                112/0/60  193/8/182
setup, core_clk, slow (ns)      +0.118    +0.140
hold, core_clk, fast (ns)       +0.069    +0.074
utilization, free core (%)      62.4      62.3
=============================== ========= =========
