# ============================================================================
# line_budget.mk
# Line budget of the comb case on the RTL
# ============================================================================

LINE_BUDGET_DIR       ?= build/line_budget
LINE_BUDGET_SEED      ?= 1
LINE_BUDGET_PLUSARGS  ?= +period_ns=7.692

# Empty runs the committed comb case. A number writes the comb case with
# that many scratches into the work folder and runs that instead.
LINE_BUDGET_SCRATCHES ?=

LINE_BUDGET_RUN = $(LINE_BUDGET_DIR)/run
LINE_BUDGET_LOG = $(LINE_BUDGET_DIR)/comb.log

.PHONY: line-budget

# The bench reads its case from tests/cases/ below the folder that it runs
# in, so it runs in a folder of its own with absolute paths in its list.
# The folder is emptied first, so that no earlier case or log can stand in.
# RTL_FILES and KIT_MODELS come from the flow's and the own checks' make
# files, which must be included ahead of this one.
line-budget:
	@rm -rf $(LINE_BUDGET_RUN) $(LINE_BUDGET_LOG)
	@mkdir -p $(LINE_BUDGET_RUN)/tests/cases
	@printf '%s\n' $(abspath $(KIT_MODELS) $(RTL_FILES) tb/hessian_bdet_tb.sv) > $(LINE_BUDGET_DIR)/files.f
	@if [ -n "$(LINE_BUDGET_SCRATCHES)" ]; then \
	  python3 tests/gen_cases.py --cases $(LINE_BUDGET_RUN)/tests/cases \
	      --comb-scratches $(LINE_BUDGET_SCRATCHES) || { echo "LINE BUDGET FAIL"; exit 1; }; \
	else \
	  cp tests/cases/comb.hex tests/cases/comb_records.hex $(LINE_BUDGET_RUN)/tests/cases/ \
	    || { echo "LINE BUDGET FAIL"; exit 1; }; \
	fi
	@( cd $(LINE_BUDGET_RUN) && \
	  $(call simulate,$(abspath $(LINE_BUDGET_DIR))/files.f,hessian_bdet_tb,$(LINE_BUDGET_SEED)) \
	      +test=comb $(LINE_BUDGET_PLUSARGS) ) > $(LINE_BUDGET_LOG) 2>&1; \
	code=$$?; \
	measured=$$(grep -h "^test=comb: lines .* cycles a line$$" $(LINE_BUDGET_LOG)); \
	verdict=$$(grep -h "^BENCH " $(LINE_BUDGET_LOG) | tail -n 1); \
	echo "line-budget: comb case$(if $(LINE_BUDGET_SCRATCHES), with $(LINE_BUDGET_SCRATCHES) scratches), log in $(LINE_BUDGET_LOG)"; \
	if [ -n "$$measured" ]; then echo "line-budget: $${measured#test=comb: }"; fi; \
	if [ $$code -eq 0 ] && [ -n "$$measured" ] && [ "$$verdict" = "BENCH PASS" ]; then \
	  echo "LINE BUDGET PASS"; \
	  exit 0; \
	fi; \
	case "$$verdict" in \
	  *"over the budget of"*) echo "line-budget: over the budget, after every record matched";; \
	  "") echo "line-budget: the run ended without a verdict (exit $$code)"; tail -n 5 $(LINE_BUDGET_LOG);; \
	  *) echo "line-budget: the run failed before the budget was checked (exit $$code)"; echo "$$verdict";; \
	esac; \
	echo "LINE BUDGET FAIL"; \
	exit 1
