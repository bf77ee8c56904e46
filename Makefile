# ============================================================================
# Makefile
# Build targets of hessian_bdet
# ============================================================================

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include flow/report.mk
include tests/checks.mk
include tests/line_budget.mk

# ----------------------------------------------------------------------------
# Function and continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/hessian_bdet.toml
SIGNOFF_CORES ?= 4

.PHONY: model-check function ci

model-check:
	python3 tests/test_model.py

function: model-check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

ci: function ci-flow flow-report

# Picture of the latest layout for the README
readme-picture:
	@mkdir -p doc/images
	PICTURE_DEF=$(or $(PICTURE_DEF),$(FLOW_DIR)/place.def) $(PICTURE) flow/readme_picture.tcl

# ----------------------------------------------------------------------------
# Sign-off: the whole flow to GDS, the sign-off command, then our own checks
# ----------------------------------------------------------------------------

.PHONY: signoff

# SIGNOFF_FLAGS passes more options to the command, such as --release or
# --record
SIGNOFF_FLAGS ?=

signoff: $(GDS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	    --out build/signoff/hessian_bdet || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-clocks check-layers || status=1; \
	$(MAKE) --no-print-directory flow-report || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory line-budget || status=1; \
	exit $$status
