# ============================================================================
# handoff_libs.tcl
# Libraries of one corner for hand-off sessions
# ============================================================================

set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set line_macro  RM_IHPSG13_1P_512x64_c2_bm_bist
set table_macro RM_IHPSG13_2P_256x32_c2_bm_bist

# The kit's fast SRAM view is characterized at -55 C, the cells at -40 C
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
        error "the corner is slow or fast, not '$corner'"
    }
}

define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty -corner $corner $kit/sg13g2_sram/lib/${line_macro}_$macro_corner.lib
read_liberty -corner $corner $kit/sg13g2_sram/lib/${table_macro}_$macro_corner.lib
