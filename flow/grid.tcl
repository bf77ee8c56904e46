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
