# ============================================================================
# path_table.tcl
# The worst setup endpoints of core_clk, one path each, split into clock
# skew, wire delay and cell delay (read by scripts/path_table.py). Skew is
# the launch clock's late arrival less the capture clock's early arrival,
# as the setup check takes them, before the common path's pessimism is
# given back.
# ============================================================================
#
# Environment: NETLIST (Verilog of the layout), SPEF (its extraction),
# REPORT_CORNER (slow or fast), PATH_COUNT (endpoints), PATH_OUT (TSV).

set corner $::env(REPORT_CORNER)
set count  $::env(PATH_COUNT)
set top    hessian_bdet

source flow/report_libs.tcl

read_verilog $::env(NETLIST)
link_design  $top
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(SPEF)

set out [open $::env(PATH_OUT) w]
puts $out [join {slack start end launch capture cell wire cells period} \t]
set period [get_property [get_clocks core_clk] period]

# The paths' points are read first, and the clock arrivals at the registers'
# clock pins after: a pin's arrival query makes the timer drop the paths
# that it found.
proc clock_pin_of {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        return ""
    }
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
        if {[get_property $input is_clock]} {
            return $input
        }
    }
    return ""
}

set rows {}
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $end endpoint_clock]
    if {$clock in {"" NULL} || [get_property $clock full_name] ne "core_clk"} continue
    set slack    [format %.4f [get_property $end slack]]
    set start    [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set capture_pin [get_property $end endpoint_clock_pin]
    set capture_pin [expr {$capture_pin in {"" NULL} ? "" : $capture_pin}]
    set points [get_property $end points]
    set launch_pin [clock_pin_of [get_property [lindex $points 0] pin]]
    set steps {}
    foreach point $points {
        lappend steps [get_property $point arrival] [get_property [get_property $point pin] direction]
    }
    lappend rows [list $slack $start $endpoint $launch_pin $capture_pin $steps]
}

proc clock_arrival {pin} {
    if {$pin eq ""} {
        return 0.0
    }
    return [get_property $pin arrival_max_rise]
}

foreach row $rows {
    lassign $row slack start endpoint launch_pin capture_pin steps
    set launch  [clock_arrival $launch_pin]
    set capture [expr {$capture_pin eq "" ? "NA" : [format %.4f [get_property $capture_pin arrival_min_rise]]}]
    # The first point is the start register's output (or a port): its
    # arrival past the clock is the clock-to-output delay, a cell delay.
    set cell  0.0
    set wire  0.0
    set cells 0
    set last  $launch
    set index 0
    foreach {arrival direction} $steps {
        set delta [expr {$arrival - $last}]
        if {$index == 0 || $direction eq "output"} {
            set cell [expr {$cell + $delta}]
            incr cells
        } else {
            set wire [expr {$wire + $delta}]
        }
        set last $arrival
        incr index
    }
    puts $out [join [list $slack $start $endpoint [format %.4f $launch] $capture \
                         [format %.4f $cell] [format %.4f $wire] $cells $period] \t]
}
close $out
