# ==============================================================================
# eco.mk  Release 1.3: metal-only revision of release 1.2
# ==============================================================================

# Release 1.2 is built by the rest of the Makefile, as it was signed off. The
# revision starts from its final database, and its sources are a copy of
# rtl/, tb/, model/, tests/ and scripts/ with the patches below applied.
ECO_DIR         := $(PROJECT_DIR)/build/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_PATCHES     := $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
ECO_TREES       := rtl tb model tests scripts
ECO_RTL          = $(ECO_SRC)/rtl/dle_pkg.sv \
                   $(filter-out %/dle_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_NETLIST     := $(ECO_DIR)/synth/adak_dle.v
ECO_VARIANT     := rev13
REV_RESULTS     := $(FLOW_BUILD_DIR)/results/ihp-sg13g2/adak_dle/$(ECO_VARIANT)
ECO_FINAL_DIR   := $(ECO_DIR)/final
ECO_FINAL_ODB   := $(REV_RESULTS)/6_final.odb
ECO_FINAL_DEF   := $(ECO_FINAL_DIR)/adak_dle.def
ECO_FINAL_GDS   := $(ECO_FINAL_DIR)/adak_dle.gds
ECO_FINAL_NETLIST := $(ECO_FINAL_DIR)/adak_dle.v
ECO_RECORD      := $(ECO_DIR)/spare_eco.rpt

# Masks of the revision: the metal and via layers that the change may redraw.
# Its own wiring stays on Metal1 to Metal3, and the router moves a few wires
# of neighbouring nets on Metal4 and Via3 to make way for it. Via4 and above
# stay as in release 1.2.
ECO_TOP_LAYER   := Metal3
ECO_MASKS       := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

.PHONY: eco-src eco-synth eco-layout eco-netlist eco-handoff mask-xor eco-own-checks eco-signoff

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
                          $(FLOW_MK_DIR)/fill.py $(SEAL_RING_GDS) $(FLOW_SETTINGS) $(ECO_LAYER_HOOK)

# The sub-makes below name the revision's files as FINAL_*, and must not
# see this rule.
ifneq ($(origin FINAL_DEF),command line)
$(STAGE_DIR)/eco_layout.key: $(FINAL_ODB) $(FINAL_GDS)
$(ECO_FINAL_GDS) $(ECO_FINAL_DEF) $(ECO_FINAL_ODB) &: $(STAGE_DIR)/eco_layout.key
	mkdir -p $(REV_RESULTS) $(ECO_FINAL_DIR)
	$(flow_make) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(PROJECT_DIR)/eco/spare_eco.tcl \
	  RUN_LOG_NAME_STEM=spare_eco ECO_ODB=$(FINAL_ODB) ECO_RECORD=$(ECO_RECORD) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	  ECO_LAYER_HOOK=$(ECO_LAYER_HOOK) \
	  > $(ECO_DIR)/spare_eco.log 2>&1
	cp $(REV_RESULTS)/../eco/6_final.sdc $(REV_RESULTS)/6_1_fill.sdc
	cp $(REV_RESULTS)/../eco/6_final.sdc $(REV_RESULTS)/6_final.sdc
	$(flow_make) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(flow_make) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(FLOW_MK_DIR)/write_final.tcl \
	  RUN_LOG_NAME_STEM=write_final FINAL_DEF=$(ECO_FINAL_DEF).new
	$(flow_make) FLOW_VARIANT=$(ECO_VARIANT) do-gds SEAL_GDS=$(SEAL_RING_GDS)
	$(PYTHON_EXE) $(FLOW_MK_DIR)/fill.py --threads $(TOOL_THREADS) \
	  $(REV_RESULTS)/6_final.gds $(ECO_DIR)/filled.gds > $(ECO_DIR)/fill.log 2>&1
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/revise_gds.py $(FINAL_GDS) $(ECO_DIR)/filled.gds \
	  $(ECO_FINAL_GDS).new --masks $(ECO_MASKS)
	mv -f $(ECO_FINAL_DEF).new $(ECO_FINAL_DEF)
	mv -f $(ECO_FINAL_GDS).new $(ECO_FINAL_GDS)
	cat $(ECO_RECORD)

# The netlist of the revised layout without physical-only cells
$(ECO_FINAL_NETLIST): $(ECO_FINAL_DEF)
	LOGIC_NETLIST_DB=$(ECO_FINAL_ODB) LOGIC_NETLIST=$@.new \
	$(PNR_CMD) $(PROJECT_DIR)/scripts/write_logic_netlist.tcl > $(ECO_FINAL_DIR)/netlist.log 2>&1
	mv -f $@.new $@
endif

eco-layout: $(ECO_FINAL_GDS)
eco-netlist: $(ECO_FINAL_NETLIST)

# ------------------------------------------------------------------------------
# Hand-off views and own checks of the revision
# ------------------------------------------------------------------------------

# The rules of the 1.2 views and checks, with the revision's layout in place
# of the 1.2 one. The layout files are held as built (-o), so that no rule of
# the 1.2 flow is taken for them.
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_SPARES       = $(shell sed -n 's/^  \(spare_[a-z0-9_]*\) .*/\1/p' $(ECO_RECORD))
eco_make         = $(MAKE) --no-print-directory FINAL_DEF=$(ECO_FINAL_DEF) FINAL_GDS=$(ECO_FINAL_GDS) \
                   FINAL_ODB=$(ECO_FINAL_ODB) FINAL_NETLIST=$(ECO_FINAL_NETLIST) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
                   -o $(ECO_FINAL_DEF) -o $(ECO_FINAL_GDS) -o $(ECO_FINAL_ODB) -o $(ECO_FINAL_NETLIST)

eco-handoff: $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST)
	$(eco_make) handoff

# Every layer outside the revision's masks equals release 1.2, fill included
mask-xor: $(ECO_FINAL_GDS) $(FINAL_GDS)
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_mask_xor.py $(FINAL_GDS) $(ECO_FINAL_GDS) --masks $(ECO_MASKS)

export SPARES_USED

# The floorplan check of a revised DEF, with the spares that the record lists
# as used. A path relative to the checkout is read as it stands.
ECO_CHECK_DEF   ?= $(ECO_FINAL_DEF)

.PHONY: eco-check-floorplan
eco-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan-final CHECK_DEF=$(ECO_CHECK_DEF) SPARES_USED="$(ECO_SPARES)"

eco-own-checks: eco-handoff
	@status=0; \
	$(eco_make) own-checks SPARES_USED="$(ECO_SPARES)" IR_DIR=$(BUILD)/signoff/adak_dle_rev13/ir || status=1; \
	echo "own check mask-xor"; \
	$(MAKE) --no-print-directory mask-xor || { echo "FAIL  own check mask-xor"; status=1; }; \
	exit $$status

# ------------------------------------------------------------------------------
# Sign-off of the revision
# ------------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG := signoff/adak_dle_rev13.toml
ECO_SIGNOFF_FLAGS  ?= --release

eco-signoff: $(ECO_NETLIST) $(ECO_FINAL_GDS) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) eco-handoff
	@status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Slack of the touched nets, before and after
# ------------------------------------------------------------------------------

# Sign-off's layout and parasitics of each release, timed again one corner and
# mode a session, for the nets that the change reroutes or branches.
PATH_CORNERS      := slow fast
PATH_MODES        := func bist shift
PATH_SPEF_slow    := slow_1p08V_125C.spef
PATH_SPEF_fast    := fast_1p32V_m40C.spef
PATH_LIBS_slow     = $(SYNTH_KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                     $(SYNTH_MACRO_LIBERTY) $(PROJECT_DIR)/flow/views/bondpad_70x70.lib
PATH_LIBS_fast     = $(SYNTH_KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                     $(subst slow_1p08V_125C,fast_1p32V_m55C,$(SYNTH_MACRO_LIBERTY)) \
                     $(PROJECT_DIR)/flow/views/bondpad_70x70.lib
PATH_SIGNOFF_1_2  ?= $(BUILD)/signoff/adak_dle
PATH_SIGNOFF_1_3  ?= $(BUILD)/signoff/adak_dle_rev13
PATH_DIR          := $(ECO_DIR)/paths
ECO_NETS           = $(shell sed -n '/^Nets /,$$p' $(ECO_RECORD) | sed -n 's/^  \([^ ]*\)$$/\1/p')

.PHONY: eco-paths
eco-paths: $(ECO_RECORD)
	mkdir -p $(PATH_DIR)
	set -e; for release in 1_2 1_3; do \
	  for corner in $(PATH_CORNERS); do for mode in $(PATH_MODES); do \
	    signoff_dir=$$( [ $$release = 1_2 ] && echo $(PATH_SIGNOFF_1_2) || echo $(PATH_SIGNOFF_1_3) ); \
	    libs="$$( [ $$corner = slow ] && echo '$(PATH_LIBS_slow)' || echo '$(PATH_LIBS_fast)' )"; \
	    spef=$$( [ $$corner = slow ] && echo $(PATH_SPEF_slow) || echo $(PATH_SPEF_fast) ); \
	    PATH_LIBS="$$libs" PATH_DB=$$signoff_dir/layout/final.odb PATH_SPEF=$$signoff_dir/parasitics/$$spef \
	    PATH_MODE=$$mode PATH_SDC=$(FLOW_SDC) PATH_NETS="$(ECO_NETS)" \
	    PATH_REPORT=$(PATH_DIR)/$${release}_$${corner}_$${mode}.rpt \
	    $(IMAGE_EXE) -no_init -threads 2 -exit $(PROJECT_DIR)/eco/report_paths.tcl \
	      > $(PATH_DIR)/$${release}_$${corner}_$${mode}.log 2>&1; \
	  done; done; done
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/path_table.py $(PATH_DIR) --corners $(PATH_CORNERS) --modes $(PATH_MODES)

# ------------------------------------------------------------------------------
# Unit bench of the scanout
# ------------------------------------------------------------------------------

# The patched scanout bench on the patched RTL, every test, and the same
# bench on the 1.2 RTL, where each test of the change must fail.
ECO_SCANOUT_TESTS  := $(SCANOUT_TESTS) engine_sweep engine_token engine_take engine_clear \
                      engine_scanout engine_enable engine_late engine_edge engine_stop
ECO_CHANGE_TESTS   := $(filter engine_%,$(ECO_SCANOUT_TESTS))
ECO_BASE_SRC       := $(ECO_DIR)/base_src

.PHONY: eco-unit eco-unit-base

eco_unit_build = mkdir -p $(dir $(2)) && cd $(1) && $(VERILATOR) --binary --timing --assert -j $(SIM_THREADS) -Wno-fatal -Wno-lint \
                 -Wno-style --top-module scanout_tb -Mdir $(2) -f tests/unit/scanout_tb.f > $(2).build.log 2>&1

eco-unit: $(ECO_SRC)/.patched
	$(call eco_unit_build,$(ECO_SRC),$(ECO_DIR)/unit/scanout_tb)
	@status=0; for test in $(ECO_SCANOUT_TESTS); do \
	  log=$(ECO_DIR)/unit/scanout_tb.$$test.log; \
	  $(ECO_DIR)/unit/scanout_tb/Vscanout_tb +seed=1 +test=$$test > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass  $$test"; \
	  else echo "FAIL  $$test"; grep -m 3 ERROR $$log; status=1; fi; \
	done; exit $$status

# The 1.2 RTL with the patched bench: the tests of the change are expected to
# fail there, and the target fails if one passes.
eco-unit-base: $(ECO_SRC)/.patched
	rm -rf $(ECO_BASE_SRC)
	mkdir -p $(ECO_BASE_SRC)
	cp -r $(PROJECT_DIR)/rtl $(ECO_SRC)/tests $(ECO_BASE_SRC)/
	$(call eco_unit_build,$(ECO_BASE_SRC),$(ECO_DIR)/unit/scanout_tb_base)
	@status=0; for test in $(ECO_CHANGE_TESTS); do \
	  log=$(ECO_DIR)/unit/scanout_tb_base.$$test.log; \
	  $(ECO_DIR)/unit/scanout_tb_base/Vscanout_tb +seed=1 +test=$$test > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "PASSES ON 1.2  $$test"; status=1; \
	  else echo "fails on 1.2  $$test: $$(grep -m 1 ERROR $$log | cut -c 1-120)"; fi; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Simulation with layout delays
# ------------------------------------------------------------------------------

# The engine reset case at each corner, on the revised layout's final netlist
# and functional SDF, with the patched script and bench in ECO_SRC
ECO_DELAY_CORNERS ?= slow typ fast
ECO_DELAY_CASES   ?= engine_reset
ECO_DELAY_SDF      = $(foreach corner,$(ECO_DELAY_CORNERS),$(ECO_HANDOFF_DIR)/adak_dle_$(corner).sdf)

.PHONY: eco-delay-sim
eco-delay-sim: $(ECO_SRC)/.patched $(ECO_FINAL_DEF)
	$(eco_make) $(ECO_HANDOFF_DIR)/adak_dle.v $(ECO_DELAY_SDF)
	python3 $(ECO_SRC)/scripts/delay_sim.py --jobs 3 --netlist $(ECO_HANDOFF_DIR)/adak_dle.v \
	  --sdf-dir $(ECO_HANDOFF_DIR) --checks $(ECO_DIR)/checks \
	  $(addprefix --corner ,$(ECO_DELAY_CORNERS)) $(addprefix --case ,$(ECO_DELAY_CASES))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: eco-bench eco-ci
eco-bench: $(ECO_SRC)/.patched
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff_eco_bench

eco-ci: eco-bench eco-unit eco-unit-base

# The kit's extra DRC rules on the revision's GDS, alone, as for release 1.2
.PHONY: eco-drc-extra
eco-drc-extra: $(ECO_FINAL_GDS) $(ECO_FINAL_DEF)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -D drc_rules=extra --only drc --out $(BUILD)/signoff_eco_drc_extra
