# ============================================================================
# flow.mk
# Stage targets from synthesis to routing
# ============================================================================

FLOW_DIR  ?= build/flow
RTL_FILES ?= rtl/hessian_bdet_pkg.sv $(filter-out rtl/hessian_bdet_pkg.sv,$(sort $(wildcard rtl/*.sv)))

NETLIST   := $(FLOW_DIR)/synth/hessian_bdet.v
FLOORPLAN := $(FLOW_DIR)/floorplan.odb
PLACED    := $(FLOW_DIR)/place.odb
CLOCKED   := $(FLOW_DIR)/cts.odb
HELD      := $(FLOW_DIR)/hold.odb
GROUTED   := $(FLOW_DIR)/global_route.odb
ROUTED    := $(FLOW_DIR)/route.odb
REPAIRED  := $(FLOW_DIR)/eco.odb
GDS       := $(FLOW_DIR)/final.gds

export FLOW_DIR THREADS DIE_WIDTH DIE_HEIGHT

SETUP_FILES = flow/setup.tcl flow/flow.mk tools/tools.mk

# A stage is redone when the content of its inputs changes, not their dates:
# each stage hangs on a checksum file that is rewritten only when it differs.
define checksum
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_stage,NAME,COMMAND[,LOG_DIR]), logs in $(FLOW_DIR)/logs by default
define run_stage
	@mkdir -p $(or $(3),$(FLOW_DIR)/logs)
	@echo "$(1): log in $(or $(3),$(FLOW_DIR)/logs)/$(1).log"
	@$(2) > $(or $(3),$(FLOW_DIR)/logs)/$(1).log 2>&1 || { tail -40 $(or $(3),$(FLOW_DIR)/logs)/$(1).log; exit 1; }
endef

.PHONY: synth floorplan place check-floorplan cts check-clocks hold global-route route eco gds ci-flow clean FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW_DIR)/synth.sum: FORCE
	$(call checksum,$(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTHESIS) $(RTL_FILES))

$(NETLIST): $(FLOW_DIR)/synth.sum
	@mkdir -p $(FLOW_DIR)/synth
	$(call run_stage,synth,$(SYNTHESIS) $(FLOW_DIR)/synth constraints/func.sdc $(RTL_FILES))

synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Floorplan, scan flops and grid
# ----------------------------------------------------------------------------

FLOORPLAN_FILES = flow/floorplan.tcl flow/scan_swap.tcl flow/grid.tcl constraints/func.sdc

$(FLOW_DIR)/floorplan.sum: $(NETLIST) FORCE
	$(call checksum,$(NETLIST) $(FLOORPLAN_FILES) $(SETUP_FILES),$(LAYOUT) $(DIE_WIDTH) $(DIE_HEIGHT))

$(FLOORPLAN): $(FLOW_DIR)/floorplan.sum
	$(call run_stage,floorplan,NETLIST=$(NETLIST) $(LAYOUT) flow/floorplan.tcl)

floorplan: $(FLOORPLAN)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_FILES = flow/place.tcl flow/scan_stitch.tcl flow/picture.tcl scripts/check_floorplan.py constraints/func.sdc \
              $(wildcard tools/settings/place.tcl)

$(FLOW_DIR)/place.sum: $(FLOORPLAN) FORCE
	$(call checksum,$(FLOORPLAN) $(PLACE_FILES) $(SETUP_FILES),$(LAYOUT))

$(PLACED): $(FLOW_DIR)/place.sum
	$(call run_stage,place,$(LAYOUT) flow/place.tcl)
	$(call run_stage,picture,$(PICTURE) flow/picture.tcl)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place.def \
	    --report $(FLOW_DIR)/reports/floorplan_check.txt || echo "floorplan check: FAIL, see check-floorplan"

place: $(PLACED)

check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place.def

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

CTS_FILES = flow/cts.tcl flow/clock_report.tcl scripts/check_clocks.py constraints/func.sdc $(wildcard tools/settings/cts.tcl)

$(FLOW_DIR)/cts.sum: $(PLACED) FORCE
	$(call checksum,$(PLACED) $(CTS_FILES) $(SETUP_FILES),$(LAYOUT))

$(CLOCKED): $(FLOW_DIR)/cts.sum
	$(call run_stage,cts,$(LAYOUT) flow/cts.tcl)
	python3 scripts/check_clocks.py $(FLOW_DIR)/reports/cts_clocks.txt \
	    > $(FLOW_DIR)/reports/cts_check.txt || echo "clock check: FAIL, see check-clocks"

cts: $(CLOCKED)

# The tree as built and as the final layout holds it: routing and the
# repairs move the insertion by up to 0.17 ns (release 1.2)
check-clocks: $(CLOCKED) $(REPAIRED)
	@status=0; \
	echo "clock tree stage:"; python3 scripts/check_clocks.py $(FLOW_DIR)/reports/cts_clocks.txt || status=1; \
	echo "final layout:"; python3 scripts/check_clocks.py $(FLOW_DIR)/reports/eco_clocks.txt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

HOLD_FILES = flow/hold.tcl flow/hold_shift.tcl flow/timing.tcl constraints/func.sdc constraints/shift.sdc \
             $(wildcard tools/settings/hold.tcl)

$(FLOW_DIR)/hold.sum: $(CLOCKED) FORCE
	$(call checksum,$(CLOCKED) $(HOLD_FILES) $(SETUP_FILES),$(LAYOUT))

$(HELD): $(FLOW_DIR)/hold.sum
	$(call run_stage,hold,$(LAYOUT) flow/hold.tcl)
	$(call run_stage,hold_shift,$(LAYOUT) flow/hold_shift.tcl)

hold: $(HELD)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

GROUTE_FILES = flow/global_route.tcl flow/timing.tcl scripts/congestion_picture.py scripts/check_floorplan.py \
               constraints/func.sdc \
               $(wildcard tools/settings/global_route.tcl)

$(FLOW_DIR)/global_route.sum: $(HELD) FORCE
	$(call checksum,$(HELD) $(GROUTE_FILES) $(SETUP_FILES),$(LAYOUT))

$(GROUTED): $(FLOW_DIR)/global_route.sum
	$(call run_stage,global_route,$(LAYOUT) flow/global_route.tcl)
	python3 scripts/congestion_picture.py --def $(FLOW_DIR)/global_route.def \
	    --report $(FLOW_DIR)/reports/global_route_congestion.rpt --out $(FLOW_DIR)/reports/congestion.png

global-route: $(GROUTED)

ROUTE_FILES = flow/route.tcl flow/timing.tcl flow/clock_report.tcl scripts/check_clocks.py scripts/corner_rules.py \
              constraints/func.sdc $(wildcard tools/settings/route.tcl)

# The kit's extraction rules are nominal. The routed figures, the repair and
# the reports use rules of each corner with the capacitance 12% over and
# under them, as sign-off takes its corners.
KIT_FLOW         ?= $(or $(FLOW_HOME),/opt/orfs/flow)
EXTRACTION_RULES  = $(KIT_FLOW)/platforms/ihp-sg13g2/rcx_patterns.rules

$(FLOW_DIR)/route.sum: $(GROUTED) FORCE
	$(call checksum,$(GROUTED) $(ROUTE_FILES) $(SETUP_FILES),$(LAYOUT))

$(ROUTED): $(FLOW_DIR)/route.sum
	python3 scripts/corner_rules.py --scale 1.12 $(EXTRACTION_RULES) $(FLOW_DIR)/rules/slow.rules
	python3 scripts/corner_rules.py --scale 0.88 $(EXTRACTION_RULES) $(FLOW_DIR)/rules/fast.rules
	$(call run_stage,route,$(LAYOUT) flow/route.tcl)
	python3 scripts/check_clocks.py $(FLOW_DIR)/reports/route_clocks.txt \
	    > $(FLOW_DIR)/reports/route_clock_check.txt || echo "clock check on the routed layout: FAIL"

route: $(ROUTED)

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------

ECO_FILES = flow/eco.tcl flow/eco_shift.tcl flow/setup_guard.tcl flow/timing.tcl flow/clock_report.tcl scripts/check_clocks.py \
            scripts/corner_rules.py constraints/func.sdc constraints/shift.sdc $(wildcard tools/settings/eco.tcl)

$(FLOW_DIR)/eco.sum: $(ROUTED) FORCE
	$(call checksum,$(ROUTED) $(ECO_FILES) $(SETUP_FILES),$(LAYOUT))

$(REPAIRED): $(FLOW_DIR)/eco.sum
	$(call run_stage,eco_shift,$(LAYOUT) flow/eco_shift.tcl)
	$(call run_stage,eco,$(LAYOUT) flow/eco.tcl)
	python3 scripts/check_clocks.py $(FLOW_DIR)/reports/eco_clocks.txt \
	    > $(FLOW_DIR)/reports/eco_clock_check.txt || echo "clock check on the repaired layout: FAIL"

eco: $(REPAIRED)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(FLOW_DIR)/gds.sum: $(REPAIRED) FORCE
	$(call checksum,$(REPAIRED) flow/gds_merge.py tools/tools.mk,$(GDS_MERGE))

$(GDS): $(FLOW_DIR)/gds.sum
	$(call run_stage,gds,$(GDS_MERGE) -rd in_def=$(FLOW_DIR)/final.def -rd design=hessian_bdet -rd out_gds=$@ -r flow/gds_merge.py)

gds: $(GDS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of the final layout for the chip. HANDOFF_DIR can point elsewhere, so
# that views are written without touching the flow's own folder.
HANDOFF_DIR   ?= $(FLOW_DIR)/handoff
HANDOFF_LOGS   = $(HANDOFF_DIR)/logs
HANDOFF_CHECK  = $(HANDOFF_DIR)/check
IDLE_REPORT    = $(IDLE_POWER_DIR)/idle_power.txt

# Every figure names the run that made the layout, taken from a folder
# named flowNN unless given
HANDOFF_RUN   ?= $(patsubst flow%,%,$(filter flow%,$(notdir $(FLOW_DIR))))
handoff_run    = $(or $(HANDOFF_RUN),$(error name the run of $(FLOW_DIR): HANDOFF_RUN=NN))

# Port timing of the hand-off netlist runs in OpenSTA, the timer that the
# sign-off command uses, one corner a session
TIMER          = sta -no_splash -exit

HANDOFF_CASES  = func_slow func_fast shift_slow shift_fast
HANDOFF_ALONE  = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/hessian_bdet_$(case).sdc)
case_mode      = $(word 1,$(subst _, ,$(1)))
case_corner    = $(word 2,$(subst _, ,$(1)))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/hessian_bdet,.gds .lef _slow.lib _fast.lib .v .spef _slow.spef _fast.spef _figures.txt) \
                $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc $(HANDOFF_ALONE)

.PHONY: handoff handoff-port-check handoff-model-check handoff-doc

$(HANDOFF_DIR)/handoff.sum: $(REPAIRED) FORCE
	$(call checksum,$(REPAIRED) $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef flow/handoff.tcl flow/handoff_libs.tcl constraints/func.sdc $(SETUP_FILES),$(LAYOUT))

# The abstract, then each corner's timing model in a session of its own
$(HANDOFF_DIR)/hessian_bdet.lef: $(HANDOFF_DIR)/handoff.sum
	$(call run_stage,handoff_lef,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=lef $(LAYOUT) flow/handoff.tcl,$(HANDOFF_LOGS))

$(HANDOFF_DIR)/hessian_bdet_%.lib: $(HANDOFF_DIR)/handoff.sum
	$(call run_stage,handoff_$*,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$* $(LAYOUT) flow/handoff.tcl,$(HANDOFF_LOGS))

# Copies of the final layout, netlist, parasitics and constraints
$(HANDOFF_DIR)/hessian_bdet.gds: $(GDS)
	@mkdir -p $(@D)
	cp $(GDS) $@

$(HANDOFF_DIR)/hessian_bdet.v: $(REPAIRED)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/eco.v $@

$(HANDOFF_DIR)/hessian_bdet.spef: $(REPAIRED)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.spef $@

$(HANDOFF_DIR)/hessian_bdet_%.spef: $(REPAIRED)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final_$*.spef $@

$(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc: $(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Timing sessions on the hand-off netlist and extraction are redone when
# the content of these or of their own script changes
HANDOFF_TIMING_FILES = $(addprefix $(HANDOFF_DIR)/hessian_bdet,.v _slow.spef _fast.spef) flow/handoff_libs.tcl \
                       constraints/func.sdc constraints/shift.sdc

$(HANDOFF_DIR)/sdc.sum $(HANDOFF_DIR)/ports.sum $(HANDOFF_DIR)/model.sum: $(HANDOFF_DIR)/%.sum: \
        $(addprefix $(HANDOFF_DIR)/hessian_bdet,.v _slow.spef _fast.spef) FORCE
	$(call checksum,$(HANDOFF_TIMING_FILES) flow/handoff_$*.tcl,$(TIMER) run $(handoff_run))

# Constraints that stand alone: each port delay resolved into a number on
# the final netlist, one file for each mode and corner
$(HANDOFF_ALONE): $(HANDOFF_DIR)/hessian_bdet_%.sdc: $(HANDOFF_DIR)/sdc.sum
	$(call run_stage,handoff_sdc_$*,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(call case_mode,$*) HANDOFF_CORNER=$(call case_corner,$*) HANDOFF_RUN=$(handoff_run) $(TIMER) flow/handoff_sdc.tcl,$(HANDOFF_LOGS))

# Clock figures of the final layout and the idle power figure. The idle
# report comes from its own run and may be missing, so the table is written
# on every call.
$(HANDOFF_DIR)/hessian_bdet_figures.txt: $(REPAIRED) scripts/handoff_figures.py scripts/check_clocks.py FORCE
	@mkdir -p $(@D)
	python3 scripts/handoff_figures.py $(FLOW_DIR)/reports/eco_clocks.txt $(IDLE_REPORT) --out $@

handoff: $(HANDOFF_VIEWS)

# Port slacks under the block's own and the stand-alone constraints, each
# file, mode and corner in a session of its own, compared by interface
PORT_RESULTS = $(foreach kind,block alone,$(foreach case,$(HANDOFF_CASES),$(HANDOFF_CHECK)/ports_$(kind)_$(case).txt))

$(HANDOFF_CHECK)/ports_block_%.txt: $(HANDOFF_DIR)/ports.sum
	@mkdir -p $(@D)
	$(call run_stage,ports_block_$*,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(call case_corner,$*) HANDOFF_SDC=constraints/$(call case_mode,$*).sdc HANDOFF_OUT=$@ $(TIMER) flow/handoff_ports.tcl,$(HANDOFF_LOGS))

$(HANDOFF_CHECK)/ports_alone_%.txt: $(HANDOFF_DIR)/hessian_bdet_%.sdc $(HANDOFF_DIR)/ports.sum
	@mkdir -p $(@D)
	$(call run_stage,ports_alone_$*,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(call case_corner,$*) HANDOFF_SDC=$< HANDOFF_OUT=$@ $(TIMER) flow/handoff_ports.tcl,$(HANDOFF_LOGS))

$(HANDOFF_DIR)/hessian_bdet_port_slacks.txt: $(PORT_RESULTS) scripts/handoff_ports.py FORCE
	python3 scripts/handoff_ports.py $(PORT_RESULTS) --run $(handoff_run) --out $@

handoff-port-check: $(HANDOFF_DIR)/hessian_bdet_port_slacks.txt

# Port arcs of each corner's timing model against the netlist's own timing
MODEL_RESULTS = $(foreach view,netlist model,$(foreach corner,slow fast,$(HANDOFF_CHECK)/model_$(view)_$(corner).txt))

$(HANDOFF_CHECK)/model_netlist_%.txt: $(HANDOFF_DIR)/model.sum
	@mkdir -p $(@D)
	$(call run_stage,model_netlist_$*,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* HANDOFF_VIEW=netlist HANDOFF_OUT=$@ $(TIMER) flow/handoff_model.tcl,$(HANDOFF_LOGS))

$(HANDOFF_CHECK)/model_model_%.txt: $(HANDOFF_DIR)/hessian_bdet_%.lib $(HANDOFF_DIR)/model.sum
	@mkdir -p $(@D)
	$(call run_stage,model_model_$*,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* HANDOFF_VIEW=model HANDOFF_OUT=$@ $(TIMER) flow/handoff_model.tcl,$(HANDOFF_LOGS))

$(HANDOFF_DIR)/hessian_bdet_model_check.txt: $(MODEL_RESULTS) scripts/handoff_models.py FORCE
	python3 scripts/handoff_models.py $(MODEL_RESULTS) --run $(handoff_run) --out $@

handoff-model-check: $(HANDOFF_DIR)/hessian_bdet_model_check.txt

# Tables of the integration notes, written again from this layout's views,
# reports and sign-off run
SIGNOFF_REPORT ?= build/signoff/hessian_bdet/report.json

handoff-doc: $(HANDOFF_DIR)/hessian_bdet.lef $(HANDOFF_ALONE) $(HANDOFF_DIR)/hessian_bdet_port_slacks.txt \
             $(HANDOFF_DIR)/hessian_bdet_model_check.txt scripts/handoff_doc.py
	python3 scripts/handoff_doc.py doc/integration.rst --run $(handoff_run) --lef $(HANDOFF_DIR)/hessian_bdet.lef \
	    --clocks $(FLOW_DIR)/reports/eco_clocks.txt --clock-check $(FLOW_DIR)/reports/eco_clock_check.txt \
	    --alone-dir $(HANDOFF_DIR) --ports $(HANDOFF_DIR)/hessian_bdet_port_slacks.txt \
	    --models $(HANDOFF_DIR)/hessian_bdet_model_check.txt --chains $(FLOW_DIR)/reports/floorplan_check.txt \
	    --signoff $(SIGNOFF_REPORT) --layout $(FLOW_DIR)/final.def

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The flow as far as it goes, then every check on its result. Each check runs
# even when one before it failed, and any failure fails the target. The
# netlist's equivalence with the RTL is the sign-off command's check, run
# here alone on the flow's layout.
ci-flow: $(REPAIRED)
	@status=0; \
	signoff run signoff/hessian_bdet.toml --early $(FLOW_DIR)/place.def --out build/signoff/early || status=1; \
	signoff run signoff/hessian_bdet.toml -D flow=$(FLOW_DIR) --only equiv -j $(SIGNOFF_CORES) \
	    --out build/signoff/equiv || status=1; \
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place.def \
	    --report $(FLOW_DIR)/reports/floorplan_check.txt || status=1; \
	python3 scripts/check_clocks.py $(FLOW_DIR)/reports/cts_clocks.txt || status=1; \
	python3 scripts/check_clocks.py $(FLOW_DIR)/reports/eco_clocks.txt || status=1; \
	python3 scripts/check_pending.py $(FLOW_DIR)/reports/place_figures.txt \
	    $(FLOW_DIR)/reports/eco_figures.txt || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_DIR)
