# ============================================================================
# hold.tcl
# Hold repair at both corners after the clock trees
# ============================================================================

source flow/setup.tcl
source flow/timing.tcl

read_db $flow_dir/cts.odb
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# Port budgets follow the built tree, so the constraints are read with
# propagated clocks. scan_en stays free, so that shift paths get hold repair.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

stage_settings hold

file mkdir $flow_dir/reports
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM hold margin
# ----------------------------------------------------------------------------

set macro_clock_pins [set_sram_hold_margin]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

report_worst_slack -min
report_tns -min

# Hold repair keeps setup slack where it has any, so no setup pass follows
repair_timing -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $flow_dir/hold_func.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Figures with the constraints alone, the SRAM margin left out, and the
# SRAM inputs' own hold slack with it
set_case_analysis 0 [get_ports scan_en]
set sram_hold [sram_hold_slack]
unset_clock_uncertainty -hold $macro_clock_pins
write_timing_figures hold

set figures [open $flow_dir/reports/hold_figures.txt a]
puts $figures [format "%-28s %s" hold_sram_margin_fast $sram_hold]
close $figures

report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    > $flow_dir/reports/hold_paths.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    > $flow_dir/reports/hold_setup_paths.txt
report_design_area
