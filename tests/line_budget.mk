# ============================================================================
# line_budget.mk
# Line budget of the comb, worst and joins cases on the RTL
# ============================================================================

LINE_BUDGET_DIR       ?= build/line_budget
LINE_BUDGET_SEED      ?= 1
LINE_BUDGET_PLUSARGS  ?= +period_ns=7.692
LINE_BUDGET_CASES     ?= comb worst joins

# Empty runs the committed comb case. A number writes the comb case with
# that many scratches into the work folder and runs that instead.
LINE_BUDGET_SCRATCHES ?=

.PHONY: line-budget

# The bench reads its case from tests/cases/ below the folder that it runs
# in, so each case runs in a folder of its own with absolute paths in its
# list. The folder is emptied first, so that no earlier case or log can
# stand in. RTL_FILES and KIT_MODELS come from the flow's and the own
# checks' make files, which must be included ahead of this one.
line-budget:
	@rm -rf $(LINE_BUDGET_DIR)/run $(LINE_BUDGET_DIR)/*.log
	@mkdir -p $(LINE_BUDGET_DIR)
	@printf '%s\n' $(abspath $(KIT_MODELS) $(RTL_FILES) tb/hessian_bdet_tb.sv) > $(LINE_BUDGET_DIR)/files.f
	@status=0; \
	for name in $(LINE_BUDGET_CASES); do \
	  run=$(LINE_BUDGET_DIR)/run/$$name; \
	  log=$(LINE_BUDGET_DIR)/$$name.log; \
	  mkdir -p $$run/tests/cases; \
	  if [ $$name = comb ] && [ -n "$(LINE_BUDGET_SCRATCHES)" ]; then \
	    python3 tests/gen_cases.py --cases $$run/tests/cases \
	        --comb-scratches $(LINE_BUDGET_SCRATCHES) > /dev/null || status=1; \
	  else \
	    cp tests/cases/$$name.hex tests/cases/$${name}_records.hex $$run/tests/cases/ || status=1; \
	  fi; \
	  ( cd $$run && \
	    $(call simulate,$(abspath $(LINE_BUDGET_DIR))/files.f,hessian_bdet_tb,$(LINE_BUDGET_SEED)) \
	        +test=$$name $(LINE_BUDGET_PLUSARGS) ) > $$log 2>&1; \
	  code=$$?; \
	  measured=$$(grep -h "^test=$$name: lines .* cycles a line$$" $$log); \
	  verdict=$$(grep -h "^BENCH " $$log | tail -n 1); \
	  note=""; \
	  if [ $$name = comb ] && [ -n "$(LINE_BUDGET_SCRATCHES)" ]; then note=" with $(LINE_BUDGET_SCRATCHES) scratches"; fi; \
	  echo "line-budget: $$name case$$note, log in $$log"; \
	  if [ -n "$$measured" ]; then echo "line-budget: $$name: $${measured#test=$$name: }"; fi; \
	  if [ $$code -eq 0 ] && [ -n "$$measured" ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "line-budget: $$name: within the budget"; \
	    continue; \
	  fi; \
	  status=1; \
	  case "$$verdict" in \
	    *"over the budget of"*) echo "line-budget: $$name: over the budget, after every record matched";; \
	    "") echo "line-budget: $$name: the run ended without a verdict (exit $$code)"; tail -n 5 $$log;; \
	    *) echo "line-budget: $$name: the run failed before the budget was checked (exit $$code)"; echo "$$verdict";; \
	  esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "LINE BUDGET PASS"; else echo "LINE BUDGET FAIL"; fi; \
	exit $$status
