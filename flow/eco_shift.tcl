# ============================================================================
# eco_shift.tcl
# Shift-mode hold repair on the routed layout
# ============================================================================

source flow/setup.tcl
source flow/timing.tcl

read_db $flow_dir/route.odb
source $rc_script
set_dont_use $dont_use_cells

# The stages after placement repair in the functional mode, so the shift
# paths get one more hold pass on extracted wires here, ahead of the
# functional repair. Its 0.05 ns margin is that of the hold stage.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_routing_layers -signal $signal_layers -clock $signal_layers

# Hold is repaired on the fast corner's wires (see eco.tcl)
set slow_rules $flow_dir/rules/slow.rules
set fast_rules $flow_dir/rules/fast.rules
if {![file exists $fast_rules]} {
    error "no extraction rules $fast_rules"
}
stage_settings eco
if {![info exists eco_shift_repair]} {
    error "no shift-mode routed repair is set for this layout tool"
}

file mkdir $flow_dir/reports
read_spef -corner slow $flow_dir/route.spef
read_spef -corner fast $flow_dir/route.spef

report_worst_slack -min
report_tns -min

remove_fillers
{*}$eco_shift_repair
check_placement -verbose

write_db $flow_dir/eco_shift.odb
write_timing_figures eco_shift {scan_clk}
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    > $flow_dir/reports/eco_shift_paths.txt
