# ============================================================================
# report.tcl
# Timing of the repaired layout as sign-off takes it, one corner a session
# ============================================================================
#
# The repair stages time the layout with the kit's cell Liberty (revision
# 0.1.4, in libs.ref) and with the via resistance that the flow's wire
# estimates set (a tenth of the technology LEF's). Sign-off times the cells
# with the kit flow's copy of the Liberty (revision 0.1.3), extracts with the
# technology LEF's cut resistances, and scales all capacitance 12% up at the
# slow corner and down at the fast one. This stage reads the repaired layout
# once for each corner in that way, so that its figures compare with
# sign-off's, and leaves the layout as it is.

set flow_dir $::env(FLOW_DIR)
set corner   $::env(REPORT_CORNER)
set top      hessian_bdet

set_thread_count $::env(THREADS)

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_flow  [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform  $kit_flow/platforms/ihp-sg13g2

set line_macro  RM_IHPSG13_1P_512x64_c2_bm_bist
set table_macro RM_IHPSG13_2P_256x32_c2_bm_bist

switch -- $corner {
    slow {
        set cell_corner  slow_1p08V_125C
        set macro_corner slow_1p08V_125C
    }
    fast {
        set cell_corner  fast_1p32V_m40C
        set macro_corner fast_1p32V_m55C
    }
    default {
        error "REPORT_CORNER is slow or fast, not '$corner'"
    }
}

# ----------------------------------------------------------------------------
# Libraries: the kit flow's cells, the kit's SRAM views
# ----------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${line_macro}_$macro_corner.lib
read_liberty $kit/sg13g2_sram/lib/${table_macro}_$macro_corner.lib

read_db $flow_dir/eco.odb

# ----------------------------------------------------------------------------
# Cut resistance from the technology LEF
# ----------------------------------------------------------------------------

# The repair sessions load the flow's wire estimates, which set each via to a
# tenth of the LEF's resistance, and the database keeps that. Each cut
# layer's RESISTANCE line in the technology LEF is read back here; a cut
# layer without one stops the run.
set tech_lef $platform/lef/sg13g2_tech.lef
set source   [open $tech_lef]
set layer    ""
set cuts     {}
set kind     ""
while {[gets $source line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set kind  ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
        set kind $type
    } elseif {$layer ne "" && $kind eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cuts $layer $ohms
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
        set layer ""
    }
}
close $source

set tech [ord::get_db_tech]
foreach cut_layer [$tech getLayers] {
    if {[$cut_layer getType] ne "CUT"} continue
    set name [$cut_layer getName]
    if {![dict exists $cuts $name]} {
        error "$tech_lef gives no RESISTANCE for cut layer $name"
    }
    $cut_layer setResistance [dict get $cuts $name]
    puts [format "report: cut layer %-8s %6.2f ohm" $name [dict get $cuts $name]]
}

# ----------------------------------------------------------------------------
# Extraction of this corner
# ----------------------------------------------------------------------------

# The corner rules are those of the repair stage (capacitance 12% over or
# under the kit flow's nominal rules), which the repair wrote.
set rules $flow_dir/rules/$corner.rules
if {![file exists $rules]} {
    error "no extraction rules $rules"
}
file mkdir $flow_dir/report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $flow_dir/report/$corner.spef

read_spef $flow_dir/report/$corner.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $flow_dir/report/$corner.spef

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Worst slack of each clock and check, recovery and removal in their own
# group; the worst over all path groups is taken, not the last group found.
proc worst_slack {delay clock} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.3f $worst]
}

set figures [open $flow_dir/report/${corner}_figures.txt w]
foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach clock {core_clk pix_clk hclk} {
        puts $figures [format "%-28s %s" ${check}_${clock}_$corner [worst_slack $delay $clock]]
    }
}
close $figures

report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 10 \
    -endpoint_path_count 1 > $flow_dir/report/${corner}_paths.txt
report_worst_slack -max
report_worst_slack -min
