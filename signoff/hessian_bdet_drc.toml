# ============================================================================
# hessian_bdet_drc.toml
# DRC with the kit's extra rules, for a release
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

# The extra rules run on one core for over an hour at this size, so they run
# in this configuration of their own, with the drc group alone
[decks]
extra_rules = true
