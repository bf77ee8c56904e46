# ============================================================================
# timing.tcl
# SRAM hold margin and slack figures by clock and corner
# ============================================================================

# Hold into the SRAMs gets 0.1 ns over the constraints' 0.05 ns, because the
# macros' hold windows at the fast corner move with their input slews. The
# extra uncertainty sits on the macro clock pins, so that it reaches only
# the checks at macro inputs. It lives in the repair sessions alone, and the
# pins are returned so that a session can take it off for its reports.
proc set_sram_hold_margin {} {
    set pins {}
    foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach side {A B} {
            lappend pins {*}[get_pins -quiet [get_full_name $macro]/${side}_CLK]
        }
    }
    if {[llength $pins] == 0} {
        error "no SRAM clock pins"
    }
    set_clock_uncertainty -hold 0.150 $pins
    return $pins
}

# Worst hold slack at the SRAM inputs at the fast corner, with the margin
# above in force
proc sram_hold_slack {} {
    set inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
    set path   [lindex [find_timing_paths -path_delay min -corner fast -to $inputs] 0]
    return [format %.3f [get_property $path slack]]
}

# Worst and total slack with the failing endpoints of each clock, check and
# corner, as a table in reports/STAGE_timing.txt and as figures for the
# pending check in reports/STAGE_figures.txt.
# Worst setup slack of core_clk at the slow corner, over its path groups
proc core_setup_slow {} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -corner slow -to [get_clocks core_clk] -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no setup path of core_clk at the slow corner"
    }
    return $worst
}

proc write_timing_figures {stage {clocks {core_clk pix_clk hclk}}} {
    global flow_dir

    set table   [open $flow_dir/reports/${stage}_timing.txt w]
    set figures [open $flow_dir/reports/${stage}_figures.txt w]
    puts $table [format "%-6s %-10s %-6s %10s %12s %8s" check clock corner "wns ns" "tns ns" failing]

    foreach check {setup hold} {
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        foreach corner {slow fast} {
            foreach clock $clocks {
                # One path comes back for each path group that ends at the
                # clock (its own and the asynchronous one); the least counts
                set worst none
                foreach path [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] \
                                  -group_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "none" || $slack < $worst} {
                        set worst $slack
                    }
                }
                if {$worst ne "none"} {
                    set worst [format %.3f $worst]
                }
                set total 0.0
                set failing 0
                foreach path [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] \
                                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
                    set total [expr {$total + [get_property $path slack]}]
                    incr failing
                }
                puts $table [format "%-6s %-10s %-6s %10s %12.3f %8d" $check $clock $corner $worst $total $failing]
                puts $figures [format "%-28s %s" ${check}_${clock}_$corner $worst]
            }
        }
    }
    close $table
    close $figures
}
