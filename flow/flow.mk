# ==============================================================================
# flow.mk  Make targets from synthesis to placement
# ==============================================================================

FLOW_MK_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR     := $(abspath $(FLOW_MK_DIR)/..)

ifndef SYNTH_CMD
include $(PROJECT_DIR)/tools/tools.mk
endif

FLOW_BUILD_DIR  ?= $(PROJECT_DIR)/build/flow
FLOW_RTL        ?= $(PROJECT_DIR)/rtl/dle_pkg.sv \
                   $(filter-out %/dle_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
FLOW_SDC        ?= $(PROJECT_DIR)/flow/constraints/adak_dle.sdc
FLOW_NETLIST    := $(FLOW_BUILD_DIR)/synth/adak_dle.v
FLOW_RESULTS    := $(FLOW_BUILD_DIR)/results/ihp-sg13g2/adak_dle/base
PLACED_DEF      ?= $(FLOW_RESULTS)/3_place.odb.def
IMAGE_EXE       ?= $(shell command -v openroad)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth
synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): $(FLOW_RTL) $(FLOW_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(dir $@)reports
	SYNTH_SOURCES="$(FLOW_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(dir $@)reports \
	$(SYNTH_CMD) > $(dir $@)synth.log 2>&1

# ------------------------------------------------------------------------------
# Layout flow to detailed placement
# ------------------------------------------------------------------------------

# The flow copies the netlist with its own time stamp, which would redo every
# stage on each call. The copies are held as they are while they match.
flow_same = $(shell cmp -s $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && \
                    cmp -s $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && echo same)
flow_hold = $(if $(flow_same),$(foreach file,1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc,\
              -o $(FLOW_RESULTS)/$(file)))

flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(flow_hold) \
            DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk \
            FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_BUILD_DIR) \
            OPENROAD_EXE=$(PNR_EXE) SDC_FILE=$(FLOW_SDC) \
            SYNTH_NETLIST_FILES=$(FLOW_NETLIST)

.PHONY: floorplan place place_report place_images check_floorplan
floorplan: $(FLOW_NETLIST)
	$(flow_make) floorplan

place: $(FLOW_NETLIST)
	$(flow_make) place

place_report: place
	$(flow_make) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place

$(FLOW_RESULTS)/3_place.odb.def: place
	$(flow_make) 3_place.odb.def

# Pictures are drawn by openroad from DEF.
place_images: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen $(flow_make) run OPENROAD_EXE=$(IMAGE_EXE) \
	  RUN_SCRIPT=$(PROJECT_DIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=place_images \
	  IMAGE_DEF=$(PLACED_DEF) IMAGE_PREFIX=$(FLOW_BUILD_DIR)/place

# The project's own check of the placed design and the flow's settings against
# the floorplan and scan targets. It reads DEF, so openroad can run it too.
check_floorplan: $(PLACED_DEF)
	$(flow_make) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan PLACED_DEF=$(PLACED_DEF)
