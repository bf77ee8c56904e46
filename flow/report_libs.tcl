# ============================================================================
# report_libs.tcl
# Liberty of the report stage's corner, as sign-off reads it
# ============================================================================

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_flow  [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform  $kit_flow/platforms/ihp-sg13g2

set line_macro  RM_IHPSG13_1P_512x64_c2_bm_bist
set table_macro RM_IHPSG13_2P_256x32_c2_bm_bist

switch -- $corner {
    slow {
        set cell_corner  slow_1p08V_125C
        set macro_corner slow_1p08V_125C
    }
    fast {
        set cell_corner  fast_1p32V_m40C
        set macro_corner fast_1p32V_m55C
    }
    default {
        error "REPORT_CORNER is slow or fast, not '$corner'"
    }
}

# ----------------------------------------------------------------------------
# Libraries: the kit flow's cells, the kit's SRAM views
# ----------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${line_macro}_$macro_corner.lib
read_liberty $kit/sg13g2_sram/lib/${table_macro}_$macro_corner.lib
