# ============================================================================
# checks.mk
# Reset X check and scan shift simulation
# ============================================================================

OWN_CHECKS = xcheck xcheck-netlist scan-shift
OWN_DIR   ?= build/owncheck

KIT_REF    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

.PHONY: own-checks xcheck xcheck-netlist scan-shift

own-checks: $(OWN_CHECKS)

# A run passes on exit 0 with its pass line last: $(call own_result,LOG,NAME,PASS_LINE)
define own_result
if [ $$code -eq 0 ] && [ "$$(tail -n 1 $(1))" = "$(3)" ]; then \
  echo "$(2): pass"; \
else \
  echo "$(2): FAIL (exit $$code), log in $(1)"; \
  grep -E "FAIL|rror" $(1) | head -20; \
  status=1; \
fi
endef

# ----------------------------------------------------------------------------
# Outputs known after reset
# ----------------------------------------------------------------------------

# Each seed starts the clocks at other phases
XCHECK_DIR   = $(OWN_DIR)/xcheck
XCHECK_SEEDS ?= 1 2 3 4 5 6 7 8

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(KIT_MODELS) $(RTL_FILES) tests/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@status=0; \
	for seed in $(XCHECK_SEEDS); do \
	  log=$(XCHECK_DIR)/seed_$$seed.log; \
	  $(call simulate,$(XCHECK_DIR)/files.f,xcheck_tb,$$seed) > $$log 2>&1; \
	  code=$$?; \
	  $(call own_result,$$log,xcheck seed $$seed,XCHECK PASS); \
	done; \
	if [ $$status -eq 0 ]; then echo "XCHECK PASS"; else echo "XCHECK FAIL"; fi; \
	exit $$status

# The same bench on the placed netlist, whose cells carry no optimism about
# unknown conditions
XCHECK_NETLIST ?= $(FLOW_DIR)/place.v

xcheck-netlist:
	@mkdir -p $(XCHECK_DIR)
	@test -f $(XCHECK_NETLIST) || { echo "xcheck-netlist: $(XCHECK_NETLIST) is missing"; echo "XCHECK FAIL"; exit 1; }
	@printf '%s\n' $(KIT_MODELS) $(XCHECK_NETLIST) tests/xcheck_tb.sv > $(XCHECK_DIR)/netlist_files.f
	@status=0; \
	for seed in $(XCHECK_SEEDS); do \
	  log=$(XCHECK_DIR)/netlist_seed_$$seed.log; \
	  $(call simulate_gates,$(XCHECK_DIR)/netlist_files.f,xcheck_tb,$$seed) +netlist > $$log 2>&1; \
	  code=$$?; \
	  $(call own_result,$$log,xcheck netlist seed $$seed,XCHECK PASS); \
	done; \
	if [ $$status -eq 0 ]; then echo "XCHECK PASS"; else echo "XCHECK FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_NETLIST ?= $(FLOW_DIR)/place.v
SCAN_REPORT  ?= $(FLOW_DIR)/reports/floorplan_check.txt
SCAN_DIR      = $(OWN_DIR)/scan

scan-shift:
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_lengths.py --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) \
	    --out $(SCAN_DIR)/lengths.hex
	@printf '%s\n' $(KIT_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@status=0; \
	log=$(SCAN_DIR)/scan_shift.log; \
	$(call simulate_gates,$(SCAN_DIR)/files.f,scan_shift_tb,1) +lengths=$(SCAN_DIR)/lengths.hex > $$log 2>&1; \
	code=$$?; \
	grep "^scan chain" $$log; \
	$(call own_result,$$log,scan shift,SCAN SHIFT PASS); \
	if [ $$status -eq 0 ]; then echo "SCAN SHIFT PASS"; else echo "SCAN SHIFT FAIL"; fi; \
	exit $$status
