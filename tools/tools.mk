# ============================================================================
# tools.mk
# Tool commands and their options
# ============================================================================

# Thread count is pinned, so that runs repeat exactly
THREADS ?= 8

# Synthesis: tools/synth.tcl OUT_DIR SDC RTL_FILES..
SYNTHESIS = THREADS=$(THREADS) gatesyn tools/synth.tcl

# Layout: one Tcl script a stage, with the tool's own settings for each
# stage in tools/settings
LAYOUT    = LAYOUT_SETTINGS=tools/settings laypnr -threads $(THREADS) -no_splash -exit


# Pictures, which the layout tool does not draw
PICTURE   = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit

# GDS merge of the routed DEF with the cells' layouts
GDS_MERGE = klayout -zz

# Versions that a run records
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; openroad -version; sta -version

# Four-state simulation: $(call simulate,FILE_LIST,TOP,SEED), plusargs after
# it. The kit's SRAM models take their functional form.
simulate       = poppy sim --threads $(THREADS) +define+FUNCTIONAL -f $(1) --top $(2) --seed $(3)

# The same on a netlist, with the kit's cell models and without their timing
simulate_gates = poppy sim --threads $(THREADS) +define+FUNCTIONAL -nospecify -f $(1) --top $(2) --seed $(3)

# The same, writing the activity of the nets under SCOPE (a path with /) as
# SAIF, from FROM_NS to the end of the run:
# $(call simulate_activity,FILE_LIST,TOP,SEED,SAIF,SCOPE,FROM_NS). The
# simulator takes the start in ticks of the finest precision, 1 ps with the
# testbench's timescale, and leaves the kit's cells, which are celldefine
# modules, out of the file.
simulate_activity = $(call simulate_gates,$(1),$(2),$(3)) --activity $(4) \
                    --activity-scope $(subst /,.,$(5)) --activity-from $(6)000
