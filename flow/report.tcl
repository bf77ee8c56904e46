# ============================================================================
# report.tcl
# Extraction of the repaired layout as sign-off takes it, one corner a session
# ============================================================================
#
# The repair stages time the layout with the via resistance that the flow's
# wire estimates set (a tenth of the technology LEF's). Sign-off extracts
# with the technology LEF's cut resistances, and scales all capacitance 12%
# up at the slow corner and down at the fast one; both read the kit flow's
# cell Liberty (revision 0.1.3). This stage extracts the repaired
# layout once for each corner in that way and leaves the layout as it is;
# flow/report_timing.tcl then times it with that Liberty, so that the
# figures compare with sign-off's.

set flow_dir $::env(FLOW_DIR)
set corner   $::env(REPORT_CORNER)
set top      hessian_bdet

set_thread_count $::env(THREADS)

source flow/report_libs.tcl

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
