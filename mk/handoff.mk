# ============================================================================
# handoff.mk: hand-off views and their timing and IR reports
# ============================================================================

HANDOFF_ROOT ?= $(BUILD_ROOT)/handoff
HANDOFF_WORK ?= $(HANDOFF_ROOT)/work
REPORTS_DIR  ?= $(HANDOFF_ROOT)/reports

HANDOFF_ENV = BUILD_ROOT=$(BUILD_ROOT) HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_WORK=$(HANDOFF_WORK) \
              STA="$(STA)" OPENROAD="$(OPENROAD)"

.PHONY: handoff handoff-case reports reports-inputs report-crossings crossings-case

# ----------------------------------------------------------------------------
# Views of both levels
# ----------------------------------------------------------------------------

# Built from the final databases as they stand (make final LEVEL=... first);
# COMMIT_tsi_port and COMMIT_tsi_top name the commit of each database
handoff:
	$(HANDOFF_ENV) scripts/handoff.sh

# An SDC with 50 ps more setup uncertainty on core_clk, a LEF one row too
# tall and the slow timing view in place of the fast one must each fail
# their read-back
handoff-case:
	mkdir -p $(HANDOFF_WORK)/case/tsi_port
	! $(PYTHON) scripts/handoff_liberty.py $(HANDOFF_ROOT)/tsi_port/tsi_port_SS.lib \
	  $(HANDOFF_ROOT)/tsi_port/tsi_port_TT.lib $(HANDOFF_ROOT)/tsi_port/tsi_port_SS.lib \
	  > $(HANDOFF_WORK)/case/liberty.log 2>&1
	cat $(HANDOFF_WORK)/case/liberty.log
	grep -q '^FAIL corner_order' $(HANDOFF_WORK)/case/liberty.log
	sed 's/^set_clock_uncertainty -setup 30.0000 core_clk/set_clock_uncertainty -setup 80.0000 core_clk/' \
	  $(HANDOFF_ROOT)/tsi_port/tsi_port.func.sdc > $(HANDOFF_WORK)/case/tsi_port.func.sdc
	! LEVEL=tsi_port BUILD_ROOT=$(HANDOFF_ROOT) BUILD_DIR=$(HANDOFF_WORK)/case MODE=func \
	  NETLIST=$(HANDOFF_ROOT)/tsi_port/tsi_port.v SPEF=$(HANDOFF_ROOT)/tsi_port/tsi_port.spef \
	  SDC=$(HANDOFF_WORK)/case/tsi_port.func.sdc FLOW_REPORTS=$(BUILD_ROOT)/tsi_port \
	  $(STA) -exit scripts/handoff_timing.tcl > $(HANDOFF_WORK)/case/sdc.log 2>&1
	grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/case/sdc.log
	grep -q '^FAIL setup_func_SS' $(HANDOFF_WORK)/case/sdc.log
	awk '/^  SIZE / { $$4 = $$4 + 0.27 } { print }' $(HANDOFF_ROOT)/tsi_port/tsi_port.lef \
	  > $(HANDOFF_WORK)/case/tsi_port/tsi_port.lef
	for corner in SS TT FF; do ln -sf $(abspath $(HANDOFF_ROOT))/tsi_port/tsi_port_$$corner.lib $(HANDOFF_WORK)/case/tsi_port/; done
	! LEVEL=tsi_top BUILD_ROOT=$(HANDOFF_WORK)/case BUILD_DIR=$(HANDOFF_WORK)/case \
	  PARTITION_DEF=$(BUILD_ROOT)/tsi_port/final.def PARTITION_NETLIST=$(HANDOFF_ROOT)/tsi_port/tsi_port.v \
	  TOP_NETLIST=$(HANDOFF_ROOT)/tsi_top/tsi_top.v $(OPENROAD) -exit scripts/handoff_lef.tcl \
	  > $(HANDOFF_WORK)/case/lef.log 2>&1
	grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/case/lef.log
	grep -q '^FAIL outline' $(HANDOFF_WORK)/case/lef.log

# ----------------------------------------------------------------------------
# Flat timing and IR reports of the hand-off
# ----------------------------------------------------------------------------

# The own checks read a level as OUT/layout/final.v and OUT/parasitics/CORNER.spef
REPORTS_INPUTS = $(REPORTS_DIR)/inputs

reports-inputs:
	for level in tsi_port tsi_top; do \
	  mkdir -p $(REPORTS_INPUTS)/$$level/layout $(REPORTS_INPUTS)/$$level/parasitics; \
	  ln -sf $(abspath $(HANDOFF_ROOT))/$$level/$$level.v $(REPORTS_INPUTS)/$$level/layout/final.v; \
	  for corner in SS TT FF; do \
	    ln -sf $(abspath $(HANDOFF_ROOT))/$$level/$$level.spef $(REPORTS_INPUTS)/$$level/parasitics/$$corner.spef; \
	  done; \
	done

REPORT_SETTINGS = CHECKS_DIR=$(REPORTS_DIR)/checks FLAT_TOP_OUT=$(REPORTS_INPUTS)/tsi_top \
                 FLAT_PORT_OUT=$(REPORTS_INPUTS)/tsi_port IR_PORT_DB=$(BUILD_ROOT)/tsi_port/final.odb \
                 IR_TOP_DB=$(BUILD_ROOT)/tsi_top/final.odb IR_PORT_LIB=$(HANDOFF_ROOT)/tsi_port/tsi_port_SS.lib

# A failing check still leaves its report, so every part runs and the
# summary carries each verdict; the parts can run side by side (make -j2)
REPORT_CHECKS = flat-timing gray-bus clock-tree ir-drop

reports: $(addprefix report-,$(REPORT_CHECKS)) report-crossings
	$(PYTHON) scripts/handoff_reports.py $(REPORTS_DIR) $(HANDOFF_ROOT)

report-crossings: reports-inputs
	mkdir -p $(REPORTS_DIR)/checks
	for corner in $(FLAT_CORNERS); do \
	  TOP_OUT=$(REPORTS_INPUTS)/tsi_top PORT_OUT=$(REPORTS_INPUTS)/tsi_port WORK=$(REPORTS_DIR)/checks \
	    MODE=func CORNER=$$corner $(STA) -exit scripts/flat_crossings.tcl \
	    > $(REPORTS_DIR)/checks/crossings_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL) ' $(REPORTS_DIR)/checks/crossings_$$corner.log; \
	done; true

report-%: reports-inputs
	mkdir -p $(REPORTS_DIR)/checks
	-$(MAKE) --no-print-directory $(REPORT_SETTINGS) $*

# The last wire of one tx_clk crossing 1 ns slow must break its bound
crossings-case: reports-inputs
	mkdir -p $(REPORTS_DIR)/checks
	printf '%s\n' \
	  'set path [lindex [find_timing_paths -from [get_clocks p5_tx_clk] -to [get_clocks core_clk] -path_delay max] 0]' \
	  'set points [get_property $$path points]' \
	  'set driver [get_property [lindex $$points end-1] pin]' \
	  'set_assigned_delay -net -from $$driver -to [get_property [lindex $$points end] pin] 1000.0' \
	  'puts "CASE [get_full_name $$driver] 1000 ps"' > $(REPORTS_DIR)/checks/crossings_case.tcl
	! TOP_OUT=$(REPORTS_INPUTS)/tsi_top PORT_OUT=$(REPORTS_INPUTS)/tsi_port WORK=$(REPORTS_DIR)/checks \
	  MODE=func CORNER=SS CASE=$(REPORTS_DIR)/checks/crossings_case.tcl $(STA) -exit scripts/flat_crossings.tcl \
	  > $(REPORTS_DIR)/checks/crossings_case.log 2>&1
	grep -E '^(PASS|FAIL|CASE) ' $(REPORTS_DIR)/checks/crossings_case.log
	grep -q '^FAIL tx_to_core_SS' $(REPORTS_DIR)/checks/crossings_case.log
