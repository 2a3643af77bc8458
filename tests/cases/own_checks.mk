# ============================================================================
# own_checks.mk: stand-in own checks with known verdicts
# ============================================================================

CASE_DIR ?= build/checks/own_case

.PHONY: setup-fails both-fail unknown-state silent-exit early-stop

# Setup misses, hold meets
setup-fails:
	@scripts/check_run.sh $(CASE_DIR)/$@.log bash -c \
	  'printf "VERDICT setup_func_SS FAIL WNS -37.1 ps\nVERDICT hold_func_SS PASS WNS 6.9 ps\n1 passed, 1 failed\n"; exit 1'

both-fail:
	@scripts/check_run.sh $(CASE_DIR)/$@.log bash -c \
	  'printf "VERDICT setup_func_SS FAIL WNS -37.1 ps\nVERDICT hold_func_SS FAIL WNS -2.0 ps\n0 passed, 2 failed\n"; exit 1'

unknown-state:
	@scripts/check_run.sh $(CASE_DIR)/$@.log bash -c \
	  'printf "VERDICT setup_func_SS PENDING WNS -37.1 ps\nVERDICT hold_func_SS PASS WNS 6.9 ps\n2 passed, 0 failed\n"'

silent-exit:
	@exit 3

# Stops after its first item, before the closing count
early-stop:
	@scripts/check_run.sh $(CASE_DIR)/$@.log bash -c \
	  'printf "VERDICT setup_func_SS FAIL WNS -37.1 ps\nError: flat_timing.tcl, 71 invalid command name\n"; exit 1'
