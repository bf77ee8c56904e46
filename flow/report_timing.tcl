# ============================================================================
# report_timing.tcl
# Timing of the repaired layout on the report stage's extraction
# ============================================================================
#
# The layout tool's timer counts an output's port budget from its reference
# register otherwise than sign-off's timer (tool notes), and read the record
# outputs of run 46 up to 0.17 ns below sign-off. The report's timing
# therefore runs in the stand-alone timer that the hand-off checks use, on
# the repaired netlist and the extraction that flow/report.tcl wrote.

set flow_dir $::env(FLOW_DIR)
set corner   $::env(REPORT_CORNER)
set top      hessian_bdet

source flow/report_libs.tcl

read_verilog $flow_dir/eco.v
link_design  $top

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
