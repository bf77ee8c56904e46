.. ==========================================================================
.. 12-signoff-whole.rst
.. First whole run of the sign-off command
.. ==========================================================================

Run 12: the sign-off command on the final layout
================================================

This run is ``make gds`` followed by ``signoff run signoff/hessian_bdet.toml
-j 8`` at commit 2e261fd, whose RTL and flow are those of run 11. An earlier
attempt at commit d45d398 was ended by the machine's memory limit while
three DRC runs left over from another sign-off call were still working; it
showed two configuration faults, 1,251 crossings without an entry and seven
unread AHB inputs, which commits d45d398 and 2e261fd list with their
reasons.

The following table gives the checks that finished within the session.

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
crossings    pass      11 of 11; the shift mode was not searched
equiv        pass      scan_en and scan_mode held at 0
electrical   pass
parasitics   pass
corners      pass
constrained  pass
exceptions   pass
sdc          pass
power        pass      activity without cell delays, so no glitch power
lvs          pass      the SRAMs are black boxes
macros       pass
drc          pass      main rules only; the kit's extra rules and density not run
ir           pass      0.12% on VDD and 0.11% on VSS, fed at all 62 pin shapes
gatesim      pass      24 of 24 items, synthesized and final netlists
slack        fail      37 of 42 items
clocks       fail      15 of 16 items
============ ========= ==============================================================

The failing items are listed below, from the command's report.

::

    fail setup/func/slow_1p08V_125C: -0.053133 ns, u_run_queue.read_address[7]$_DFF_P_/Q
         to u_labeler.u_walker.word_hold[25]$_DFF_P_/D; 1 of 57698 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.88189 ns, u_input_stage.u_pix_fifo.storage[7][20]$_DFFE_PP_/Q
         to u_input_stage.u_masker.in_data[20]$_DFFE_PN0P_/D; 21 of 56606 endpoints miss
    fail hold/shift/typ_1p20V_25C: -0.64678 ns, 23 of 56606 endpoints miss
    fail removal/shift/fast_1p32V_m40C: -0.022471 ns, pix_rst_n
         to u_clock_ctrl.u_pix_rst_core.stage[1]$_DFF_PN0_/RESET_B; 2 of 10745 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.49686 ns, 26 of 56606 endpoints miss
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.3154 ns (at most 1.2),
         u_regs.status_q[46]$_DFFE_PN0P_/CLK at 1.147, mean 2.462

Diagnosis. All but one miss are in the shift mode, where scan_clk enters all
three clock ports. The core_clk tree is about 1.3 ns deeper than those of
pix_clk and hclk, so crossings from the pixel FIFO into the masker race the
capture clock, and the registers at the ports spread beyond the port skew
bound. The repair after routing works in the functional mode only. The
functional setup miss is on a run queue read, where sign-off's slow-corner
wires are slower than the flow's extraction by more than the routed
repair's 0.05 ns margin.

Next fixes: a shift-mode hold pass in the routed repair, a larger setup
margin there, and balancing the pix_clk and hclk trees towards core_clk's
insertion in the shift mode. Each miss stands in signoff/pending.

Not finished in this session: rtl, mutants, goals and record; the session
ended the run after gatesim. The
macro area goal is expected to fail on the limit's own figure, as
signoff/pending says.
