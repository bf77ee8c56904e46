# ============================================================================
# setup.tcl
# Libraries, layout views and corners
# ============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir $::env(FLOW_DIR)
set top      hessian_bdet

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set line_macro  RM_IHPSG13_1P_512x64_c2_bm_bist
set table_macro RM_IHPSG13_2P_256x32_c2_bm_bist

define_corners slow fast

# The cells' Liberty is the kit flow's, the one that sign-off times with: the
# kit's own copy is a later revision whose slow-corner delays read the
# labeler's worst path 0.28 ns longer (run 54's path table), so that the
# flow's figures parted from sign-off's by that much (run 53). The SRAMs'
# views are the kit's, as sign-off reads the 256x32 one; the 512x64 one is
# the same in both.
set kit_flow  [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform  $kit_flow/platforms/ihp-sg13g2

read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${line_macro}_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${table_macro}_slow_1p08V_125C.lib

read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${line_macro}_fast_1p32V_m55C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${table_macro}_fast_1p32V_m55C.lib

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

# The views that sign-off reads the layout with: the kit flow's technology,
# cell and 512x64 views, and the kit's own 256x32 view, which the flow lacks
set lef_files [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/${line_macro}.lef \
    $kit/sg13g2_sram/lef/${table_macro}.lef]

# Wire estimates from the kit flow, whose extraction rules sign-off uses too
set rc_script $platform/setRC.tcl

# Signals route on Metal2 to Metal5 and reach the cells' pins on Metal1
set signal_layers Metal2-Metal5

# The hold cell serves only a bus keeper
set dont_use_cells {sg13g2_sighold}

# ----------------------------------------------------------------------------
# Settings of the layout tool's own
# ----------------------------------------------------------------------------

# Each stage reads the tool's own settings for it from LAYOUT_SETTINGS, so
# that the flow scripts keep to common commands.
proc stage_settings {stage} {
    if {![info exists ::env(LAYOUT_SETTINGS)]} return
    set file [file join $::env(LAYOUT_SETTINGS) $stage.tcl]
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}
