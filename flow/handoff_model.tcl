# ============================================================================
# handoff_model.tcl
# Port arcs of the netlist or the timing model
# ============================================================================

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set view        $::env(HANDOFF_VIEW)
set out         $::env(HANDOFF_OUT)
set top         hessian_bdet

source flow/handoff_libs.tcl

# ----------------------------------------------------------------------------
# Design: the final netlist on its extraction, or the model in a wrapper
# ----------------------------------------------------------------------------

# The model's cell carries the block's name, so a wrapper with the block's
# ports holds one instance of it.
switch -- $view {
    netlist {
        read_verilog $handoff_dir/$top.v
        link_design  $top
        read_spef    $handoff_dir/${top}_$corner.spef
    }
    model {
        read_liberty -corner $corner $handoff_dir/${top}_$corner.lib

        set source [open $handoff_dir/$top.v]
        set declarations {}
        set names {}
        while {[gets $source line] >= 0} {
            if {[regexp {^\s*(wire|sg13g2_|RM_IHPSG13_)} $line]} {
                break
            }
            if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
                lappend declarations [string trim $line]
                lappend names $name
            }
        }
        close $source
        if {![llength $names]} {
            error "no port declarations in $handoff_dir/$top.v"
        }

        set wrapper $handoff_dir/work/${top}_wrapper.v
        file mkdir [file dirname $wrapper]
        set sink [open $wrapper w]
        puts $sink "module ${top}_wrapper ([join $names {, }]);"
        foreach declaration $declarations {
            puts $sink "  $declaration"
        }
        puts $sink "  $top u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
        puts $sink "endmodule"
        close $sink

        read_verilog $wrapper
        link_design  ${top}_wrapper
    }
    default {
        error "HANDOFF_VIEW is netlist or model, not '$view'"
    }
}

# ----------------------------------------------------------------------------
# Conditions of the comparison, the same for both views
# ----------------------------------------------------------------------------

# Zero port delays on every clock and no uncertainty, so that a setup or
# hold figure is the requirement at the port from the clock port and an
# output arrival is the clock-to-output delay. The three clocks are
# asynchronous here, so only paths within one clock are timed, as the
# model's arcs are.
create_clock -name core_clk -period 7.692 [get_ports core_clk]
create_clock -name pix_clk  -period 10.0  [get_ports pix_clk]
create_clock -name hclk     -period 20.0  [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group core_clk -group pix_clk -group hclk

# The block's own derating. The model's setup and hold arcs were written
# with it, while its clock-to-output arcs take it here as any cell delay.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_outputs]

set data_inputs [all_inputs -no_clocks]
foreach clock {core_clk pix_clk hclk} {
    set_input_delay  0.0 -clock $clock -add_delay $data_inputs
    set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}

# The resets are released through synchronizers, and the block's own
# constraints hold no hold check on them
set_false_path -hold -from [get_ports {pix_rst_n core_rst_n}]

# ----------------------------------------------------------------------------
# Figures of each port
# ----------------------------------------------------------------------------

set table [open $out w]
puts $table [format "%-18s %-9s %-6s %10s" port clock arc ns]

# Recovery checks fall into one asynchronous path group for all clocks, so
# each capture clock is asked for in turn
foreach port $data_inputs {
    foreach {arc delay} {setup max hold min} {
        foreach clock {core_clk pix_clk hclk} {
            set worst ""
            foreach path [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay \
                              -group_path_count 1] {
                set slack [expr {[$path slack] * 1e9}]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                continue
            }
            if {$arc eq "setup"} {
                set figure [expr {[get_property [get_clocks $clock] period] - $worst}]
            } else {
                set figure [expr {-$worst}]
            }
            puts $table [format "%-18s %-9s %-6s %10.4f" [get_name $port] $clock $arc $figure]
        }
    }
}

foreach port [all_outputs] {
    foreach {arc delay} {late max early min} {
        foreach path [find_timing_paths -to $port -path_delay $delay -group_path_count 1] {
            set clock [get_name [get_property $path endpoint_clock]]
            set figure [expr {[$path data_arrival_time] * 1e9}]
            puts $table [format "%-18s %-9s %-6s %10.4f" [get_name $port] $clock $arc $figure]
        }
    }
}
close $table
