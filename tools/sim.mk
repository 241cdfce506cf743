# Four-state simulation

.PHONY: four-state four-state-bad

# No control output may be unknown after either reset
four-state:
	bash tools/four_state.sh build/sim/four_state

# The same check on RTL whose record valid flop has lost its reset must fail
four-state-bad:
	@if bash tools/four_state.sh build/sim/four_state_bad tests/cases/faults/record_valid_no_reset.patch; then \
	  echo "four-state: the check passed RTL without the record valid reset"; exit 1; fi
	@echo "four-state: the bad case failed as it must"
