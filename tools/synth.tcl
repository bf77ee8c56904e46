# ============================================================================
# synth.tcl
# gatesyn script for hessian_bdet
# ============================================================================
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_flow [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $kit_flow/platforms/ihp-sg13g2
set threads $::env(THREADS)
set top     hessian_bdet

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first library sets the units. The cells'
# Liberty is the kit flow's copy, which sign-off times with; the kit's own is
# a later revision that reads the labeler's paths up to 0.28 ns slower.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Wires are estimated from the layers; without the LEFs the library's wire
# load model more than doubles the area of a block this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef       $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef       $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef       $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Scan flops come in by swap after the floorplan, clock gates only where the
# RTL places them, and delay cells only from hold repair.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers stay as written, with their own polarity, so that the netlist
# pairs with the RTL register for register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# The label pass's loop (upper window, label pass, merge map, label supply)
# sets the cycle. The estimate of the layout that synthesis builds to read
# run 53's loop 0.6 ns faster than sign-off did, so the paths into the
# labeler are built with 0.9 ns in hand, and at the high effort, which
# searches longer on such deep logic: on run 53's RTL the estimate's slack
# on them rose by 0.65 ns for 0.5% more cells.
set_path_margin -to [get_cells u_labeler.*] 0.9

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

report_results
report_cell_usage
report_wns
report_checks -path_count 10 -group_path_count 3
