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
if {$view ni {slow fast}} {
    error "HANDOFF_VIEW is lef, slow or fast, not '$view'"
}
set corner $view
source flow/handoff_libs.tcl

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

# Parasitics before and after the constraints, in the order that the
# sign-off timer reads them, so that the port budgets count from the same
# registers
read_spef $flow_dir/final_$view.spef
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
