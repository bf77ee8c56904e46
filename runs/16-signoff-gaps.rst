.. ==========================================================================
.. 16-signoff-gaps.rst
.. Sign-off of the layout with wider gaps and balanced trees
.. ==========================================================================

Run 16: sign-off with the wider gaps
====================================

This run is ``make FLOW_DIR=build/flow16 gds`` from run 15's floorplan with 8
threads at commit c3d7fd4 (its routed repair aimed 0.2 ns past setup and
0.08 ns past hold on nominal wires), followed by ``signoff run
signoff/hessian_bdet.toml -D flow=build/flow16 --record -j 8``. The sign-off
run was ended after 40 minutes, during gatesim and routing, when run 19
superseded its layout.

The hold margin of 0.08 ns made the routed repair add 4,668 hold buffers in
the shift pass and 3,688 in the functional one, against a few hundred at
0.05 ns, and the standard-cell area grew from 3.438 to 3.491 mm2.

The following table gives the checks that finished.

============ ========= ==============================================================
Check        Result    Note
============ ========= ==============================================================
lock         pass
design       pass
bench        pass      17 of 17 items
size         pass
placement    pass
structure    pass      seven unread AHB inputs listed
grid         pass
antenna      pass
coverage     pass
crossings    pass      11 of 11
equiv        pass
macros       pass
parasitics   pass
electrical   pass      19 of 19
slack        fail      41 of 42 items
corners      pass
lvs          pass      11 of 11
exceptions   pass
constrained  pass
clocks       pass      16 of 16; the shift-mode port skew row was removed in c3d7fd4
sdc          pass
power        pass
drc          pass      main rules only
ir           pass
============ ========= ==============================================================

The one failing item is below.

::

    fail setup/func/slow_1p08V_125C: -0.1334 ns (at least 0), u_morph.marker_pipe[6]$_DFFE_PP0P_/Q
         to u_morph.u_line_e3.even_beat[10]$_DFFE_PP0P_/D; 1 of 57699 endpoints miss

Diagnosis. The flow read +0.189 ns on this path with its nominal
extraction. Sign-off notes that the kit's rules are nominal only and takes
the slow corner's capacitance 12% over them and the fast corner's 12% under,
so a path with long wires loses more than any fixed margin on nominal wires
can be trusted to cover. Run 19 extracts each corner with rules scaled the
same way and repairs setup on the slow corner's wires and hold on the fast
corner's.

Not finished: gatesim, routing, mutants, rtl, goals and record.
