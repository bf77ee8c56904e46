# ============================================================================
# handoff.tcl
# Abstract LEF and per-corner timing models
# ============================================================================

set flow_dir    $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set view        $::env(HANDOFF_VIEW)
set top         hessian_bdet

set_thread_count $::env(THREADS)
file mkdir $handoff_dir/work

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole outline, so the
# chip routes over it only on TopMetal2
if {$view eq "lef"} {
    read_db $flow_dir/eco.odb
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
    exit
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# Each timing model is written in a session with its own corner alone,
# because with several corners loaded a fast model can take the slow
# corner's clock latency and hide hold misses at the chip.
set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set line_macro  RM_IHPSG13_1P_512x64_c2_bm_bist
set table_macro RM_IHPSG13_2P_256x32_c2_bm_bist

switch -- $view {
    slow {
        set cell_corner  slow_1p08V_125C
        set macro_corner slow_1p08V_125C
    }
    fast {
        set cell_corner  fast_1p32V_m40C
        set macro_corner fast_1p32V_m55C
    }
    default {
        error "HANDOFF_VIEW is lef, slow or fast, not '$view'"
    }
}

define_corners $view
read_liberty -corner $view $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty -corner $view $kit/sg13g2_sram/lib/${line_macro}_$macro_corner.lib
read_liberty -corner $view $kit/sg13g2_sram/lib/${table_macro}_$macro_corner.lib

read_db $flow_dir/eco.odb

# ----------------------------------------------------------------------------
# Constraints without the port drivers
# ----------------------------------------------------------------------------

# set_driving_cell lines are dropped, because a model can count the named
# buffer into its arcs, and the chip times its own drivers. Each such line
# must stand alone, so a continued one stops the run.
set source   [open constraints/func.sdc]
set lines    [split [read $source] \n]
close $source

set kept     {}
set dropped  0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string match {*\\} [string trimright $line]]} {
            error "func.sdc: a set_driving_cell line continues on the next line"
        }
        incr dropped
        continue
    }
    lappend kept $line
}

set view_sdc $handoff_dir/work/func_$view.sdc
set sink     [open $view_sdc w]
puts -nonewline $sink [join $kept \n]
close $sink
puts "handoff: $dropped set_driving_cell lines left out of $view_sdc"

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $flow_dir/final_$view.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min

write_timing_model -corner $view -library_name ${top}_$view -cell_name $top \
    $handoff_dir/${top}_$view.lib
