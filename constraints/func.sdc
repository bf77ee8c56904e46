# ============================================================================
# func.sdc
# Functional mode constraints of hessian_bdet
# ============================================================================

# The flow sets this to 1 once the clock tree exists and then reads the file
# again, so that port budgets follow the built tree.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 7.692 [get_ports core_clk]
create_clock -name pix_clk  -period 10.0  [get_ports pix_clk]
create_clock -name hclk     -period 20.0  [get_ports hclk]

# Setup at 3% of each period
set_clock_uncertainty -setup 0.231 [get_clocks core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold  0.050 [all_clocks]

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

# Functional mode: the reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: scan flops and the clock gates' test inputs take their
# functional data and enables
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Camera receiver on pix_clk
set pix_outside  [at_mean_arrival pix_clk]
set camera_in    [get_ports {cam_pix_data[*] cam_pix_valid cam_run_data[*] cam_run_valid}]
set camera_out   [get_ports {cam_pix_ready cam_run_ready}]

set_input_delay  {*}$pix_outside -max 4.5 $camera_in
set_input_delay  {*}$pix_outside -min 0.0 $camera_in
set_output_delay {*}$pix_outside -max 4.5 $camera_out
set_output_delay {*}$pix_outside -min 0.0 $camera_out

# Records on core_clk
set core_outside [at_mean_arrival core_clk]
set record_in    [get_ports rec_ready]
set record_out   [get_ports {rec_data[*] rec_valid}]

set_input_delay  {*}$core_outside -max 3.5 $record_in
set_input_delay  {*}$core_outside -min 0.0 $record_in
set_output_delay {*}$core_outside -max 3.5 $record_out
set_output_delay {*}$core_outside -min 0.0 $record_out

# AHB-Lite on hclk. ahb_hresetn is released synchronously by the bus, so it
# is an ordinary AHB input.
set hclk_outside [at_mean_arrival hclk]
set ahb_in       [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                             ahb_hwdata[*] ahb_hready ahb_hresetn}]
set ahb_out      [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set_input_delay  {*}$hclk_outside -max 10.0 $ahb_in
set_input_delay  {*}$hclk_outside -min 0.0  $ahb_in
set_output_delay {*}$hclk_outside -max 10.0 $ahb_out
set_output_delay {*}$hclk_outside -min 0.0  $ahb_out

# Test ports at a quarter of the period of their chain's clock. Chains 0 to
# 28 are core_clk chains, 29 and 30 the pix_clk chains and 31 the hclk chain.
set test_core    {scan_mode scan_en}
for {set chain 0} {$chain < 29} {incr chain} {
    lappend test_core "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set test_pixel   {scan_in[29] scan_out[29] scan_in[30] scan_out[30]}
set test_bus     {scan_in[31] scan_out[31]}

foreach {names outside quarter} [list \
        $test_core  $core_outside 1.923 \
        $test_pixel $pix_outside  2.500 \
        $test_bus   $hclk_outside 5.000] {
    set inputs  [get_ports -quiet $names -filter "direction == input"]
    set outputs [get_ports -quiet $names -filter "direction == output"]
    set_input_delay  {*}$outside -max $quarter $inputs
    set_input_delay  {*}$outside -min 0.0      $inputs
    set_output_delay {*}$outside -max $quarter $outputs
    set_output_delay {*}$outside -min 0.0      $outputs
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Pixel and run FIFO write pointers (Gray coded) and the core reset
# synchronizer in pix_clk: each bit must settle within one core_clk period,
# so that no pointer skips a value. Clock latency has no meaning between
# unrelated clocks.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]

# FIFO read pointers back to the write side, bounded as above
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]

# Configuration request and held data into the core. The data is stable for
# the whole handshake, so one core_clk period bounds its skew.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]

# Status snapshot and acknowledge back to the bus side, bounded as above
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# Hold between unrelated clocks is covered by the synchronizers
set_false_path -hold -from [get_clocks pix_clk]  -to [get_clocks core_clk]

# Hold between unrelated clocks is covered by the synchronizers
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

# Hold between unrelated clocks is covered by the synchronizers
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks core_clk]

# Hold between unrelated clocks is covered by the synchronizers
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# pix_rst_n and core_rst_n assert asynchronously and are released through
# two-flop synchronizers, so the assertion need only reach every synchronizer
# within one core_clk period. The zero delay on core_clk only gives the bound
# a start, so that it also covers the reset status synchronizer in hclk.
set_input_delay 0.0 -clock core_clk [get_ports {pix_rst_n core_rst_n}]
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {pix_rst_n core_rst_n}]

# The release is resynchronized, so the raw ports carry no hold check
set_false_path -hold -from [get_ports {pix_rst_n core_rst_n}]
