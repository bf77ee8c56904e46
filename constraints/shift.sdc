# ============================================================================
# shift.sdc
# Scan shift mode constraints of hessian_bdet
# ============================================================================

# The flow sets this to 1 once the clock tree exists and then reads the file
# again, so that port budgets follow the built tree.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester clock enters on all three clock ports, so one clock stands on
# all three and the trees carry no scan clock muxes.
create_clock -name scan_clk -period 40.0 [get_ports {core_clk pix_clk hclk}]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the reset synchronizers are bypassed, so the reset ports reach
# every flop directly and the tester controls them
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: every scan flop takes its scan input and every clock gate is
# held open by its test input
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, every port at a quarter of the scan_clk period
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]
set data_in      [all_inputs -no_clocks]

set_input_delay  {*}$scan_outside -max 10.0 $data_in
set_input_delay  {*}$scan_outside -min 0.0  $data_in
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0  [all_outputs]
