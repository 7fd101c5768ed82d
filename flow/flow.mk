# ==============================================================================
# flow.mk  Make targets from synthesis to GDS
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

# One run at a time: each call of the flow waits for the lock on the build.
flow_make = flock $(FLOW_BUILD_DIR)/flow.lock \
            $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(flow_hold) \
            DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk \
            FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_BUILD_DIR) NUM_CORES=$(TOOL_THREADS) \
            OPENROAD_EXE=$(PNR_EXE) SDC_FILE=$(FLOW_SDC) CONSTRAINTS_SDC=$(FLOW_SDC) \
            SYNTH_NETLIST_FILES=$(FLOW_NETLIST)

.PHONY: floorplan place place_report place_images check_floorplan
# The flow's own floorplan and placement stages follow the netlist's date
# alone, so a changed setting or script of those stages removes their results
# and the flow builds them again.
STAGE_INPUTS_place = $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SETTINGS) \
                     $(addprefix $(FLOW_MK_DIR)/,pad_ring.tcl floorplan.tcl pdn.tcl \
                       scan_swap.tcl global_place_hook.tcl scan_stitch.tcl spare_cells.tcl)
place_clean = if [ -e $(FLOW_RESULTS)/2_1_floorplan.odb ] && \
                 [ $(STAGE_DIR)/place.key -nt $(FLOW_RESULTS)/2_1_floorplan.odb ]; then \
                rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*; fi

floorplan: $(FLOW_NETLIST) $(FLOW_BUILD_DIR)/stages/place.key
	@$(place_clean)
	$(flow_make) floorplan

place: $(FLOW_NETLIST) $(FLOW_BUILD_DIR)/stages/place.key
	@$(place_clean)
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

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------

# Each stage starts from the saved database of the stage before. Its key holds
# the checksums of its inputs and is rewritten only when one of them changes,
# so a stage is redone on a change of content, not of time stamp.
#
# The routed layout before the ECO goes to routed/, the layout after the ECO,
# which sign-off reads, to final/.
STAGE_DIR       := $(FLOW_BUILD_DIR)/stages
ROUTED_DIR      := $(FLOW_BUILD_DIR)/routed
ROUTED_DEF      := $(ROUTED_DIR)/adak_dle.def
ROUTED_GDS      := $(ROUTED_DIR)/adak_dle.gds
FINAL_DIR       := $(FLOW_BUILD_DIR)/final
FINAL_DEF       := $(FINAL_DIR)/adak_dle.def
FINAL_GDS       := $(FINAL_DIR)/adak_dle.gds
FINAL_NETLIST   := $(FINAL_DIR)/adak_dle.v
ECO_RESULTS     := $(FLOW_BUILD_DIR)/results/ihp-sg13g2/adak_dle/eco
FINAL_ODB       := $(ECO_RESULTS)/6_final.odb
SEAL_RING_GDS   := $(FLOW_BUILD_DIR)/objects/ihp-sg13g2/adak_dle/base/seal_ring.gds
KIT_KLAYOUT     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_EXE     ?= $(shell command -v klayout)
PYTHON_EXE      ?= python3
IMAGE_DIR       := $(PROJECT_DIR)/doc/images
FLOW_SETTINGS   := $(FLOW_MK_DIR)/config.mk $(FLOW_MK_DIR)/tracks.tcl $(FLOW_MK_DIR)/fastroute.tcl

STAGE_INPUTS_cts   = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_SDC) \
                     $(FLOW_MK_DIR)/clock_tree.tcl $(FLOW_MK_DIR)/post_cts.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_grt   = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_SETTINGS)
STAGE_INPUTS_route = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_SETTINGS)
STAGE_INPUTS_final = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_SETTINGS) \
                     $(FLOW_MK_DIR)/write_final.tcl
STAGE_INPUTS_gds   = $(ROUTED_DEF) $(FLOW_MK_DIR)/fill.py
STAGE_INPUTS_eco   = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_SDC) \
                     $(FLOW_MK_DIR)/eco.tcl $(FLOW_MK_DIR)/write_final.tcl $(FLOW_MK_DIR)/fill.py \
                     $(SEAL_RING_GDS) $(FLOW_SETTINGS)
STAGE_INPUTS_netlist = $(FINAL_DEF) $(PROJECT_DIR)/scripts/write_logic_netlist.tcl

.PHONY: FORCE
$(STAGE_DIR)/%.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: cts grt route final gds eco final_netlist
cts:   $(FLOW_RESULTS)/4_cts.odb
grt:   $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(ROUTED_DEF)
gds:   $(ROUTED_GDS)
eco:   $(FINAL_GDS)
final_netlist: $(FINAL_NETLIST)

$(STAGE_DIR)/cts.key: place
$(FLOW_RESULTS)/4_cts.odb: $(STAGE_DIR)/cts.key
	$(flow_make) do-cts

$(STAGE_DIR)/grt.key: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/5_1_grt.odb: $(STAGE_DIR)/grt.key
	$(flow_make) do-5_1_grt

$(STAGE_DIR)/route.key: $(FLOW_RESULTS)/5_1_grt.odb
$(FLOW_RESULTS)/5_route.odb: $(STAGE_DIR)/route.key
	$(flow_make) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The routed DEF comes from the database as saved ahead of extraction, with
# the keep-out's routing obstructions, which the flow's own DEF leaves out.
# DEF and GDS replace their old copies by a rename, since sign-off may be
# reading them.
$(STAGE_DIR)/final.key: $(FLOW_RESULTS)/5_route.odb
$(FLOW_RESULTS)/6_final.odb $(ROUTED_DEF) &: $(STAGE_DIR)/final.key
	$(flow_make) do-finish
	mkdir -p $(ROUTED_DIR)
	$(flow_make) run RUN_SCRIPT=$(FLOW_MK_DIR)/write_final.tcl RUN_LOG_NAME_STEM=write_final \
	  FINAL_DEF=$(ROUTED_DEF).new
	mv -f $(ROUTED_DEF).new $(ROUTED_DEF)

# The seal ring is the kit's cell, sized to the die of the routed DEF.
$(SEAL_RING_GDS): $(ROUTED_DEF)
	mkdir -p $(dir $@)
	side=$$(awk '/^UNITS/ { unit = $$4 } /^DIEAREA/ { printf "%.3f", $$7 / unit }' $(ROUTED_DEF)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT_EXE) -n sg13g2 -zz \
	  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$side -rd height=$$side -rd output=$@.new > $(FLOW_BUILD_DIR)/seal_ring.log 2>&1
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The stream of the layout before the ECO, with seal ring and fill, for
# comparison only: sign-off reads the layout after the ECO.
$(STAGE_DIR)/gds.key: $(ROUTED_DEF)
$(ROUTED_GDS): $(STAGE_DIR)/gds.key $(SEAL_RING_GDS)
	$(flow_make) do-gds SEAL_GDS=$(SEAL_RING_GDS)
	$(PYTHON_EXE) $(FLOW_MK_DIR)/fill.py --threads $(TOOL_THREADS) \
	  $(FLOW_RESULTS)/6_final.gds $@.new > $(FLOW_BUILD_DIR)/fill.log 2>&1
	mv -f $@.new $@

# ------------------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------------------

# The ECO is the last stage of the layout. It starts from the routed database
# each time and runs as a variant of its own, through the flow's final report
# and stream, and writes the final DEF and GDS, with seal ring and fill, that
# sign-off and the hand-off views read. It repairs what the routed database
# still misses (SRAM clock slew and hold) and changes nothing where nothing
# is missed.
$(STAGE_DIR)/eco.key: $(FLOW_RESULTS)/6_final.odb $(SEAL_RING_GDS)
$(FINAL_GDS) $(FINAL_DEF) $(FINAL_ODB) &: $(STAGE_DIR)/eco.key
	mkdir -p $(ECO_RESULTS) $(FINAL_DIR)
	$(flow_make) run FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_ODB=$(FLOW_RESULTS)/6_final.odb ECO_SDC=$(FLOW_SDC) > $(FLOW_BUILD_DIR)/eco.log 2>&1
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(flow_make) FLOW_VARIANT=eco do-6_report
	$(flow_make) run FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW_MK_DIR)/write_final.tcl \
	  RUN_LOG_NAME_STEM=write_final FINAL_DEF=$(FINAL_DEF).new
	$(flow_make) FLOW_VARIANT=eco do-gds SEAL_GDS=$(SEAL_RING_GDS)
	$(PYTHON_EXE) $(FLOW_MK_DIR)/fill.py --threads $(TOOL_THREADS) \
	  $(ECO_RESULTS)/6_final.gds $(FINAL_GDS).new > $(FLOW_BUILD_DIR)/eco_fill.log 2>&1
	mv -f $(FINAL_DEF).new $(FINAL_DEF)
	mv -f $(FINAL_GDS).new $(FINAL_GDS)
	grep -E 'FLW-096[0-4]|worst slack|tns' $(FLOW_BUILD_DIR)/eco.log

# The netlist of the final layout without physical-only cells, for the
# project's simulations of the signed-off netlist
$(STAGE_DIR)/netlist.key: $(FINAL_DEF)
$(FINAL_NETLIST): $(STAGE_DIR)/netlist.key
	LOGIC_NETLIST_DB=$(FINAL_ODB) LOGIC_NETLIST=$@.new \
	$(PNR_CMD) $(PROJECT_DIR)/scripts/write_logic_netlist.tcl > $(FINAL_DIR)/netlist.log 2>&1
	mv -f $@.new $@

# The kit's density rules on the final stream
.PHONY: density
density: $(FINAL_GDS)
	rm -rf $(FLOW_BUILD_DIR)/density
	$(PYTHON_EXE) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(FINAL_GDS) --topcell=adak_dle \
	  --density_only --density_thr=$(TOOL_THREADS) --run_dir=$(FLOW_BUILD_DIR)/density \
	  > $(FLOW_BUILD_DIR)/density.log 2>&1
	grep -i -E 'density|violation|total' $(FLOW_BUILD_DIR)/density.log | tail -n 20

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each corner's timing model, SPEF and SDF come from a session of their own,
# so that no other corner's Liberty is loaded. The extraction takes the
# platform's rules, those of sign-off, which were made with a reference
# extractor. The kit's other rule sets read 2.4 times the wire capacitance.
HANDOFF_DIR     := $(PROJECT_DIR)/build/handoff
VIEW_CORNERS    := slow typ fast
CAP_SCALE_slow  := 1.12
CAP_SCALE_typ   := 1
CAP_SCALE_fast  := 0.88
HANDOFF_MODES   := func bist shift
HANDOFF_VIEWS   := $(HANDOFF_DIR)/adak_dle.gds \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/adak_dle_$(mode).sdc) \
                   $(HANDOFF_DIR)/adak_dle.lef $(HANDOFF_DIR)/adak_dle.v $(HANDOFF_DIR)/adak_dle_physical.v \
                   $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/adak_dle_$(corner).lib \
                     $(HANDOFF_DIR)/adak_dle_$(corner).spef $(HANDOFF_DIR)/adak_dle_$(corner).sdf \
                     $(HANDOFF_DIR)/adak_dle_$(corner)_shift.sdf)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/adak_dle.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

# One SDC a mode: the constraint set with its mode chosen and the clocks
# propagated through the built tree, so that each file stands alone.
$(HANDOFF_DIR)/adak_dle_%.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	printf '# adak_dle constraints, mode %s. Generated by make handoff from\n# flow/constraints/adak_dle.sdc: do not edit.\nset ::SIGNOFF_MODE %s\nset ::clock_tree_built 1\n' $* $* > $@.new
	cat $< >> $@.new
	mv -f $@.new $@

$(HANDOFF_DIR)/adak_dle_%.lib $(HANDOFF_DIR)/adak_dle_%.spef $(HANDOFF_DIR)/adak_dle_%.sdf: \
    $(FINAL_DEF) $(FLOW_SDC) $(FLOW_MK_DIR)/write_views.tcl
	mkdir -p $(@D)
	$(flow_make) run RUN_SCRIPT=$(FLOW_MK_DIR)/write_views.tcl RUN_LOG_NAME_STEM=write_views_$* \
	  CORNERS=$* HANDOFF_DIR=$(HANDOFF_DIR) VIEW_CAP_SCALE=$(CAP_SCALE_$*) VIEW_SDC=$(FLOW_SDC) \
	  VIEW_DB=$(FINAL_ODB) > /dev/null

# The slow session also writes the abstract and the netlists.
$(HANDOFF_DIR)/adak_dle.lef $(HANDOFF_DIR)/adak_dle.v $(HANDOFF_DIR)/adak_dle_physical.v: $(HANDOFF_DIR)/adak_dle_slow.lib

# The SDF above is written in the functional mode, where scan_en and
# test_mode are constants and their trees carry no delay. The test mode's SDF
# comes from a session of its own on the same parasitics.
$(HANDOFF_DIR)/adak_dle_%_shift.sdf: $(HANDOFF_DIR)/adak_dle_%.spef $(FLOW_SDC) $(FLOW_MK_DIR)/write_shift_sdf.tcl
	$(flow_make) run RUN_SCRIPT=$(FLOW_MK_DIR)/write_shift_sdf.tcl RUN_LOG_NAME_STEM=write_shift_sdf_$* \
	  CORNERS=$* VIEW_SPEF=$< VIEW_SDC=$(FLOW_SDC) VIEW_DB=$(FINAL_ODB) VIEW_SDF=$@ > /dev/null

# ------------------------------------------------------------------------------
# Chip-select reset race
# ------------------------------------------------------------------------------

# The margin asked beyond the hold requirement, which may be raised to see
# the check fail.
CS_RACE_MARGIN  ?= 0.0
FLOW_LOG_DIR    := $(FLOW_BUILD_DIR)/logs/ihp-sg13g2/adak_dle/base

.PHONY: cs-race
cs-race: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/adak_dle_$(corner).spef)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(flow_make) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_cs_race.tcl RUN_LOG_NAME_STEM=cs_race_$$corner \
	    CORNERS=$$corner CS_RACE_SPEF=$(HANDOFF_DIR)/adak_dle_$$corner.spef CS_RACE_SDC=$(FLOW_SDC) \
	    CS_RACE_MARGIN=$(CS_RACE_MARGIN) CS_RACE_DB=$(FINAL_ODB) > /dev/null 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|slow|typ|fast) ' $(FLOW_LOG_DIR)/cs_race_$$corner.log; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# BIST reads against the BIST clocks
# ------------------------------------------------------------------------------

# The macros' Liberty times reads from the functional clock pin only, so the
# bist mode's read paths are taken again from each BIST clock's arrival.
BIST_CLOCK_MARGIN ?= 0
# The core period as the constraints set it, for the capture edge of the BIST reads
CORE_PERIOD       := $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 }' $(FLOW_SDC))
BIST_CLOCK_CORNERS := slow fast

.PHONY: bist-clock
bist-clock: $(foreach corner,$(BIST_CLOCK_CORNERS),$(HANDOFF_DIR)/adak_dle_$(corner).spef)
	mkdir -p $(PROJECT_DIR)/build/checks
	for corner in $(BIST_CLOCK_CORNERS); do \
	  $(flow_make) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_bist_clock.tcl RUN_LOG_NAME_STEM=bist_clock_$$corner \
	    CORNERS=$$corner VIEW_SPEF=$(HANDOFF_DIR)/adak_dle_$$corner.spef VIEW_SDC=$(FLOW_SDC) VIEW_DB=$(FINAL_ODB) \
	    REPORT_FILE=$(PROJECT_DIR)/build/checks/bist_clock_$$corner.rpt > /dev/null 2>&1 || exit 1; \
	done
	python3 $(PROJECT_DIR)/scripts/report_bist_clock.py --margin $(BIST_CLOCK_MARGIN) --period $(CORE_PERIOD) \
	  $(foreach corner,$(BIST_CLOCK_CORNERS),$(PROJECT_DIR)/build/checks/bist_clock_$(corner).rpt)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Small enough to keep with the documents. openroad draws them from DEF, and
# draws no cell or wire narrower than a pixel, so they are drawn twice as
# large and then shrunk.
CONVERT_EXE     ?= $(shell command -v convert)

.PHONY: layout_images routed_image
layout_images: $(FINAL_DEF) $(PLACED_DEF) routed_image
	mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen $(flow_make) run OPENROAD_EXE=$(IMAGE_EXE) \
	  RUN_SCRIPT=$(FLOW_MK_DIR)/layout_picture.tcl RUN_LOG_NAME_STEM=layout_picture \
	  IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$(IMAGE_DIR)/adak_dle_layout.png
	QT_QPA_PLATFORM=offscreen $(flow_make) run OPENROAD_EXE=$(IMAGE_EXE) \
	  RUN_SCRIPT=$(FLOW_MK_DIR)/layout_picture.tcl RUN_LOG_NAME_STEM=placement_picture \
	  IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$(IMAGE_DIR)/adak_dle_placement.png
	$(CONVERT_EXE) $(IMAGE_DIR)/adak_dle_layout.png -resize 800x800 -colors 64 $(IMAGE_DIR)/adak_dle_layout.png
	$(CONVERT_EXE) $(IMAGE_DIR)/adak_dle_placement.png -resize 800x800 -colors 64 $(IMAGE_DIR)/adak_dle_placement.png

# The routed layout with its wires and the supply grid: TopMetal1 and
# TopMetal2 straps and ring, and the Metal5 straps over the SRAMs.
ROUTED_IMAGE    := $(IMAGE_DIR)/adak_dle_routed.png

routed_image: $(FINAL_DEF)
	mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen $(flow_make) run OPENROAD_EXE=$(IMAGE_EXE) \
	  RUN_SCRIPT=$(FLOW_MK_DIR)/layout_picture.tcl RUN_LOG_NAME_STEM=routed_picture \
	  IMAGE_DEF=$(FINAL_DEF) IMAGE_VIEW=layout_picture_grid.tcl IMAGE_WIDTH=3200 \
	  IMAGE_FILE=$(ROUTED_IMAGE)
	$(CONVERT_EXE) $(ROUTED_IMAGE) -resize 1600x1600 -colors 128 $(ROUTED_IMAGE)

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# The placed netlist holds the scan flops, chains and lockup latches. With
# test_mode and scan_en held low, the scan muxes and flops take functional
# data, as in the RTL.
PLACED_NETLIST  ?= $(PROJECT_DIR)/build/equiv/placed.v
EQUIV_NETLIST   ?= $(PLACED_NETLIST)
EQUIV_DIR       ?= $(PROJECT_DIR)/build/equiv/proof
EQUIV_CLOCKS    := clk_core clk_pix spi_sclk
EQUIV_HOLD      := scan_en=0 test_mode=0

$(PLACED_NETLIST): place
	mkdir -p $(dir $@)
	LOGIC_NETLIST_DB=$(FLOW_RESULTS)/3_place.odb LOGIC_NETLIST=$@ \
	$(PNR_CMD) $(PROJECT_DIR)/scripts/write_logic_netlist.tcl > $(basename $@).log 2>&1

# The reference is written from the same sources as the synthesis, so that
# the netlist is always proved against the RTL that it was built from.
.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	EQUIV_TOP=adak_dle EQUIV_SOURCES="$(FLOW_RTL)" EQUIV_SDC=$(FLOW_SDC) \
	EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_DIR=$(EQUIV_DIR) \
	EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_HOLD="$(EQUIV_HOLD)" $(EQUIV_CMD)
