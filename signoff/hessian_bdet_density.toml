# ============================================================================
# hessian_bdet_density.toml
# The kit's density rules on the layout without metal fill
# ============================================================================

include = "signoff/hessian_bdet.limits.toml"
design  = "design.json"

# Layout results, from the flow's folder (-D flow=FOLDER for another) -------
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/hessian_bdet.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# Modes ------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Memories -------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The block draws no metal fill and no TopMetal2, which belong to the chip,
# so this configuration is expected to fail on density. It measures what
# the chip's fill must add. The command runs the extra rules with the
# density rules, for almost two hours, so use the drc group alone.
[decks]
density = true
