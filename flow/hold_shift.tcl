# ============================================================================
# hold_shift.tcl
# Hold repair in the shift mode
# ============================================================================

source flow/setup.tcl
source flow/timing.tcl

read_db $flow_dir/hold_func.odb
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# In shift mode scan_clk enters on all three clock ports, so the paths
# between the domains and to the ports are timed for hold against one
# clock. The core_clk tree is about 1.3 ns deeper than the other two, which
# the repair makes up with delay on the data side. Its 0.05 ns margin covers
# the difference between the flow's wire estimates and the extraction.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

stage_settings hold

file mkdir $flow_dir/reports
estimate_parasitics -placement

report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db  $flow_dir/hold.odb
write_def $flow_dir/hold.def

write_timing_figures hold_shift {scan_clk}
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    > $flow_dir/reports/hold_shift_paths.txt
report_design_area
