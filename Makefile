# ============================================================================
# Makefile: build, test and sign-off targets of Bergerac-TSI
# ============================================================================

.DEFAULT_GOAL := ci

include flow/flow.mk
-include $(sort $(wildcard mk/*.mk))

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

.PHONY: scan-sim scan-sim-case scan-shift-final

scan-sim:
	scripts/scan_shift_sim.sh $(LEVEL)

# A bypassed flop must fail its chain
scan-sim-case:
	mkdir -p $(CHECKS_DIR)
	! CASE=tests/cases/scan_chain_skipped.tcl scripts/scan_shift_sim.sh $(LEVEL) > $(CHECKS_DIR)/scan_sim_case.log 2>&1
	grep -E '^(CASE|VERDICT) ' $(CHECKS_DIR)/scan_sim_case.log
	grep -q '^CASE .* now bypasses ' $(CHECKS_DIR)/scan_sim_case.log
	grep -qE '^VERDICT scan_chain[0-3]_$(LEVEL) FAIL ' $(CHECKS_DIR)/scan_sim_case.log

# The finished databases, which sign-off judges
SCAN_PORT_DB ?= $(BUILD_ROOT)/tsi_port/final.odb
SCAN_TOP_DB  ?= $(BUILD_ROOT)/tsi_top/final.odb

scan-shift-final:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for level in tsi_port tsi_top; do \
	  SCAN_STAGE=final PORT_DB=$(SCAN_PORT_DB) TOP_DB=$(SCAN_TOP_DB) \
	    scripts/check_run.sh $(CHECKS_DIR)/scan_shift_$$level.log scripts/scan_shift_sim.sh $$level || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset and SLVT share
# ----------------------------------------------------------------------------

.PHONY: four-state four-state-case slvt-share slvt-share-case

SLVT_DB ?= $(BUILD_DIR)/place.odb

four-state:
	scripts/check_run.sh $(CHECKS_DIR)/four_state.log scripts/four_state_reset.sh

# An output register without reset must fail
four-state-case:
	! CASE=tests/cases/four_state_bad.patch scripts/four_state_reset.sh

slvt-share: $(SLVT_DB)
	DB=$(SLVT_DB) $(OPENROAD) -exit scripts/slvt_share.tcl

# Cells swapped to SLVT in memory must fail
slvt-share-case: $(SLVT_DB)
	! DB=$(SLVT_DB) CASE=tests/cases/slvt_heavy.tcl $(OPENROAD) -exit scripts/slvt_share.tcl

# ----------------------------------------------------------------------------
# Function checks of both levels
# ----------------------------------------------------------------------------

.PHONY: function-port function-top

function-port:
	$(SIGNOFF) run signoff/tsi_port.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD_ROOT)/signoff/function_tsi_port

function-top:
	$(SIGNOFF) run signoff/tsi_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD_ROOT)/signoff/function_tsi_top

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
# Bump feed sites of the top, as sign-off power sources
# ----------------------------------------------------------------------------

.PHONY: bump-sources

# signoff/tsi_top.power.toml is generated from the top's power grid and
# committed; rerun after a change to the top's die or grid
bump-sources: $(BUILD_ROOT)/tsi_top/pdn.odb
	DB=$(BUILD_ROOT)/tsi_top/pdn.odb OUT=signoff/tsi_top.power.toml $(OPENROAD) -exit scripts/bump_sources.tcl

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-port signoff-top own-checks own-checks-case slvt-share-final

# Whole runs write to build/signoff/NAME, where the top's levels check finds
# the partition's verdict
signoff-port:
	$(MAKE) final LEVEL=tsi_port
	$(SIGNOFF) run signoff/tsi_port.toml -j $(JOBS)

signoff-top:
	$(MAKE) gds LEVEL=tsi_top
	$(SIGNOFF) run signoff/tsi_top.toml -j $(JOBS)

# A failed item passes only while signoff/pending lists it as NAME:ITEM
OWN_CHECKS += four_state=four-state slvt_share=slvt-share-final scan_shift=scan-shift-final

own-checks:
	OWN_CHECKS_DIR=$(CHECKS_DIR)/own scripts/own_checks.sh $(OWN_CHECKS)

# Stand-in checks with known verdicts, and flat timing without its inputs
own-checks-case:
	tests/cases/own_checks_case.sh

# A missing database fails here, where slvt-share would build it
slvt-share-final:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for level in tsi_port tsi_top; do \
	  LEVEL=$$level DB=$(BUILD_ROOT)/$$level/final.odb \
	    scripts/check_run.sh $(CHECKS_DIR)/slvt_share_$$level.log $(OPENROAD) -exit scripts/slvt_share.tcl || status=1; \
	done; \
	exit $$status

signoff:
	status=0 ; \
	$(MAKE) signoff-port || status=1 ; \
	$(MAKE) signoff-top || status=1 ; \
	$(MAKE) own-checks || status=1 ; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci ci-layout

# The model tests, the two function runs and the layout checks one after
# the other, each printing as it goes (5,304 s in the CI run of 534fb7d)
ci: model-test function-port function-top ci-layout

ci-layout:
	$(MAKE) place check-floorplan LEVEL=tsi_port
	$(MAKE) early-port
	$(MAKE) early-top
