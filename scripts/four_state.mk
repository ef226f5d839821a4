# FOUR-STATE RESET SIMULATION
.PHONY: four-state four-state-negative

four-state:
	bash scripts/four_state_reset.sh

# The check must fail when rst_n is never asserted, and on an unknown control
# output rather than on a build or testbench fault.
FOUR_STATE_NEGATIVE_LOG = build/four_state/negative.log

four-state-negative:
	@mkdir -p $(dir $(FOUR_STATE_NEGATIVE_LOG))
	@if bash scripts/four_state_reset.sh --rst-n-never-low > $(FOUR_STATE_NEGATIVE_LOG) 2>&1; then \
	  echo "four-state-negative: the check passed with rst_n never asserted"; exit 1; \
	fi
	@grep -E '^(rst_n held|FIGURE .* unknown in [1-9]|first failure|FOUR-STATE)' $(FOUR_STATE_NEGATIVE_LOG)
	@tail -n 1 $(FOUR_STATE_NEGATIVE_LOG) | grep -qx 'FOUR-STATE FAIL' || \
	  { echo "four-state-negative: no FOUR-STATE FAIL verdict"; exit 1; }
	@grep -qE '^FIGURE (decision[0-3]_valid|apb_pready|apb_pslverr) unknown in [1-9]' $(FOUR_STATE_NEGATIVE_LOG) || \
	  { echo "four-state-negative: the check failed, but not on an unknown control output"; exit 1; }
	@echo "four-state-negative: the check failed on an unknown control output, as it should"
