# ============================================================================
# handoff_ports.tcl
# Worst port slack by interface under one SDC
# ============================================================================

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set sdc         $::env(HANDOFF_SDC)
set out         $::env(HANDOFF_OUT)
set top         hessian_bdet

source flow/handoff_libs.tcl

read_verilog $handoff_dir/$top.v
link_design  $top

# Parasitics before and after the constraints, as the sign-off timer reads
# them, whichever file is timed
set spef $handoff_dir/${top}_$corner.spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

set interfaces {
    camera  {cam_*}
    records {rec_*}
    ahb     {ahb_*}
    scan    {scan_*}
    resets  {core_rst_n pix_rst_n}
}

# Setup, recovery and output setup count as setup; hold, removal and output
# hold as hold
set table [open $out w]
puts $table [format "%-8s %-6s %-5s %12s  %s" interface side check "slack ns" "sdc $sdc"]
dict for {interface patterns} $interfaces {
    foreach direction {input output} {
        set ports [get_ports -quiet $patterns -filter "direction == $direction"]
        if {![llength $ports]} {
            continue
        }
        set side [expr {$direction eq "input" ? "from" : "to"}]
        foreach {check delay} {setup max hold min} {
            set worst none
            foreach path [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst ne "none"} {
                set worst [format %.6f $worst]
            }
            puts $table [format "%-8s %-6s %-5s %12s" $interface $direction $check $worst]
        }
    }
}
close $table
