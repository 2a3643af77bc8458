# ============================================================================
# checks.mk: own checks of flat timing, clocks, IR drop and channels
# ============================================================================

STA ?= sta -no_init -threads $(THREADS)

# Whole sign-off runs of both levels (layout/final.v, parasitics/CORNER.spef)
FLAT_TOP_OUT  ?= $(BUILD_ROOT)/signoff/tsi_top
FLAT_PORT_OUT ?= $(BUILD_ROOT)/signoff/tsi_port
FLAT_MODES    ?= func shift
FLAT_CORNERS  ?= SS FF
CHECKS_DIR    ?= $(BUILD_ROOT)/checks

IR_PORT_DB    ?= $(BUILD_ROOT)/tsi_port/final.odb
IR_TOP_DB     ?= $(BUILD_ROOT)/tsi_top/final.odb
IR_PORT_LIB   ?= $(BUILD_ROOT)/tsi_port/tsi_port_SS.lib
IR_CORNER     ?= TT

CHANNELS_PORT_DB ?= $(BUILD_ROOT)/tsi_port/place.odb
CHANNELS_TOP_DB  ?= $(BUILD_ROOT)/tsi_top/place.odb

FLAT_ENV = TOP_OUT=$(FLAT_TOP_OUT) PORT_OUT=$(FLAT_PORT_OUT) WORK=$(CHECKS_DIR)

.PHONY: flat-timing flat-timing-case gray-bus gray-bus-case clock-tree clock-tree-case
.PHONY: ir-drop ir-drop-case check-channels check-channels-case

# Checks that make own-checks runs, as NAME=TARGET, where NAME is the first
# part of the check's pending keys (NAME:ITEM)
OWN_CHECKS ?= flat_timing=flat-timing gray_bus=gray-bus clock_tree=clock-tree \
              ir_drop=ir-drop channels=check-channels scan_select=scan-select

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Every mode and corner runs, then the target fails if any one failed
flat-timing:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(FLAT_ENV) MODE=$$mode CORNER=$$corner scripts/check_run.sh $(CHECKS_DIR)/flat_timing_$${mode}_$$corner.log \
	      $(STA) -exit scripts/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# A partition register made 2 ns slow must fail setup
flat-timing-case:
	mkdir -p $(CHECKS_DIR)
	! $(FLAT_ENV) MODE=func CORNER=SS CASE=tests/cases/flat_timing_slow.tcl $(STA) -exit scripts/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat_timing_case.log 2>&1
	grep -E '^(PASS|FAIL|CASE) ' $(CHECKS_DIR)/flat_timing_case.log
	grep -q '^FAIL setup_func_SS' $(CHECKS_DIR)/flat_timing_case.log

# ----------------------------------------------------------------------------
# Gray pointer buses
# ----------------------------------------------------------------------------

gray-bus:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(FLAT_ENV) MODE=func CORNER=$$corner scripts/check_run.sh $(CHECKS_DIR)/gray_bus_$$corner.log \
	    $(STA) -exit scripts/gray_bus.tcl || status=1; \
	done; \
	exit $$status

# One bit 300 ps late must break the spread
gray-bus-case:
	mkdir -p $(CHECKS_DIR)
	! $(FLAT_ENV) MODE=func CORNER=SS CASE=tests/cases/gray_bus_slow_bit.tcl $(STA) -exit scripts/gray_bus.tcl \
	  > $(CHECKS_DIR)/gray_bus_case.log 2>&1
	grep -E '^(PASS|FAIL|CASE) ' $(CHECKS_DIR)/gray_bus_case.log
	grep -q '^FAIL spread_func_SS' $(CHECKS_DIR)/gray_bus_case.log

# ----------------------------------------------------------------------------
# Clock trees through the hierarchy
# ----------------------------------------------------------------------------

clock-tree:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(FLAT_ENV) MODE=func CORNER=$$corner scripts/check_run.sh $(CHECKS_DIR)/clock_tree_$$corner.log \
	    $(STA) -exit scripts/clock_tree.tcl || status=1; \
	done; \
	exit $$status

# One register clocked 150 ps late must break the core_clk skew
clock-tree-case:
	mkdir -p $(CHECKS_DIR)
	! $(FLAT_ENV) MODE=func CORNER=SS CASE=tests/cases/clock_tree_late_sink.tcl $(STA) -exit scripts/clock_tree.tcl \
	  > $(CHECKS_DIR)/clock_tree_case.log 2>&1
	grep -E '^(PASS|FAIL|CASE) ' $(CHECKS_DIR)/clock_tree_case.log
	grep -q '^FAIL core_clk_skew_SS' $(CHECKS_DIR)/clock_tree_case.log

# ----------------------------------------------------------------------------
# Static IR drop of both levels
# ----------------------------------------------------------------------------

# The partition runs first, since the top adds its drop to the partition's
ir-drop:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	DB=$(IR_PORT_DB) CORNER=$(IR_CORNER) WORK=$(CHECKS_DIR) scripts/check_run.sh $(CHECKS_DIR)/ir_drop_tsi_port.log \
	  $(OPENROAD) -exit scripts/ir_drop.tcl || status=1; \
	grep -E '^NOTE ' $(CHECKS_DIR)/ir_drop_tsi_port.log; \
	DB=$(IR_TOP_DB) PORT_LIB=$(IR_PORT_LIB) CORNER=$(IR_CORNER) WORK=$(CHECKS_DIR) scripts/check_run.sh $(CHECKS_DIR)/ir_drop_tsi_top.log \
	  $(OPENROAD) -exit scripts/ir_drop.tcl || status=1; \
	grep -E '^NOTE ' $(CHECKS_DIR)/ir_drop_tsi_top.log; \
	exit $$status

# Register files at 40 mW each must break the partition's share
ir-drop-case:
	mkdir -p $(CHECKS_DIR)/ir_drop_case
	! DB=$(IR_PORT_DB) CORNER=$(IR_CORNER) WORK=$(CHECKS_DIR)/ir_drop_case CASE=tests/cases/ir_drop_hot_macros.tcl \
	  $(OPENROAD) -exit scripts/ir_drop.tcl > $(CHECKS_DIR)/ir_drop_case.log 2>&1
	grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/ir_drop_case.log
	grep -q '^FAIL tsi_port_VDD' $(CHECKS_DIR)/ir_drop_case.log

# ----------------------------------------------------------------------------
# Partition utilization and top channels
# ----------------------------------------------------------------------------

check-channels:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	DB=$(CHANNELS_PORT_DB) scripts/check_run.sh $(CHECKS_DIR)/check_channels_tsi_port.log \
	  $(OPENROAD) -exit scripts/check_channels.tcl || status=1; \
	DB=$(CHANNELS_TOP_DB) scripts/check_run.sh $(CHECKS_DIR)/check_channels_tsi_top.log \
	  $(OPENROAD) -exit scripts/check_channels.tcl || status=1; \
	exit $$status

# A partition moved 15 um east must break the channels
check-channels-case:
	mkdir -p $(CHECKS_DIR)
	! DB=$(CHANNELS_TOP_DB) CASE=tests/cases/channels_wide.tcl $(OPENROAD) -exit scripts/check_channels.tcl \
	  > $(CHECKS_DIR)/check_channels_case.log 2>&1
	grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/check_channels_case.log
	grep -q '^FAIL channel_width' $(CHECKS_DIR)/check_channels_case.log

# ----------------------------------------------------------------------------
# Scan flops held on SI in the shift mode
# ----------------------------------------------------------------------------

SCAN_SELECT_PORT ?= $(BUILD_ROOT)/tsi_port/final.v
SCAN_SELECT_TOP  ?= $(BUILD_ROOT)/tsi_top/final.v

.PHONY: scan-select scan-select-case

scan-select:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for level in tsi_port tsi_top; do \
	  netlist=$(SCAN_SELECT_PORT); \
	  if [ $$level = tsi_top ]; then netlist=$(SCAN_SELECT_TOP); fi; \
	  NETLIST=$$netlist PORT_NETLIST=$(SCAN_SELECT_PORT) WORK=$(CHECKS_DIR)/scan_select_$$level \
	    scripts/check_run.sh $(CHECKS_DIR)/scan_select_$$level.log scripts/scan_select.sh $$level || status=1; \
	done; \
	exit $$status

# One scan flop of the partition with SE tied low must fail the proof
scan-select-case:
	mkdir -p $(CHECKS_DIR)
	awk '!done && /^ *SDFH/ { flop = 1 } flop && !done && sub(/\.SE\([^)]*\)/, ".SE(1'\''b0)") { done = 1 } 1' \
	  $(SCAN_SELECT_PORT) > $(CHECKS_DIR)/scan_select_case.v
	! NETLIST=$(CHECKS_DIR)/scan_select_case.v WORK=$(CHECKS_DIR)/scan_select_case \
	  scripts/scan_select.sh tsi_port > $(CHECKS_DIR)/scan_select_case.log 2>&1
	grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/scan_select_case.log
	grep -q '^FAIL scan_select_tsi_port' $(CHECKS_DIR)/scan_select_case.log

# ----------------------------------------------------------------------------
# IR drop breakdown by layer
# ----------------------------------------------------------------------------

# The workload's instance power of the whole sign-off runs, each register file
# with its macro_mw, and the partition at the top with its own run's power.
# The top is fed at bump points made afresh from the database's own grid,
# since a table from another grid puts its points off the straps.
BREAKDOWN_DIR      ?= $(CHECKS_DIR)/ir_breakdown
BREAKDOWN_PORT_DB  ?= $(IR_PORT_DB)
BREAKDOWN_TOP_DB   ?= $(IR_TOP_DB)
BREAKDOWN_MACRO_W  ?= fakeregfile_64x64 1.5e-3 fakeregfile_128x64 2.0e-3

.PHONY: ir-breakdown
ir-breakdown:
	mkdir -p $(BREAKDOWN_DIR)/tsi_port $(BREAKDOWN_DIR)/tsi_top
	port_w=$$(python3 -c "import json; print(json.load(open('$(FLAT_PORT_OUT)/report.json'))['figures']['power_mw'] / 1e3)") && \
	DB=$(BREAKDOWN_PORT_DB) POWER=$(FLAT_PORT_OUT)/power/instances.tsv OUT=$(BREAKDOWN_DIR)/tsi_port \
	  ADDED_POWER="$(BREAKDOWN_MACRO_W)" $(OPENROAD) -exit scripts/ir_breakdown.tcl \
	  > $(BREAKDOWN_DIR)/tsi_port/network.log 2>&1 && \
	DB=$(BREAKDOWN_TOP_DB) OUT=$(BREAKDOWN_DIR)/tsi_top/power.toml $(OPENROAD) -exit scripts/bump_sources.tcl \
	  > $(BREAKDOWN_DIR)/tsi_top/bumps.log 2>&1 && \
	DB=$(BREAKDOWN_TOP_DB) POWER=$(FLAT_TOP_OUT)/power/instances.tsv OUT=$(BREAKDOWN_DIR)/tsi_top \
	  SOURCES=$(BREAKDOWN_DIR)/tsi_top/power.toml ADDED_POWER="$(BREAKDOWN_MACRO_W) tsi_port $$port_w" \
	  $(OPENROAD) -exit scripts/ir_breakdown.tcl > $(BREAKDOWN_DIR)/tsi_top/network.log 2>&1
	grep -E '^(NOTE|FAIL) ' $(BREAKDOWN_DIR)/tsi_port/network.log $(BREAKDOWN_DIR)/tsi_top/network.log
	cmp -s $(BREAKDOWN_DIR)/tsi_top/power.toml signoff/tsi_top.power.toml \
	  || echo "NOTE sources: signoff/tsi_top.power.toml is not the table of $(BREAKDOWN_TOP_DB)'s grid"
	for level in tsi_port tsi_top; do \
	  for rail in VDD VSS; do \
	    OMP_NUM_THREADS=$(THREADS) python3 scripts/ir_breakdown.py $(BREAKDOWN_DIR)/$$level/$$rail.sp --supply 0.7 \
	      > $(BREAKDOWN_DIR)/$$level/$$rail.txt || exit 1; \
	    cat $(BREAKDOWN_DIR)/$$level/$$rail.txt; \
	  done; \
	done
