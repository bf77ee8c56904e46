# ============================================================================
# report.mk
# The repaired layout timed as sign-off takes it
# ============================================================================

# A stage after the repair that changes no layout: each corner in a session
# of its own, extracted with the technology LEF's cut resistance and the
# corner's extraction rules (flow/report.tcl), then timed with the kit
# flow's cell Liberty by the stand-alone timer (flow/report_timing.tcl). It
# hangs on its own checksum, and lives outside flow.mk so that the stages
# before it keep theirs.

REPORT_DIR     = $(FLOW_DIR)/report
REPORT_CORNERS = slow fast
REPORT_FILES   = flow/report.tcl flow/report_libs.tcl flow/report_timing.tcl flow/report.mk $(SETUP_FILES)

.PHONY: flow-report

$(REPORT_DIR)/report.sum: $(REPAIRED) FORCE
	$(call checksum,$(REPAIRED) $(FLOW_DIR)/eco.v $(FLOW_DIR)/rules/slow.rules $(FLOW_DIR)/rules/fast.rules \
	    constraints/func.sdc $(REPORT_FILES),$(LAYOUT) $(TIMER))

$(REPORT_DIR)/%_figures.txt: $(REPORT_DIR)/report.sum
	$(call run_stage,report_$*,REPORT_CORNER=$* $(LAYOUT) flow/report.tcl)
	$(call run_stage,report_timing_$*,REPORT_CORNER=$* $(TIMER) flow/report_timing.tcl)

flow-report: $(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/$(corner)_figures.txt)
	@cat $^
