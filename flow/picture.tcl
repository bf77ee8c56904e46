# ============================================================================
# picture.tcl
# Layout picture of the placed block
# ============================================================================

source flow/setup.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $flow_dir/place.def

save_image -width 1600 $flow_dir/reports/place.png
