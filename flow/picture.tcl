# ============================================================================
# picture.tcl
# Layout picture of the placed block
# ============================================================================

source flow/setup.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $flow_dir/place.def

# The TopMetal1 straps would hide the cells
save_image -width 1600 -display_option {Layers/TopMetal1 false} $flow_dir/reports/place.png
