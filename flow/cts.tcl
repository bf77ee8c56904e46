# ============================================================================
# cts.tcl
# Clock trees: root gates, regional trunks, macro clocks
# ============================================================================

source flow/setup.tcl

read_db $flow_dir/place.odb
read_sdc constraints/func.sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
unset_case_analysis [get_ports scan_en]

# The layout tool's own options for the tree builder, if any
set cts_options {}
stage_settings cts

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

file mkdir $flow_dir/reports

# ----------------------------------------------------------------------------
# Root at the clock port
# ----------------------------------------------------------------------------

# The three regional gates, their enable flops and the driver of the
# ungated control branch stand in the rows right above core_clk's pin, so
# that each gate hangs straight on the port net. The tree builder would
# move the gates to the middle of their regions, leaving one long unbuffered
# net from the port to all three, so they are locked and untouchable until
# the tree is built.
set regions {morph label accum}
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_x  [[$block getCoreArea] xMin]
set site    [expr {round(0.48 * $dbu)}]
set root_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_x  [expr {$core_x + ($root_x - $core_x) / $site * $site}]
set root_y  [expr {[[$block getCoreArea] yMin] + round(2 * 3.78 * $dbu)}]
set step    [expr {round(12.0 * $dbu)}]

set offset -1
foreach region $regions {
    set gate [$block findInst u_clock_ctrl.u_gate_$region.u_cell]
    if {$gate eq "NULL"} {
        error "no clock gate u_clock_ctrl.u_gate_$region.u_cell"
    }
    $gate setOrient R0
    $gate setLocation [expr {$root_x + $offset * $step}] $root_y
    $gate setPlacementStatus LOCKED
    set_dont_touch [get_cells [$gate getName]]
    dict set gates $region $gate

    foreach inst [$block getInsts] {
        if {[string match "u_clock_ctrl.${region}_en*" [$inst getName]]} {
            $inst setLocation [expr {$root_x + $offset * $step}] [expr {$root_y + round(3.78 * $dbu)}]
            $inst setPlacementStatus PLACED
        }
    }
    incr offset
}

# Every other sink of core_clk goes behind one buffer beside the gates
set port_net       [[$block findBTerm core_clk] getNet]
set control_net    [odb::dbNet_create $block control_clock]
set control_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] control_clock_root]
$control_buffer setOrient R0
$control_buffer setLocation [expr {$root_x + 2 * $step}] $root_y
$control_buffer setPlacementStatus LOCKED
[$control_buffer findITerm A] connect $port_net
[$control_buffer findITerm X] connect $control_net

set moved 0
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $control_buffer || [lsearch -exact [dict values $gates] $inst] >= 0} continue
    $iterm disconnect
    $iterm connect $control_net
    incr moved
}
puts "control branch: $moved sinks"

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# A read leaves a few hundred ps, so each macro port with capture flops
# leaves the tree now and later hangs on the parent of their leaf, one
# buffer stage ahead of them.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach side {A B} {
        set clock_pin [$inst findITerm ${side}_CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set flops {}
        foreach iterm [$inst getITerms] {
            if {![string match ${side}_DOUT* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                    lappend flops [$load getInst]
                }
            }
        }
        if {[llength $flops] == 0} continue
        lappend macro_clocks [list $clock_pin $flops]
        $clock_pin disconnect
    }
}
puts "macro clock pins moved to their capture flops' parents: [llength $macro_clocks]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Trees from each clock's source, so that the branches behind the regional
# and second-level gates are balanced against one another. Leaves drive
# eight sinks at most. The smallest buffer is left out, since its 0.19 ns
# at the leaves put the label region over its insertion limit.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    {*}$cts_options

foreach gate [concat [dict values $gates] [list $control_buffer]] {
    unset_dont_touch [get_cells [$gate getName]]
    $gate setPlacementStatus PLACED
}

foreach entry $macro_clocks {
    lassign $entry clock_pin flops
    set leaf_nets [dict create]
    foreach flop $flops {
        dict incr leaf_nets [[$flop findITerm CLK] getNet]
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_nets] 0]
    set parent $leaf
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]]} {
                set parent [[$driver findITerm A] getNet]
            }
        }
    }
    $clock_pin connect $parent
}

# The tree builder balanced the regions by buffers ahead of their gates.
# Each gate may sit two buffers from its port at most, so the buffers beyond
# those two move behind the gate, where they delay only its own region.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

foreach region $regions {
    set gate  [dict get $gates $region]
    set chain {}
    set net   [[$gate findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    set extra [expr {[llength $chain] - 2}]
    if {$extra <= 0} continue

    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[[lindex $chain end-1] findITerm X] getNet]

    set masters {}
    foreach buffer [lrange $chain 0 [expr {$extra - 1}]] {
        lappend masters [[$buffer getMaster] getName]
        set output [[$buffer findITerm X] getNet]
        if {[llength [$output getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
    }

    foreach master $masters {
        set net [get_nets [[[$gate findITerm GCLK] getNet] getName]]
        insert_buffer -buffer_cell $master -net $net -buffer_name ${region}_trunk -net_name ${region}_trunk \
            -location [list [expr {[[$gate getBBox] xMin] / double($dbu)}] [expr {[[$gate getBBox] yMax] / double($dbu) + 4.0}]]
    }
    puts "$region gate: [llength $chain] buffers from its port, $extra moved behind it"
}

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Timing with the built tree
# ----------------------------------------------------------------------------

# The constraints again, now with propagated clocks and port budgets that
# follow the tree. scan_en keeps its functional value from here on: its tree
# is built, and the shift paths get their own hold repair.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

repair_timing -setup
detailed_placement
estimate_parasitics -placement

write_db  $flow_dir/cts.odb
write_def $flow_dir/cts.def

# Late insertion and skew of each region at the clock pins of its flops,
# with the buffers between each gate and its port
set out [open $flow_dir/reports/cts_clocks.txt w]
puts $out [format "%-10s %7s %7s %9s %9s %9s %8s" region flops macros "min ns" "max ns" "skew ns" buffers]

# Clock pins of flops and macros behind a net, through buffers and gates
proc sinks_behind {net} {
    set sinks {}
    set nets  [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)} $cell]} {
                lappend nets [[$inst findITerm [expr {[string match *inv* $cell] ? "Y" : "X"}]] getNet]
            } elseif {[string match sg13g2_*lgcp* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# Buffers between a pin and its clock port
proc buffers_to_port {iterm} {
    set count 0
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        incr count
        set net [[$driver findITerm A] getNet]
    }
    return $count
}

set branches {}
foreach region $regions {
    set gate [dict get $gates $region]
    lappend branches $region [[$gate findITerm GCLK] getNet] [buffers_to_port [$gate findITerm CLK]]
}
lappend branches control [$block findNet control_clock] 0
lappend branches pix_clk [[$block findBTerm pix_clk] getNet] 0
lappend branches hclk [[$block findBTerm hclk] getNet] 0

foreach {region net buffers} $branches {
    set flops  {}
    set macros 0
    foreach name [sinks_behind $net] {
        set inst [$block findInst [file dirname $name]]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            incr macros
            continue
        }
        lappend flops [get_property [get_pins [string map {[ \[ ] \]} $name]] arrival_max_rise]
    }
    set low  [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    puts $out [format "%-10s %7d %7d %9.3f %9.3f %9.3f %8d" $region [llength $flops] $macros $low $high [expr {$high - $low}] $buffers]
}

# Each macro clock against the mean of its capture flops
puts $out ""
puts $out [format "%-40s %9s %9s %9s" "macro clock" "macro ns" "flops ns" "lead ns"]
foreach entry $macro_clocks {
    lassign $entry clock_pin flops
    set name   "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"
    set macro  [get_property [get_pins [string map {[ \[ ] \]} $name]] arrival_max_rise]
    set total  0.0
    foreach flop $flops {
        set total [expr {$total + [get_property [get_pins [string map {[ \[ ] \]} "[$flop getName]/CLK"]] arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $flops]}]
    puts $out [format "%-40s %9.3f %9.3f %9.3f" $name $macro $mean [expr {$mean - $macro}]]
}
close $out

report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
