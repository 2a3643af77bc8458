# ============================================================================
# flow.mk: make targets of the implementation flow
# ============================================================================

LEVEL      ?= tsi_port
BUILD_ROOT ?= build
BUILD_DIR  := $(BUILD_ROOT)/$(LEVEL)
THREADS    ?= 4

export LEVEL BUILD_DIR BUILD_ROOT THREADS

YOSYS    ?= yosys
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

# The top places the partition by its abstract, written from the placed partition
PARTITION_VIEWS_tsi_top := $(BUILD_ROOT)/tsi_port/tsi_port.lef $(BUILD_ROOT)/tsi_port/tsi_port_SS.lib
PARTITION_VIEWS         := $(PARTITION_VIEWS_$(LEVEL))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan pdn place abstract groute check-floorplan check-floorplan-case

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn:       $(BUILD_DIR)/pdn.odb
place:     $(BUILD_DIR)/place.odb
abstract:  $(BUILD_DIR)/$(LEVEL).lef
groute:    $(BUILD_DIR)/groute.odb

$(BUILD_DIR)/synth.v: flow/synth.tcl $(SETTINGS) $(RTL_FILES)
	mkdir -p $(BUILD_DIR)
	$(YOSYS) -c flow/synth.tcl -q -l $(BUILD_DIR)/synth.log

$(BUILD_DIR)/floorplan.odb: flow/floorplan.tcl flow/scan_replace.tcl flow/load.tcl $(SETTINGS) $(BUILD_DIR)/synth.v $(PARTITION_VIEWS)
	$(OPENROAD) -log $(BUILD_DIR)/floorplan.log -exit flow/floorplan.tcl

$(BUILD_DIR)/pdn.odb: flow/pdn.tcl $(SETTINGS) $(BUILD_DIR)/floorplan.odb
	$(OPENROAD) -log $(BUILD_DIR)/pdn.log -exit flow/pdn.tcl

$(BUILD_DIR)/place.odb: flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) $(SDC) $(BUILD_DIR)/pdn.odb
	$(OPENROAD) -log $(BUILD_DIR)/place.log -exit flow/place.tcl

$(BUILD_DIR)/$(LEVEL).lef: flow/abstract.tcl $(BUILD_DIR)/place.odb
	$(OPENROAD) -log $(BUILD_DIR)/abstract.log -exit flow/abstract.tcl

$(BUILD_DIR)/groute.odb: flow/groute.tcl $(SETTINGS) $(BUILD_DIR)/place.odb
	$(OPENROAD) -log $(BUILD_DIR)/groute.log -exit flow/groute.tcl

ifneq ($(LEVEL),tsi_port)
$(PARTITION_VIEWS):
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) abstract LEVEL=tsi_port
endif

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD_DIR)/place.odb
	$(OPENROAD) -exit scripts/check_floorplan.tcl

# The damaged copy must be rejected
check-floorplan-case: $(BUILD_DIR)/place.odb
	! CASE=tests/cases/floorplan_misplaced.tcl $(OPENROAD) -exit scripts/check_floorplan.tcl
