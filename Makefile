# ============================================================================
# Makefile
# Build targets of hessian_bdet
# ============================================================================

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
