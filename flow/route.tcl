# ============================================================================
# route.tcl
# Fill, detailed routing and the routed timing
# ============================================================================

source flow/setup.tcl
source flow/timing.tcl
source flow/clock_report.tcl

read_db $flow_dir/global_route.odb
source $rc_script
set_dont_use $dont_use_cells

set ::clock_tree_built 1
read_sdc constraints/func.sdc

stage_settings route

file mkdir $flow_dir/reports
set_routing_layers -signal $signal_layers -clock $signal_layers
read_guides $flow_dir/global_route.guide

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells alone: the kit's decap cells break its Metal1 spacing rule
# (M1.b) beside some cells. Filling ahead of routing keeps them clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $flow_dir/reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

write_db  $flow_dir/route.odb
write_def $flow_dir/final.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Nets with pins on two or more instances or ports and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

check_antennas -report_file $flow_dir/reports/route_antenna.txt
set antennas [ant::antenna_violation_count]

# The nominal extraction is the shift mode's hold repair's start. The
# figures take each corner's rules, as the routed repair and sign-off do: on
# the nominal rules run 53's routed layout read setup 0.24 ns better than
# the repair found it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/route.spef
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $flow_dir/rules/$corner.rules
    write_spef $flow_dir/route_$corner.spef
    read_spef -corner $corner $flow_dir/route_$corner.spef
}
set_case_analysis 0 [get_ports scan_en]
write_timing_figures route
write_clock_report $flow_dir/reports/route_clocks.txt

set figures [open $flow_dir/reports/route_figures.txt a]
puts $figures [format "%-28s %d" router_violations $violations]
puts $figures [format "%-28s %d" unrouted_nets $unrouted]
puts $figures [format "%-28s %d" antenna_violations $antennas]
close $figures

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    > $flow_dir/reports/route_paths.txt
report_design_area
