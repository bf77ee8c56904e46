# ============================================================================
# place.tcl
# Global and detailed placement with repair
# ============================================================================

source flow/setup.tcl

read_db $flow_dir/floorplan.odb
read_sdc constraints/func.sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

file mkdir $flow_dir/reports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_density 0.70

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Every switching port gets its own buffer next to the pin
buffer_ports

repair_design
repair_timing -setup

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement

write_db  $flow_dir/place.odb
write_def $flow_dir/place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $flow_dir/reports/place_timing.txt
set out    [open $report w]

foreach clock {core_clk pix_clk hclk} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]]
    foreach path $paths {
        puts $out [format "%-10s setup %8.3f ns" $clock [get_property $path slack]]
    }
}

# The thirteen 512x64 read paths end in flops beside the pin edge
foreach macro [get_cells -filter "ref_name == $line_macro"] {
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set paths   [find_timing_paths -path_delay max -through $outputs]
    foreach path $paths {
        puts $out [format "%-48s read %8.3f ns" [get_full_name $macro] [get_property $path slack]]
    }
}
close $out

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 > $flow_dir/reports/place_paths.txt
