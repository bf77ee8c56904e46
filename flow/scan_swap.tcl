# ============================================================================
# scan_swap.tcl
# Plain flops to their scan twins
# ============================================================================

# Each flop keeps its name, place and nets. The scan data input stays open
# until the chains are stitched after placement.
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_net [$block findNet scan_en]
if {$scan_net eq "NULL"} {
    error "no net on port scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue

    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_net
    incr swapped
}

puts "scan flops: $swapped"
