# ============================================================================
# Makefile
# Build targets of hessian_bdet
# ============================================================================

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include tests/checks.mk

# ----------------------------------------------------------------------------
# Function and continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/hessian_bdet.toml
SIGNOFF_CORES ?= 8

.PHONY: model-check function ci

model-check:
	python3 tests/test_model.py

function: model-check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

ci: function ci-flow

# Picture of the latest layout for the README
readme-picture:
	@mkdir -p doc/images
	PICTURE_DEF=$(or $(PICTURE_DEF),$(FLOW_DIR)/place.def) $(PICTURE) flow/readme_picture.tcl
