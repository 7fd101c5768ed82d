# ==============================================================================
# eco.mk  Release 1.3: metal-only revision of release 1.2
# ==============================================================================

# Release 1.2 is built by the rest of the Makefile, as it was signed off. The
# revision starts from its final database, and its sources are a copy of
# rtl/, tb/, model/ and tests/ with the patches below applied.
ECO_DIR         := $(PROJECT_DIR)/build/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_PATCHES     := $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
ECO_TREES       := rtl tb model tests
ECO_RTL          = $(ECO_SRC)/rtl/dle_pkg.sv \
                   $(filter-out %/dle_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_NETLIST     := $(ECO_DIR)/synth/adak_dle.v
ECO_VARIANT     := rev13
ECO_RESULTS     := $(FLOW_BUILD_DIR)/results/ihp-sg13g2/adak_dle/$(ECO_VARIANT)
ECO_REPORTS     := $(FLOW_BUILD_DIR)/reports/ihp-sg13g2/adak_dle/$(ECO_VARIANT)
ECO_FINAL_DIR   := $(ECO_DIR)/final
ECO_FINAL_ODB   := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DEF   := $(ECO_FINAL_DIR)/adak_dle.def
ECO_FINAL_GDS   := $(ECO_FINAL_DIR)/adak_dle.gds
ECO_FINAL_NETLIST := $(ECO_FINAL_DIR)/adak_dle.v
ECO_RECORD      := $(ECO_DIR)/spare_eco.rpt

# Masks of the revision: the metal and via layers that the change may redraw
ECO_MASKS       ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

.PHONY: eco-src eco-synth eco-layout eco-netlist

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(STAGE_DIR)/eco_src.key: $(ECO_PATCHES) $(shell find $(addprefix $(PROJECT_DIR)/,$(ECO_TREES)) -type f)
$(ECO_SRC)/.patched: $(STAGE_DIR)/eco_src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(addprefix $(PROJECT_DIR)/,$(ECO_TREES)) $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

eco-src: $(ECO_SRC)/.patched

STAGE_INPUTS_eco_src = $(ECO_PATCHES) $(shell find $(addprefix $(PROJECT_DIR)/,$(ECO_TREES)) -type f | sort)

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The netlist that equivalence proves the revision's layout against
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/.patched $(FLOW_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(dir $@)reports
	SYNTH_SOURCES="$(ECO_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(dir $@)reports \
	$(SYNTH_CMD) > $(dir $@)synth.log 2>&1

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The change on spare cells, routed, then the flow's final report and stream
# as a variant of its own. The fill is drawn on the stream as for 1.2, and the
# 1.3 GDS takes the revision's masks from it and every other layer from the
# 1.2 GDS.
STAGE_INPUTS_eco_layout = $(FINAL_ODB) $(FINAL_GDS) $(PROJECT_DIR)/eco/spare_eco.tcl \
                          $(PROJECT_DIR)/eco/revise_gds.py $(FLOW_MK_DIR)/write_final.tcl \
                          $(FLOW_MK_DIR)/fill.py $(SEAL_RING_GDS) $(FLOW_SETTINGS)

$(STAGE_DIR)/eco_layout.key: $(FINAL_ODB) $(FINAL_GDS)
$(ECO_FINAL_GDS) $(ECO_FINAL_DEF) $(ECO_FINAL_ODB) &: $(STAGE_DIR)/eco_layout.key
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL_DIR)
	$(flow_make) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(PROJECT_DIR)/eco/spare_eco.tcl \
	  RUN_LOG_NAME_STEM=spare_eco ECO_ODB=$(FINAL_ODB) ECO_RECORD=$(ECO_RECORD) \
	  > $(ECO_DIR)/spare_eco.log 2>&1
	cp $(ECO_RESULTS)/../eco/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/../eco/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(flow_make) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(flow_make) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(FLOW_MK_DIR)/write_final.tcl \
	  RUN_LOG_NAME_STEM=write_final FINAL_DEF=$(ECO_FINAL_DEF).new
	$(flow_make) FLOW_VARIANT=$(ECO_VARIANT) do-gds SEAL_GDS=$(SEAL_RING_GDS)
	$(PYTHON_EXE) $(FLOW_MK_DIR)/fill.py --threads $(TOOL_THREADS) \
	  $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/filled.gds > $(ECO_DIR)/fill.log 2>&1
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/revise_gds.py $(FINAL_GDS) $(ECO_DIR)/filled.gds \
	  $(ECO_FINAL_GDS).new --masks $(ECO_MASKS)
	mv -f $(ECO_FINAL_DEF).new $(ECO_FINAL_DEF)
	mv -f $(ECO_FINAL_GDS).new $(ECO_FINAL_GDS)
	cat $(ECO_RECORD)

eco-layout: $(ECO_FINAL_GDS)

# The netlist of the revised layout without physical-only cells
eco-netlist: $(ECO_FINAL_NETLIST)

$(ECO_FINAL_NETLIST): $(ECO_FINAL_DEF)
	LOGIC_NETLIST_DB=$(ECO_FINAL_ODB) LOGIC_NETLIST=$@.new \
	$(PNR_CMD) $(PROJECT_DIR)/scripts/write_logic_netlist.tcl > $(ECO_FINAL_DIR)/netlist.log 2>&1
	mv -f $@.new $@
