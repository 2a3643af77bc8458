# ============================================================================
# Makefile: build, test and sign-off targets of Bergerac-TSI
# ============================================================================

.DEFAULT_GOAL := ci

include flow/flow.mk

SIGNOFF ?= signoff
JOBS    ?= 8

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

.PHONY: model-test region-size vectors

model-test:
	python3 model/test_model.py
	python3 model/region_size.py --quick

region-size:
	mkdir -p $(BUILD_ROOT)/model
	python3 model/region_size.py --check | tee $(BUILD_ROOT)/model/region_size.txt

vectors:
	python3 model/vectors.py

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

.PHONY: scan-sim scan-sim-case

scan-sim:
	scripts/scan_shift_sim.sh $(LEVEL)

# A bypassed flop must fail the shift
scan-sim-case:
	! CASE=tests/cases/scan_chain_skipped.tcl scripts/scan_shift_sim.sh $(LEVEL)

# ----------------------------------------------------------------------------
# Function checks of both levels
# ----------------------------------------------------------------------------

.PHONY: function-port function-top

function-port:
	$(SIGNOFF) run signoff/tsi_port.toml -j $(JOBS) --only lock,design,bench --out $(BUILD_ROOT)/signoff/function_tsi_port

function-top:
	$(SIGNOFF) run signoff/tsi_top.toml -j $(JOBS) --only lock,design,bench --out $(BUILD_ROOT)/signoff/function_tsi_top

# ----------------------------------------------------------------------------
# Early constraint checks
# ----------------------------------------------------------------------------

.PHONY: early-port early-top

early-port: $(BUILD_ROOT)/tsi_port/place.odb
	$(SIGNOFF) run signoff/tsi_port.toml -j $(JOBS) --early $(BUILD_ROOT)/tsi_port/place.odb --out $(BUILD_ROOT)/signoff/early_tsi_port

early-top:
	$(MAKE) synth LEVEL=tsi_top
	$(SIGNOFF) run signoff/tsi_top.toml -j $(JOBS) --early $(BUILD_ROOT)/tsi_top/synth.v --out $(BUILD_ROOT)/signoff/early_tsi_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci

ci: model-test function-port function-top
	$(MAKE) place check-floorplan LEVEL=tsi_port
	$(MAKE) early-port
	$(MAKE) early-top
