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
# vias, and every piece of row beside a macro keeps a strap of each net.
define_pdn_grid -name core -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -followpins -width 0.44
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -spacing 22.80 -pitch 50.00 -offset 12.00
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
