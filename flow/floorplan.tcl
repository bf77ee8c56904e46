# ============================================================================
# floorplan.tcl
# Outline, macro rows, pins, scan flops and grid
# ============================================================================

source flow/setup.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $top

read_sdc constraints/func.sdc
source $rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Outline at 62% cell utilization of the core left by the macros and their
# keep-outs, 1.3:1, fixed at RTL freeze. Cells after placement repair, scan
# flops included, took 3,888,872 um2 with the labeler that takes a beat a
# cycle (run 50), so they need 6,272,374 um2 of free core. The fifteen
# macros with their 8 um keep-out rings take 2,377,549 um2, which makes a
# core of 8,649,923 um2. With the core 10.08 um and 11.34 um inside the die,
# a 1.3:1 die is 3380 x 2600 um, whose 3359.52 x 2574.18 um core leaves
# 6,270,463 um2 free (62.0%). The gaps between the macros count as free
# core. DIE_WIDTH and DIE_HEIGHT give a trial outline.
set die_width   3380.0
set die_height  2600.0
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
    set die_width  $::env(DIE_WIDTH)
    set die_height $::env(DIE_HEIGHT)
}
set site_width  0.48
set row_height  3.78

# Core edges on the site and row grid, about 10 um inside the die
set core_left   [expr {21 * $site_width}]
set core_bottom [expr {3 * $row_height}]
set core_right  [expr {$core_left + floor(($die_width - 2 * $core_left) / $site_width) * $site_width}]
set core_top    [expr {$core_bottom + floor(($die_height - 2 * $core_bottom) / $row_height) * $row_height}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Tracks on the cells' grid: 0.48 um across and 0.42 um along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0.0 -y_offset 0.0
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# Rows from south to north: the share of the channel below the row, then
# the wrappers of its macros from west to east. Every macro is R0, so its pin
# edge faces the channel that holds its logic. The channels share out the
# height that the macros leave in proportion to the placed area of their
# units, in 1000 um2 at MAX_ROW_WIDTH 15:
#
#   A      487   input stage, dilation rows 3 to 6, line_d1 to line_d3
#   B      164   dilation rows 0 to 2, dilation combine, line_d4 to line_d6
#   C      218   erosion rows 3 to 6, centre-line delay, line_e1 to line_e3
#   D      187   erosion rows 0 to 2, erosion combine, threshold
#
# Row j of the element takes line y-6+j, so row j of each chain reads the
# line delay that holds line y-6+j, and row 6 takes the newest line.
#   E     2690   labeler, run queue, accumulators, record register
#   north   50   AHB subordinate and register file
#
# The other 26 (port, reset and tie buffers) spread over the whole core.
set macro_rows {
    A  487.0 {line_d1    line_d2     line_d3}
    B  164.0 {line_d4    line_d5     line_d6}
    C  218.0 {line_e1    line_e2     line_e3}
    D  187.0 {line_e4    line_e5     line_e6}
    E 2690.0 {label_line equiv_table run_queue_ram}
}
set north_share 50.0

# Two gaps a row for north-south wires and clock trunks, aligned from row to
# row. The columns follow the widest macro, so narrower ones widen the gaps.
set gap_width   120.0
set macro_halo  8.0

set column_width [expr {[[[ord::get_db] findMaster $line_macro] getWidth] / double($dbu)}]
set side_width   [expr {($core_right - $core_left - 3 * $column_width - 2 * $gap_width) / 2}]

proc find_macro {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        if {[regexp "(^|\[./\])u_${wrapper}(\[./\]|$)" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro under u_$wrapper"
}

# The keep-out rings take a band of 8 um off each channel edge along the
# macros, which costs the thin channels of the erosion rows up to a sixth of
# their height. The shares therefore go to the height that cells can use,
# and each channel gets its keep-out bands on top, in proportion to the
# width of the rings above and below it.
#
# Channels B to D lie between two macro rows, along which they carry the line
# delays' buses and the row units' own nets, about 200 of them over any cut
# through a unit, on two horizontal layers. At the shares above they overflowed
# the router's track reserve (runs 20 to 26), while channel E, open in both
# directions, did not. Their shares are therefore raised by a fifth, taken
# from the others (run 27).
set between_rows       {B C D}
set between_rows_share 1.20
set shared_rows {}
foreach {row channel wrappers} $macro_rows {
    if {$row in $between_rows} {
        set channel [expr {$channel * $between_rows_share}]
    }
    lappend shared_rows $row $channel $wrappers
}
set macro_rows $shared_rows

set macro_height [expr {[[[ord::get_db] findMaster $line_macro] getHeight] / double($dbu)}]
set core_width   [expr {$core_right - $core_left}]
set shares       $north_share
set ring_below   0.0
set ring_total   0.0
foreach {row channel wrappers} $macro_rows {
    set shares [expr {$shares + $channel}]
    set ring_width 0.0
    foreach wrapper $wrappers {
        set width      [expr {[[[find_macro $wrapper] getMaster] getWidth] / double($dbu)}]
        set ring_width [expr {$ring_width + $width + 2 * $macro_halo}]
    }
    set ring_above [expr {$macro_halo * $ring_width / $core_width}]
    dict set keep_out_band $row [expr {$ring_below + $ring_above}]
    set ring_total [expr {$ring_total + $ring_below + $ring_above}]
    set ring_below $ring_above
}
set ring_total    [expr {$ring_total + $ring_below}]
set channel_scale [expr {($core_top - $core_bottom - 5 * $macro_height - $ring_total) / $shares}]

set row_bottom $core_bottom
foreach {row channel wrappers} $macro_rows {
    set row_bottom [expr {$row_bottom + $channel * $channel_scale + [dict get $keep_out_band $row]}]
    set row_bottom [expr {$core_bottom + ceil(($row_bottom - $core_bottom) / $row_height) * $row_height}]
    set row_top    $row_bottom
    set column     0

    foreach wrapper $wrappers {
        set inst [find_macro $wrapper]
        set x    [expr {$core_left + $side_width + $column * ($column_width + $gap_width)}]
        set x    [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]

        $inst setOrient R0
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_bottom * $dbu)}]
        $inst setPlacementStatus FIRM

        set height  [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set row_top [expr {max($row_top, $row_bottom + $height)}]
        incr column
    }
    dict set row_span $row [list $row_bottom $row_top]

    # Keep the gaps free for wires: the placer leaves them to the legalizer
    for {set gap 0} {$gap < 2} {incr gap} {
        set gap_left  [expr {$core_left + $side_width + ($gap + 1) * $column_width + $gap * $gap_width}]
        set gap_right [expr {$gap_left + $gap_width}]
        create_blockage -soft -region [list $gap_left $row_bottom $gap_right $row_top]
    }
    set row_bottom $row_top
}

# Keep-out ring around every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}

set die_middle [expr {$die_width / 2}]

# Clocks in the middle of the south edge, pix_clk towards the input stage
# and hclk towards the register block
foreach {clock offset} {pix_clk -60.0 core_clk 0.0 hclk 60.0} {
    place_pin -pin_name $clock -layer Metal2 -location [list [expr {$die_middle + $offset}] 0.0] -force_to_die_boundary
}

# Camera ports beside channel A and row A, where the input stage sits;
# records beside channel E; AHB over the middle of the north edge
set camera_top   [lindex [dict get $row_span A] 1]
set record_low   [expr {([lindex [dict get $row_span D] 0] + [lindex [dict get $row_span D] 1]) / 2}]
set record_high  [lindex [dict get $row_span E] 1]

set_io_pin_constraint -pin_names [concat [port_names cam_*] pix_rst_n] \
    -region left:[expr {$core_bottom + 10}]-$camera_top
set_io_pin_constraint -pin_names [port_names rec_*] \
    -region right:$record_low-$record_high
set_io_pin_constraint -pin_names [port_names ahb_*] \
    -region top:[expr {$die_width / 4}]-[expr {3 * $die_width / 4}]
set_io_pin_constraint -pin_names core_rst_n \
    -region bottom:[expr {$die_middle - 120}]-[expr {$die_middle + 120}]
set_io_pin_constraint -pin_names [concat scan_mode scan_en [port_names scan_in*]] \
    -region bottom:[expr {$die_middle - 460}]-[expr {$die_middle - 130}]
set_io_pin_constraint -pin_names [port_names scan_out*] \
    -region bottom:[expr {$die_middle + 130}]-[expr {$die_middle + 460}]

place_pins -hor_layers Metal3 -ver_layers Metal2

# ----------------------------------------------------------------------------
# Scan flops and grid
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl
source flow/grid.tcl

write_db  $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
