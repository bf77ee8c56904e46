# ============================================================================
# hessian_bdet.toml
# Sign-off configuration of the block
# ============================================================================

include = "signoff/hessian_bdet.limits.toml"
design  = "design.json"

# Layout results ---------------------------------------------------------------
[files]
synth = "build/flow/synth/hessian_bdet.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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

# Scan, added by the layout flow ---------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# Power workload -------------------------------------------------------------
[power]
workload = "test=workload"
