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

# scan_en stays free in layout, so that repair builds its buffer tree and
# times the shift paths for hold. Sign-off holds it per mode.
unset_case_analysis [get_ports scan_en]

stage_settings place

file mkdir $flow_dir/reports

# ----------------------------------------------------------------------------
# Read capture flops
# ----------------------------------------------------------------------------

# A 512x64 read leaves a few hundred ps for wire, so each flop that takes a
# DOUT bit alone stands right under its pin, in the two rows below the
# keep-out, even bits in the upper row. They are held there through global
# placement, before it can buffer the long wires to where their loads pull.
# The equivalence table's read data register gets the same, so that its
# macro is clocked with its capture flops.
set block       [ord::get_db_block]
set dbu         [$block getDefUnits]
set site_width  [expr {round(0.48 * $dbu)}]
set row_height  [expr {round(3.78 * $dbu)}]
set keep_out    [expr {round(8.0 * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
set capture_flops {}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $line_macro && ![string match *u_equiv_table.* [$inst getName]]} continue

    set limit     [expr {[[$inst getBBox] yMin] - $keep_out}]
    set upper_row [expr {($limit - $core_bottom) / $row_height - 1}]
    set pins      {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {$flop ne $inst && [string match *dfrbp* [[$flop getMaster] getName]]} {
                lappend pins [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] $flop]
            }
        }
    }

    set row_end [dict create 0 0 1 0]
    set index   0
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin pin_x flop
        set row   [expr {$index % 2}]
        set width [[$flop getMaster] getWidth]
        set x     [expr {($pin_x - $width / 2) / $site_width * $site_width}]
        set x     [expr {max($x, [dict get $row_end $row])}]
        set row_index [expr {$upper_row - $row}]

        $flop setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
        $flop setLocation $x [expr {$core_bottom + $row_index * $row_height}]
        $flop setPlacementStatus FIRM
        dict set row_end $row [expr {$x + $width}]
        lappend capture_flops $flop
        incr index
    }
}
puts "read capture flops at their pins: [llength $capture_flops]"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_density 0.70

global_placement -timing_driven -density $place_density

foreach flop $capture_flops {
    $flop setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired to a margin that covers what the later stages took from
# the label pass's loop in run 53, all on the Liberty that sign-off reads:
# the clock trees 0.23 ns, the global routes 0.34 ns, and routing with the
# slow corner's extraction 0.37 ns. The repair goes as far as it can reach;
# only the labeler's paths lie this close to the period.
set place_setup_margin 0.9

estimate_parasitics -placement

# Every switching port gets its own buffer next to the pin
buffer_ports

repair_design
repair_timing -setup -setup_margin $place_setup_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement

# Legalization moves cells up to about 130 um out of crowded spots, which
# broke a few morphology paths by over 2 ns: repair once more and legalize
# the few cells that this changes.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement

write_db      $flow_dir/place.odb
write_def     $flow_dir/place.def
write_verilog $flow_dir/place.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set out [open $flow_dir/reports/place_timing.txt w]

# Worst setup slack and failing endpoints by capturing clock
puts $out [format "%-10s %10s %10s %10s" clock "wns ns" "tns ns" failing]
foreach clock {core_clk pix_clk hclk} {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -slack_max 0.0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
    }
    puts $out [format "%-10s %10.3f %10.3f %10d" $clock $worst $total $failing]
}

# Read paths of every macro; the 512x64 reads have the least margin
puts $out ""
puts $out [format "%-48s %10s  %s" macro "slack ns" endpoint]
foreach master [list $line_macro $table_macro] {
    foreach macro [get_cells -filter "ref_name == $master"] {
        set outputs [get_pins -of_objects $macro -filter "direction == output"]
        foreach path [find_timing_paths -path_delay max -through $outputs] {
            puts $out [format "%-48s %10.3f  %s" [get_full_name $macro] [get_property $path slack] \
                           [get_full_name [get_property $path endpoint]]]
        }
    }
}
# Paths that fail or come within 0.25 ns of it, by the units of their ends,
# worst first
set classes [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0.25 -group_path_count 1000000 -endpoint_path_count 1] {
    set ends {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set name [string map {\\ {}} [get_full_name $pin]]
        regexp {^(u_morph\.(g_dilate|g_erode|u_line_[de])|u_[a-z_]+\.u_[a-z_0-9]+|u_[a-z_]+)} $name name
        lappend ends $name
    }
    set key   [join $ends " -> "]
    set slack [get_property $path slack]
    if {![dict exists $classes $key]} {
        dict set classes $key [list $slack 0.0 0]
    }
    lassign [dict get $classes $key] worst total count
    dict set classes $key [list [expr {min($worst, $slack)}] [expr {$total + $slack}] [incr count]]
}
puts $out ""
puts $out [format "%10s %10s %8s  %s" "worst ns" "total ns" endpoints "start -> end"]
foreach {key figures} [lsort -stride 2 -index {1 0} -real [dict get $classes]] {
    lassign $figures worst total count
    puts $out [format "%10.3f %10.3f %8d  %s" $worst $total $count $key]
}
close $out

# ----------------------------------------------------------------------------
# Figures for the pending check
# ----------------------------------------------------------------------------

set figures [open $flow_dir/reports/place_figures.txt w]

# Worst setup slack by capturing clock
foreach clock {core_clk pix_clk hclk} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst ne ""} {
        set worst [format %.3f $worst]
    } else {
        set worst none
    }
    puts $figures [format "%-28s %s" setup_$clock $worst]
}

# Untimed data pins and output ports
check_setup -verbose -unconstrained_endpoints > $flow_dir/reports/place_unconstrained.txt
set listing [read [open $flow_dir/reports/place_unconstrained.txt]]
set unconstrained 0
if {[string trim $listing] ne "" &&
    ![regexp {There (?:is|are) (\d+) unconstrained endpoint} $listing -> unconstrained]} {
    error "unread check_setup report"
}
puts $figures [format "%-28s %d" unconstrained_endpoints $unconstrained]

# Macros outside the core, off the 5 nm grid or on one another
set core    [$block getCoreArea]
set macros  [lsearch -all -inline -exact -index 0 [lmap inst [$block getInsts] {list [[$inst getMaster] getType] $inst}] BLOCK]
set illegal 0
foreach entry $macros {
    set box [[lindex $entry 1] getBBox]
    set bad [expr {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                   [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
                   [$box xMin] % 5 || [$box yMin] % 5}]
    foreach other $macros {
        set other_box [[lindex $other 1] getBBox]
        if {$other ne $entry &&
            min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
            min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
            set bad 1
        }
    }
    incr illegal $bad
}
puts $figures [format "%-28s %d" illegal_macros $illegal]

# Supply pins of cells and macros on no net
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
puts $figures [format "%-28s %d" unconnected_supply_pins $open_supply]
close $figures

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 > $flow_dir/reports/place_paths.txt
