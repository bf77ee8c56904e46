# ============================================================================
# global_route.tcl
# Global routing, timing on its wires and antenna repair
# ============================================================================

source flow/setup.tcl
source flow/timing.tcl

read_db $flow_dir/hold.odb
source $rc_script
set_dont_use $dont_use_cells

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

stage_settings global_route

file mkdir $flow_dir/reports

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Metal1 only reaches the cells' pins. Metal5 shares its tracks with the
# grid's straps, and TopMetal1 and TopMetal2 carry no signal.
set_routing_layers -signal $signal_layers -clock $signal_layers

# Part of each layer's tracks is held back for the detailed router. Pin
# access and its vias crowd Metal2 and Metal3 next to the cells, which keep
# 30%. Metal4 and Metal5 carry the long wires over the channels and
# macros and keep 15%, since at 30% the vertical gaps between the macros
# overflowed by over 3,600 gcells and the detours cost 0.4 ns of setup.
foreach {layer reserve} {Metal2 0.30 Metal3 0.30 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $reserve
}

# The router writes the congestion report only when gcells are over the
# reserve, so each route starts without the last one's report.
set congestion_report $flow_dir/reports/global_route_congestion.rpt
file delete -force $congestion_report

global_route -allow_congestion -verbose \
    -congestion_report_file $congestion_report

# ----------------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------------

# Setup is repaired in the functional mode and hold with scan_en free, so
# that shift paths keep their hold repair. Rerouted nets detour round
# crowded gcells, so a second round mends what the first cost, and setup
# is repaired to 0.4 ns: in run 53 detailed routing and the slow corner's
# extraction took 0.37 ns from the global routes' estimate.
set macro_clock_pins [set_sram_hold_margin]

foreach round {1 2} {
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min

    global_route -start_incremental
    set_case_analysis 0 [get_ports scan_en]
    repair_design
    repair_timing -setup -setup_margin 0.4
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold
    detailed_placement
    file delete -force $congestion_report
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $congestion_report
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $flow_dir/reports/global_route_antenna.txt

estimate_parasitics -global_routing

write_db  $flow_dir/global_route.odb
write_def $flow_dir/global_route.def
write_guides $flow_dir/global_route.guide

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

unset_clock_uncertainty -hold $macro_clock_pins
set_case_analysis 0 [get_ports scan_en]
write_timing_figures global_route

# Overflow from the last congestion report: one entry per gcell whose usage
# passes the capacity left after the reserve above. Without a report the
# last route left no gcell over; an empty report then stands for it.
set overflow 0
if {![file exists $congestion_report]} {
    puts "global route: no gcell over the reserve, so no congestion report"
    close [open $congestion_report w]
}
set report [open $congestion_report]
foreach line [split [read $report] \n] {
    if {[string match "*violation type*" $line]} {
        incr overflow
    }
}
close $report
set figures [open $flow_dir/reports/global_route_figures.txt a]
puts $figures [format "%-28s %d" overflow $overflow]
puts $figures [format "%-28s %d" antenna_violations [ant::antenna_violation_count]]
close $figures

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    > $flow_dir/reports/global_route_paths.txt
report_design_area
