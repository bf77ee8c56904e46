# ============================================================================
# power.tcl
# Power of the final layout from one activity file
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# ----------------------------------------------------------------------------
# Layout, constraints, parasitics and activity
# ----------------------------------------------------------------------------

read_db $::env(POWER_DB)

# Propagated clocks, as on the built trees
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $::env(POWER_REPORT)
report_activity_annotation > $report
report_power -digits 5 >> $report

# Each SRAM alone, so that the check can take them out of the totals
report_power -digits 5 -instances [get_cells -filter "ref_name =~ RM_IHPSG13_*"] >> $report
