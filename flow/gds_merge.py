# ============================================================================
# gds_merge.py
# Routed DEF and cell layouts merged into one GDS
# ============================================================================

import os
import sys

import pya

kit      = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

line_macro  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
table_macro = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The same views that the layout was made with
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", line_macro + ".lef"),
    os.path.join(kit, "sg13g2_sram", "lef", table_macro + ".lef"),
]
gds_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", line_macro + ".gds"),
    os.path.join(kit, "sg13g2_sram", "gds", table_macro + ".gds"),
]

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# The layer map is given by full path, since the technology's own entry
# counts from the DEF's folder and the vias are lost without it.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)

# Cell views from the LEFs give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# ----------------------------------------------------------------------------
# Top cell alone, with every cell filled
# ----------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# The SRAM layouts hold a few empty cells of their own, so only the cells
# that the design places are judged.
placed = result.cell(design)
empty = [result.cell(index).name for index in placed.each_child_cell() if result.cell(index).is_empty()]
for name in empty:
    print("gds merge: cell %s has no layout" % name)

result.write(out_gds)
print("gds merge: %s, %d cells, %d empty" % (out_gds, result.cells(), len(empty)))
sys.exit(1 if empty else 0)
