# ============================================================================
# flow.mk: make targets of the implementation flow
# ============================================================================

LEVEL      ?= tsi_port
BUILD_ROOT ?= build
BUILD_DIR  := $(BUILD_ROOT)/$(LEVEL)
THREADS    ?= 4

export LEVEL BUILD_DIR BUILD_ROOT THREADS

YOSYS    ?= yosys
PYTHON   ?= python3
OPENROAD ?= openroad -no_init -threads $(THREADS)
SHELL    := /bin/bash

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_COMMON := rtl/tsi_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_PORT   ?= $(sort $(wildcard rtl/port/*.sv))
RTL_TOP    ?= $(sort $(wildcard rtl/top/*.sv))

RTL_FILES_tsi_port := $(RTL_COMMON) $(RTL_PORT)
RTL_FILES_tsi_top  := $(RTL_COMMON) $(RTL_PORT) $(RTL_TOP)
RTL_FILES          := $(RTL_FILES_$(LEVEL))
export RTL_FILES

SETTINGS := flow/settings/$(LEVEL).tcl
SDC      := constraints/$(LEVEL).func.sdc

# The top reads the partition's LEF from its floorplan on, and its timing
# views at both corners from the clock tree on
PARTITION_LEF_tsi_top   := $(BUILD_ROOT)/tsi_port/tsi_port.lef
PARTITION_LIBS_tsi_top  := $(BUILD_ROOT)/tsi_port/tsi_port_SS.lib $(BUILD_ROOT)/tsi_port/tsi_port_FF.lib
PARTITION_LEF           := $(PARTITION_LEF_$(LEVEL))
PARTITION_LIBS          := $(PARTITION_LIBS_$(LEVEL))
PARTITION_GDS_tsi_top   := $(BUILD_ROOT)/tsi_port/final.gds
PARTITION_GDS           := $(PARTITION_GDS_$(LEVEL))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan pdn place abstract groute cts route finish gds views final check-floorplan check-floorplan-case

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn:       $(BUILD_DIR)/pdn.odb
place:     $(BUILD_DIR)/place.odb
groute:    $(BUILD_DIR)/groute.odb
cts:       $(BUILD_DIR)/cts.odb
route:     $(BUILD_DIR)/route.odb
finish:    $(BUILD_DIR)/final.odb
gds:       $(BUILD_DIR)/final.gds
views:     $(BUILD_DIR)/$(LEVEL).lef $(BUILD_DIR)/$(LEVEL)_SS.lib $(BUILD_DIR)/$(LEVEL)_TT.lib $(BUILD_DIR)/$(LEVEL)_FF.lib
final:     gds views

$(BUILD_DIR)/synth.v: flow/synth.tcl $(SETTINGS) $(RTL_FILES)
	mkdir -p $(BUILD_DIR)
	$(YOSYS) -c flow/synth.tcl -q -l $(BUILD_DIR)/synth.log

$(BUILD_DIR)/floorplan.odb: flow/floorplan.tcl flow/scan_replace.tcl flow/load.tcl $(SETTINGS) $(BUILD_DIR)/synth.v $(PARTITION_LEF)
	$(OPENROAD) -log $(BUILD_DIR)/floorplan.log -exit flow/floorplan.tcl

$(BUILD_DIR)/pdn.odb: flow/pdn.tcl $(SETTINGS) $(BUILD_DIR)/floorplan.odb
	$(OPENROAD) -log $(BUILD_DIR)/pdn.log -exit flow/pdn.tcl

$(BUILD_DIR)/place.odb: flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) $(SDC) $(BUILD_DIR)/pdn.odb
	$(OPENROAD) -log $(BUILD_DIR)/place.log -exit flow/place.tcl

$(BUILD_DIR)/groute.odb: flow/groute.tcl $(SETTINGS) $(BUILD_DIR)/place.odb
	$(OPENROAD) -log $(BUILD_DIR)/groute.log -exit flow/groute.tcl

# Early partition view from the placed database, with budgeted clock latency
abstract: $(BUILD_DIR)/place.odb
	$(OPENROAD) -log $(BUILD_DIR)/abstract.log -exit flow/abstract.tcl

# Early views at every corner, one session each, copied to EARLY_ROOT, where a
# top can be built before the partition is routed (make LEVEL=tsi_top
# BUILD_ROOT=$(EARLY_ROOT) ...); the top's sign-off reads the final views
EARLY_ROOT ?= $(BUILD_ROOT)/early
.PHONY: abstract-views
abstract-views: $(BUILD_DIR)/place.odb
	for corner in SS TT FF ; do \
	  CORNER=$$corner $(OPENROAD) -log $(BUILD_DIR)/abstract_$$corner.log -exit flow/abstract.tcl || exit 1 ; \
	done
	mkdir -p $(EARLY_ROOT)/$(LEVEL)
	cp $(BUILD_DIR)/$(LEVEL).lef $(BUILD_DIR)/$(LEVEL)_SS.lib $(BUILD_DIR)/$(LEVEL)_TT.lib $(BUILD_DIR)/$(LEVEL)_FF.lib $(EARLY_ROOT)/$(LEVEL)/

# Early views of the built tree, each corner in a session of its own
.PHONY: cts-views
cts-views: $(BUILD_DIR)/cts.odb
	for corner in LEF SS TT FF ; do \
	  VIEW_SOURCE=cts VIEW_DIR=$(EARLY_ROOT)/$(LEVEL) CORNER=$$corner \
	    $(OPENROAD) -log $(BUILD_DIR)/cts_views_$$corner.log -exit flow/views.tcl || exit 1 ; \
	done

$(BUILD_DIR)/cts.odb: flow/cts.tcl flow/clock_sink_slew.tcl flow/clock_leaf_rule.tcl flow/clock_balance.tcl flow/clock_trunk.tcl flow/shift_overlay.tcl $(SETTINGS) $(SDC) $(BUILD_DIR)/place.odb $(PARTITION_LIBS)
	$(OPENROAD) -log $(BUILD_DIR)/cts.log -exit flow/cts.tcl

$(BUILD_DIR)/grt.odb: flow/route.tcl flow/shift_overlay.tcl $(SETTINGS) $(BUILD_DIR)/cts.odb
	$(OPENROAD) -log $(BUILD_DIR)/route.log -exit flow/route.tcl

$(BUILD_DIR)/route.odb: flow/detail.tcl $(BUILD_DIR)/grt.odb
	$(OPENROAD) -log $(BUILD_DIR)/detail.log -exit flow/detail.tcl

# A level named in ECO_LEVELS repairs timing on the routed database, and the
# finish stage then fills and extracts eco.odb in place of route.odb. The
# stage times route.odb at each corner in a session of its own, repairs,
# routes again (the changed nets with every other net held, or with
# eco_route_scope all every net on its guides), times the result the same
# way, and fails when a slack or the router's marker count is worse than
# before; the failed database is kept as eco_failed.odb. On a copy of
# port 5's routed database these sessions took hold from -2.0 to +6.7 ps (SS)
# and -2.7 to +3.7 ps (FF) with 226 hold buffers, setup and the router's
# 2,007 markers unchanged, and the comparison passed (repair 187 s, route
# 2,862 s at three threads). At the top (top 17, held route, outside the
# flow) the repair met hold in both modes with 1,341 buffers and the held
# route left 15 markers; the top now routes every net again (flow/settings).
ECO_LEVELS   ?= tsi_port tsi_top
ECO_CORNERS  := SS FF
FINISH_INPUT := $(if $(filter $(LEVEL),$(ECO_LEVELS)),eco,route)
export FINISH_INPUT

.PHONY: eco
eco: $(BUILD_DIR)/eco.odb

$(BUILD_DIR)/eco.odb: flow/eco.tcl $(SETTINGS) $(SDC) $(BUILD_DIR)/route.odb $(PARTITION_LIBS)
	rm -f $@ $(BUILD_DIR)/eco_repaired.odb $(BUILD_DIR)/eco_failed.odb $(BUILD_DIR)/eco_route.spef $(BUILD_DIR)/eco_eco.spef
	for corner in $(ECO_CORNERS) ; do \
	  ECO_STEP=timing ECO_INPUT=route CORNER=$$corner \
	    $(OPENROAD) -log $(BUILD_DIR)/eco_route_$$corner.log -exit flow/eco.tcl || exit 1 ; \
	done
	ECO_STEP=repair $(OPENROAD) -log $(BUILD_DIR)/eco.log -exit flow/eco.tcl
	ECO_STEP=route $(OPENROAD) -log $(BUILD_DIR)/eco_detail.log -exit flow/eco.tcl
	for corner in $(ECO_CORNERS) ; do \
	  ECO_STEP=timing ECO_INPUT=eco CORNER=$$corner \
	    $(OPENROAD) -log $(BUILD_DIR)/eco_eco_$$corner.log -exit flow/eco.tcl || { mv $@ $(BUILD_DIR)/eco_failed.odb ; exit 1 ; } ; \
	done
	ECO_STEP=compare ECO_CORNERS="$(ECO_CORNERS)" $(OPENROAD) -log $(BUILD_DIR)/eco_compare.log -exit flow/eco.tcl || { mv $@ $(BUILD_DIR)/eco_failed.odb ; exit 1 ; }

# A second round on eco.odb, for a top whose partition views changed after
# its first round: repair to no setup margin, and route the changed nets with
# every other net held, since a few dozen hold buffers do not need the two
# and a half hours of a route of every net. The round runs the same sessions
# in eco_round/ on a copy of eco.odb, and its result replaces eco.odb; the
# first round's database stays as eco_round1.odb. A round that left markers
# can be followed by one that only routes their nets again, from its failed
# database (ECO_ROUTE_ONLY=1 ECO_ROUTE_MARKER_NETS=1, with ECO_ROUND_DIR,
# ECO_ROUND_DB and ECO_ROUND_MARKERS naming the new folder and the old files).
# ECO_HOLD_MARGIN_PS sets a round's hold margin, and ECO_DELAY_CELLS_HOLD_ONLY=1
# keeps the delay cells (HB*xp67) out of its slew and setup repair (top 24's
# second round, after the first had driven a read-data wire with HB1xp67).
# ECO_HOLD_LOADS lists load pins whose paths flat timing (make flat-timing)
# reads short of hold while the partition's views read them met; the round
# gives each a delay cell of its own (ECO_HOLD_CELL, HB1xp67 by default).
ECO_ROUND_DIR     ?= $(BUILD_DIR)/eco_round
ECO_ROUND_DB      ?= $(BUILD_DIR)/eco.odb
ECO_ROUND_MARKERS ?= $(BUILD_DIR)/eco_markers.rpt

.PHONY: eco-round
eco-round:
	rm -rf $(ECO_ROUND_DIR)
	mkdir -p $(ECO_ROUND_DIR)
	cp $(ECO_ROUND_DB) $(ECO_ROUND_DIR)/route.odb
	cp $(ECO_ROUND_MARKERS) $(ECO_ROUND_DIR)/route_drc.rpt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -o $(ECO_ROUND_DIR)/route.odb $(ECO_ROUND_DIR)/eco.odb \
	  BUILD_DIR=$(ECO_ROUND_DIR) ECO_ROUTE_SCOPE=held ECO_SETUP_MARGIN_PS=0
	cp -n $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco_round1.odb
	cp $(ECO_ROUND_DIR)/eco.odb $(BUILD_DIR)/eco.odb

$(BUILD_DIR)/final.odb: flow/finish.tcl $(BUILD_DIR)/$(FINISH_INPUT).odb
	$(OPENROAD) -log $(BUILD_DIR)/finish.log -exit flow/finish.tcl

$(BUILD_DIR)/final.gds: scripts/gds_merge.py $(BUILD_DIR)/final.odb $(PARTITION_GDS)
	$(PYTHON) scripts/gds_merge.py $(LEVEL) $(BUILD_DIR) $(PARTITION_GDS)

# Final views, each corner in a session of its own
$(BUILD_DIR)/$(LEVEL).lef: flow/views.tcl flow/partition_lef.tcl $(BUILD_DIR)/final.odb
	CORNER=LEF $(OPENROAD) -log $(BUILD_DIR)/views_lef.log -exit flow/views.tcl

$(BUILD_DIR)/$(LEVEL)_%.lib: flow/views.tcl $(BUILD_DIR)/final.odb
	CORNER=$* $(OPENROAD) -log $(BUILD_DIR)/views_$*.log -exit flow/views.tcl

# Slew at the partitions' data inputs in the routed top, for the partition's
# views (flow/view_timing.tcl); the settings file is generated and committed
INPUT_SLEW_DB ?= $(BUILD_ROOT)/tsi_top/route.odb
.PHONY: input-slew
input-slew:
	test -f $(INPUT_SLEW_DB)
	for corner in SS TT FF ; do \
	  CORNER=$$corner DATABASE=$(INPUT_SLEW_DB) SPEF=$(BUILD_ROOT)/tsi_top/input_slew.spef \
	    OUT=$(BUILD_ROOT)/tsi_top/input_slew_$$corner.tcl LEVEL=tsi_top BUILD_DIR=$(BUILD_ROOT)/tsi_top \
	    $(OPENROAD) -log $(BUILD_ROOT)/tsi_top/input_slew_$$corner.log -exit scripts/partition_input_slew.tcl || exit 1 ; \
	done
	{ echo "# Generated by make input-slew (scripts/partition_input_slew.tcl) from $(notdir $(INPUT_SLEW_DB)) of the top" ; \
	  cat $(BUILD_ROOT)/tsi_top/input_slew_SS.tcl $(BUILD_ROOT)/tsi_top/input_slew_TT.tcl $(BUILD_ROOT)/tsi_top/input_slew_FF.tcl ; \
	} > flow/settings/tsi_port_input_slew.tcl

ifneq ($(LEVEL),tsi_port)
$(PARTITION_LEF) $(PARTITION_LIBS) $(PARTITION_GDS):
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) final LEVEL=tsi_port
endif

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD_DIR)/place.odb
	$(OPENROAD) -exit scripts/check_floorplan.tcl

# The damaged copy must be rejected
check-floorplan-case: $(BUILD_DIR)/place.odb
	! CASE=tests/cases/floorplan_misplaced.tcl $(OPENROAD) -exit scripts/check_floorplan.tcl
