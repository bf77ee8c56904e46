# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, one clock each
# ============================================================================

# Chains by clock, in the order of the scan ports; the constraints budget
# scan_in and scan_out on these clocks. The pixel side has two chains, since
# its 1,101 flops in one chain would be a fifth longer than a core_clk chain.
set chain_clocks {
    core_clk 29
    pix_clk  2
    hclk     1
}

# Synchronizer stages may shift, but their output must never reach a scan
# port, so no chain ends on one.
set synchronizer {sync_stage[12]|_rst_[a-z]+\.stage\[}

# Within a chain the flops are walked in stripes of this height, west to
# east and back.
set stripe_height 40.0

set block    [ord::get_db_block]
set dbu      [$block getDefUnits]

# ----------------------------------------------------------------------------
# Clock of every scan flop
# ----------------------------------------------------------------------------

# From a clock pin back through clock gates and buffers to a clock port
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_clocks $clock]} {
        error "scan flop [$inst getName] has no clock port ($clock)"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $inst]
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Lengths differ by one flop at most within a clock
proc chain_lengths {count chains} {
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend lengths [expr {$count / $chains + ($chain < $count % $chains)}]
    }
    return $lengths
}

# A clock's flops fall in bands from south to north, each band into chains
# from west to east, so that every chain holds one patch of the core. Within
# a chain the flops are walked stripe by stripe.
proc order_chains {members chains} {
    set bands   [expr {max(1, int(round(sqrt($chains / 1.3))))}]
    set across  [chain_lengths $chains $bands]
    set lengths [chain_lengths [llength $members] $chains]
    set members [lsort -real -index 1 $members]
    set result  {}
    set first   0
    foreach count $across {
        set band_lengths [lrange $lengths 0 [expr {$count - 1}]]
        set lengths      [lrange $lengths $count end]
        set band_size    [tcl::mathop::+ {*}$band_lengths]
        set band_members [lsort -real -index 0 [lrange $members $first [expr {$first + $band_size - 1}]]]
        incr first $band_size
        set start 0
        foreach length $band_lengths {
            lappend result [walk_stripes [lrange $band_members $start [expr {$start + $length - 1}]]]
            incr start $length
        }
    }
    return $result
}

proc walk_stripes {members} {
    set keyed {}
    foreach member $members {
        lassign $member x y inst
        set stripe [expr {int(floor($y / $::stripe_height))}]
        set key    [expr {$stripe % 2 ? -$x : $x}]
        lappend keyed [list $stripe $key $inst]
    }
    set order {}
    foreach member [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $member 2]
    }

    # The last flop drives the scan port, so it must not be a synchronizer
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![regexp $::synchronizer [string map {\\ {}} [[lindex $order $index] getName]]]} break
    }
    if {$index < 0} {
        error "a chain of synchronizer stages alone"
    }
    set flop  [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
    return $order
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $bterm
}

proc output_net {block inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

set chain 0
foreach {clock chains} $chain_clocks {
    foreach order [order_chains [dict get $flops $clock] $chains] {
        set in_port [port_net $block "scan_in\[$chain\]"]
        set net     [$in_port getNet]
        foreach flop $order {
            [$flop findITerm SCD] connect $net
            set net [output_net $block $flop]
        }

        # The last flop takes the scan output port from the tie that held it
        set out_port [port_net $block "scan_out\[$chain\]"]
        set old_net  [$out_port getNet]
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                odb::dbInst_destroy $driver
            }
        }
        $out_port disconnect
        $out_port connect $net
        if {[llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }

        puts [format "scan chain %2d: %-8s %5d flops, last %s" $chain $clock [llength $order] [[lindex $order end] getName]]
        incr chain
    }
}
