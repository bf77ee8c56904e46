# ============================================================================
# readme_picture.tcl
# Small layout picture for the README
# ============================================================================

source flow/setup.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The TopMetal1 straps would hide the cells
save_image -width 480 -display_option {Layers/TopMetal1 false} doc/images/layout.png
