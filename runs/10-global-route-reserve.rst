.. ==========================================================================
.. 10-global-route-reserve.rst
.. Smaller track reserve on the upper routing layers
.. ==========================================================================

Run 10: track reserve of the upper layers
=========================================

This run is ``make ci-flow`` and ``make gds`` at commit 1ed9c4a in a clean
clone with an empty home folder and 8 threads. The flow took 511 s through
the routed repair and every check, and the GDS merge 20 s more.

Cause
-----

In run 09, global routing left 3,604 gcells over the capacity that its 30%
track reserve leaves, in both vertical gaps of rows B to D and at the
channel mouths beside them. The gaps hold few cells, so the crowding is
north-south wire, which passes the macro rows on Metal2 and Metal4 in the
gaps alone. The detours round it cost up to 0.435 ns of setup on the global
route. Two trials on run 09's held database told the causes apart.

======================================== ========== ================
Trial                                    Overflow   core_clk setup
======================================== ========== ================
30% reserve on Metal2 to Metal5          3,604      -0.435
the same, clock nets without their rule  3,215      -0.463
30% on Metal2 and Metal3, 15% above      775        +0.096
======================================== ========== ================

The wide spacing of the clock trunks is not the cause. The reserve is
there for pin access and its vias, which crowd the lower layers next to
the cells, while Metal4 and Metal5 carry the long wires.

Fix
---

Metal4 and Metal5 keep 15% of their tracks in reserve, Metal2 and Metal3
keep 30%. The following table gives the figures of the flow after the
change, functional mode, setup at slow and hold at fast (ns).

================== ============== ============== ==============
Figure             Global route   Route          Routed repair
================== ============== ============== ==============
core_clk setup     +0.096         +0.183         +0.183
pix_clk setup      +3.187         +3.123         +3.123
hclk setup         +5.863         +5.875         +5.875
core_clk hold      +0.067         +0.061         +0.061
pix_clk hold       +0.082         +0.091         +0.091
hclk hold          +0.080         +0.159         +0.159
Overflow (gcells)  775            \-             \-
Router violations  \-             0              0
Unrouted nets      \-             0              0
Antenna faults     0              0              0
================== ============== ============== ==============

The router went from 7,613 violations to none, and the routed repair found
nothing to repair. The wire is 12.66 m long, 2.77 m on Metal2, 3.96 m on
Metal3, 3.07 m on Metal4 and 2.86 m on Metal5. The SRAM inputs keep their
extra 0.1 ns of hold with 0.051 ns to spare.

On the final layout core_clk's insertion is 2.357 to 2.634 ns in morph,
2.337 to 2.619 in label, 2.330 to 2.429 in accum and 2.423 to 2.600 in
control, 0.304 ns of skew across the domain. pix_clk is at 1.146 to
1.175 ns and hclk at 1.111 to 1.132 ns. Macros are clocked 0.087 to 0.210
ns ahead of their capture flops. The layout has 196,284 instances, 178,569
fill cells and 3.419 mm2 of standard cells, and its GDS has every cell
filled.

Left open: 775 gcells stay over the reserved capacity, most in the eastern
gap of row D and at the mouths of channels B and C beside the gaps. None
is over the full track count. Removing them needs wider gaps or fewer
north-south nets, which is a floorplan change.
