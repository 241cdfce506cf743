# Simulation

.PHONY: four-state four-state-bad scan-shift scan-shift-bad

# No control output may be unknown after either reset
four-state:
	bash tools/four_state.sh build/sim/four_state

# The same check on RTL whose record valid flop has lost its reset must fail
four-state-bad:
	@bash tools/four_state.sh build/sim/four_state_bad tests/cases/faults/record_valid_no_reset.patch; status=$$?; \
	if [ $$status -eq 0 ]; then echo "four-state: the check passed RTL without the record valid reset"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "four-state: the bad case did not reach the check"; exit 1; fi
	@echo "four-state: the bad case failed as it must"

# Every chain of the final netlist must shift at 25 MHz with the routed delays
scan-shift:
	bash tools/scan_shift.sh build/sim/scan_shift_$(OUTLINE) $(OUTLINE)

# The same netlist with one chain cut short must fail in the bench, not before it
scan-shift-bad:
	@bash tools/scan_shift.sh build/sim/scan_shift_bad_$(OUTLINE) $(OUTLINE) break; status=$$?; \
	if [ $$status -eq 0 ]; then echo "scan-shift: the check passed a broken chain"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "scan-shift: the bad case did not reach the check"; exit 1; fi
	@echo "scan-shift: the bad case failed as it must"
