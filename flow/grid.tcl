# ============================================================================
# grid.tcl
# Supply grid: rails, Metal5 and TopMetal1 straps
# ============================================================================

add_global_connection -net VDD -power  -pin_pattern {^VDD$}
add_global_connection -net VDD -power  -pin_pattern {^VDD!$}
add_global_connection -net VDD -power  -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins; the chip joins them from
# TopMetal2, which the block leaves free. The rails join them by stacked
# vias, and every piece of row beside a macro (the narrowest, in the gaps
# between macro columns, is about 104 um) keeps a strap of each net.
#
# Each stack takes signal tracks at every rail of its net: its pads cover
# about five tracks on Metal2 and Metal4, one on Metal3 and three on Metal5
# round the TopVia1 pad. Six of the eight gcells that run 30's global
# route left over the reserve lay in a strap's column, where about 38% of
# gcells do. Straps of one net every 100 um, 50 um apart, halve the stacks
# (run 40: 2 gcells over, both in a strap's column); the rails then carry
# their current twice as far, and the static drop rose from 0.09% to 0.19%
# of the supply on VDD (runs 30 and 40), against the 3% limit.
define_pdn_grid -name core -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -followpins -width 0.44
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -spacing 47.80 -pitch 100.00 -offset 12.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run north-south on Metal4; Metal5 straps cross them
# over every macro. Metal5 stays off the channels, where straps parallel to
# the rails could not feed them and would only take signal tracks.
define_pdn_grid -name sram -macro -cells [list $line_macro $table_macro] -halo 0.0

add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -spacing 13.00 -pitch 30.00 -offset 6.00 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Stacks of every other strap
# ----------------------------------------------------------------------------

# Each stack from a rail to TopMetal1 takes a Metal3 track, about three
# Metal5 tracks and about five Metal2 and Metal4 tracks. Run 40 halved them
# by halving the straps and took the gcells over the reserve from 7 to 2;
# those that remained there and in runs 44 to 46, one track over each, lay
# below the macros' pin edges and beside their lower corners, most in a
# strap's column. Taking the stacks out of bands below the macros alone
# either left the rails there fed only from the gaps, up to 450 um away,
# with about twenty times the drop (run 44), or moved the gcells (run 45).
#
# So each piece of rail that crosses three or more straps of its net keeps
# the stacks of every other one, and the next rail of its net those of the
# others: each rail is fed every 200 um, from straps 100 um apart in turn,
# and each strap's column keeps half its stacks (run 46: no gcell over the
# reserve; the drop about doubles). Shorter pieces, in the gaps between
# macros and beside them, keep all theirs.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# A rail's stack is the five vias from Metal1 to TopMetal1 that are as tall
# as the rail, and the Metal5 patch that the grid adds to each for the
# layer's minimum area; all six share the stack's centre. A strap's number
# counts along its net, a rail's along the rails of its net.
set core       [$block getCoreArea]
set strap_step [expr {round(50.0 * $dbu)}]
set rail_step  [expr {round(3.78 * $dbu)}]

proc is_stack_shape {box} {
    if {[$box isVia]} {
        set via [$box getBlockVia]
        return [expr {$via ne "NULL" && [string match "via*_2200_440_*" [$via getName]]}]
    }
    return [expr {[$box getWireShapeType] eq "DRCFILL"}]
}

set removed [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # Rail pieces by their centre line, and the stacks on each
    set pieces [dict create]
    set stacks [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1"} {
                dict lappend pieces $y [list [$box xMin] [$box xMax]]
            } elseif {[is_stack_shape $box]} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                dict lappend stacks [list $x $y] $box
            }
        }
    }
    set on_piece [dict create]
    dict for {stack boxes} $stacks {
        lassign $stack x y
        set piece_index 0
        foreach piece [dict get $pieces $y] {
            lassign $piece x0 x1
            if {$x >= $x0 && $x <= $x1} {
                dict lappend on_piece [list $y $piece_index] $stack
                break
            }
            incr piece_index
        }
    }

    set doomed {}
    dict for {piece piece_stacks} $on_piece {
        if {[llength $piece_stacks] < 3} continue
        foreach stack $piece_stacks {
            lassign $stack x y
            set strap [expr {(($x - [$core xMin]) / $strap_step) / 2}]
            set rail  [expr {(($y - [$core yMin] + $rail_step / 2) / $rail_step) / 2}]
            if {($strap + $rail) % 2} {
                lappend doomed $stack
            }
        }
    }
    foreach stack $doomed {
        foreach box [dict get $stacks $stack] {
            odb::dbSBox_destroy $box
        }
    }
    dict set removed $net_name [llength $doomed]
    puts "grid: $net_name keeps [expr {[dict size $stacks] - [llength $doomed]}] of [dict size $stacks] stacks"
}

# Every piece of rail must keep a stack to a strap of its net
set unfed 0
foreach net_name {VDD VSS} {
    set rails {}
    set cuts  [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [string match "via1_2_*" [$via getName]]} {
                    dict lappend cuts [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
                lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        set fed 0
        set y [expr {($y0 + $y1) / 2}]
        if {[dict exists $cuts $y]} {
            foreach x [dict get $cuts $y] {
                if {$x >= $x0 && $x <= $x1} {
                    set fed 1
                    break
                }
            }
        }
        if {!$fed} {
            puts "unfed rail: $net_name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]"
            incr unfed
        }
    }
}
if {$unfed} {
    error "grid: $unfed pieces of rail keep no stack"
}
