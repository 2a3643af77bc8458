# ============================================================================
# coverage.mk: line and branch coverage of both levels
# ============================================================================

.PHONY: coverage-port coverage-top

coverage-port:
	$(SIGNOFF) run signoff/tsi_port.toml -j $(JOBS) --only coverage --out $(BUILD_ROOT)/cov/port

coverage-top:
	$(SIGNOFF) run signoff/tsi_top.toml -j $(JOBS) --only coverage --out $(BUILD_ROOT)/cov/top
