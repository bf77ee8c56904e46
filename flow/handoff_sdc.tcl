# ============================================================================
# handoff_sdc.tcl
# Stand-alone constraints of one mode and corner
# ============================================================================

set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(HANDOFF_MODE)
set corner      $::env(HANDOFF_CORNER)
set run         $::env(HANDOFF_RUN)
set top         hessian_bdet

source flow/handoff_libs.tcl

read_verilog $handoff_dir/$top.v
link_design  $top

# ----------------------------------------------------------------------------
# The block's own constraints on the final netlist
# ----------------------------------------------------------------------------

# Parasitics first and again after the constraints, in the order that the
# sign-off timer takes, so that the port budget helper measures the clock
# arrivals on the extracted wires and picks the same reference registers.
set spef $handoff_dir/${top}_$corner.spef
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $spef

set resolved_sdc $handoff_dir/work/${top}_${mode}_${corner}_resolved.sdc
file mkdir [file dirname $resolved_sdc]
write_sdc -no_timestamp -digits 6 $resolved_sdc

# ----------------------------------------------------------------------------
# Port delays as numbers
# ----------------------------------------------------------------------------

# A port delay with a reference pin counts from that register's clock
# arrival, late for -max and early for -min, on the clock's rising edge.
# Inputs add the arrival and outputs subtract it, which is how the timer
# moves the launch and the capture edge.
proc reference_arrival {pin side} {
    set value [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $value]} {
        error "no $side rise arrival at $pin"
    }
    return $value
}

set delay_line {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set source  [open $resolved_sdc]
set written [split [read $source] \n]
close $source

set body      {}
set resolved  0
set arrivals  [dict create]
foreach line $written {
    if {[regexp {^#} $line] || [regexp {^\s*$} $line]} {
        continue
    }
    if {![regexp -- {-reference_pin} $line]} {
        lappend body $line
        continue
    }
    if {![regexp $delay_line $line -> command direction value options pin ports]} {
        error "unparsed reference pin line: $line"
    }
    if {[regexp -- {-clock_fall} $options]} {
        error "a delay on a falling clock edge: $line"
    }
    if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
        error "no clock on: $line"
    }

    set sides {}
    if {[regexp -- {-max } $options]} { lappend sides max }
    if {[regexp -- {-min } $options]} { lappend sides min }
    if {![llength $sides]} {
        set sides {max min}
    }
    regsub -all -- {-(max|min) } $options {} options

    foreach side $sides {
        set arrival [reference_arrival $pin $side]
        dict set arrivals $pin clock $clock
        dict set arrivals $pin $side $arrival
        if {$direction eq "input"} {
            set number [expr {$value + $arrival}]
        } else {
            set number [expr {$value - $arrival}]
        }
        lappend body [format "%s %.6f %s-%s %s" $command $number $options $side $ports]
        incr resolved
    }
}
if {$resolved == 0} {
    error "constraints/$mode.sdc gave no port delay with a reference pin"
}

# ----------------------------------------------------------------------------
# Stand-alone file
# ----------------------------------------------------------------------------

set name $handoff_dir/${top}_${mode}_${corner}.sdc
set sink [open $name w]
puts $sink "# [string repeat = 76]"
puts $sink "# [file tail $name]"
puts $sink "# $mode mode of $top at the $corner corner, stand-alone"
puts $sink "# [string repeat = 76]"
puts $sink ""
puts $sink "# Written by flow/handoff_sdc.tcl from constraints/$mode.sdc on the final"
puts $sink "# layout of run $run, its netlist and its $corner extraction. Each port delay"
puts $sink "# is the budget of constraints/$mode.sdc moved by the clock arrival at its"
puts $sink "# reference register, so the file holds for this layout and corner only."
puts $sink "# The reasons for the exceptions stand in constraints/$mode.sdc."
puts $sink "#"
puts $sink "# Reference registers, clock arrival in ns (early, late):"
dict for {pin entry} $arrivals {
    puts $sink [format "#   %-9s %9.6f %9.6f  %s" [dict get $entry clock] [dict get $entry min] [dict get $entry max] $pin]
}
puts $sink ""
puts $sink [join $body \n]
close $sink

puts "handoff sdc: $resolved port delays resolved into $name"
