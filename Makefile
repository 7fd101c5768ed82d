# ============================================================================
# Makefile  Build, check and sign-off targets of adak_dle
# ============================================================================

include flow/flow.mk

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/adak_dle.toml
VERILATOR      ?= verilator
SIM_THREADS    ?= 2

BUILD          := build
KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: all lint unit bench ci-signoff early signoff drc-extra ci clean

all: place

# ----------------------------------------------------------------------------
# RTL lint
# ----------------------------------------------------------------------------

RTL_FILES  := rtl/dle_pkg.sv $(filter-out rtl/dle_pkg.sv,$(sort $(wildcard rtl/*.sv)))
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

lint:
	$(VERILATOR) --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME \
	  -Wno-UNUSEDPARAM -Wno-PINMISSING -DFUNCTIONAL --top-module adak_dle \
	  $(RTL_FILES) $(KIT_MODELS) 2> $(BUILD)/lint.log; \
	  status=$$?; grep -E '^%Error' $(BUILD)/lint.log; test $$status -eq 0

# ----------------------------------------------------------------------------
# Synthesis by unit
# ----------------------------------------------------------------------------

# For reports only: a build with every module kept and a flat build without
# the register keep policy. The flow's own netlist is read, not changed.
UNITS_DIR := $(BUILD)/units

.PHONY: synth-units
synth-units: $(FLOW_NETLIST)
	mkdir -p $(UNITS_DIR)/reports $(UNITS_DIR)/free/reports
	SYNTH_SOURCES="$(FLOW_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_KEEP_UNITS=1 \
	SYNTH_NETLIST=$(UNITS_DIR)/adak_dle.v SYNTH_REPORTS=$(UNITS_DIR)/reports \
	$(SYNTH_CMD) > $(UNITS_DIR)/synth.log 2>&1
	SYNTH_SOURCES="$(FLOW_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_REGISTER_POLICY=free \
	SYNTH_NETLIST=$(UNITS_DIR)/free/adak_dle.v SYNTH_REPORTS=$(UNITS_DIR)/free/reports \
	$(SYNTH_CMD) > $(UNITS_DIR)/free/synth.log 2>&1
	python3 scripts/unit_report.py --units $(UNITS_DIR) --flat $(dir $(FLOW_NETLIST))reports \
	  --free $(UNITS_DIR)/free/reports > $(UNITS_DIR)/unit_report.txt
	cat $(UNITS_DIR)/unit_report.txt

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------

UNIT_BENCHES := blend_path:blend_path_tb engine_front:engine_front_tb \
                host_path:host_path_tb mbist:mbist_tb scanout_tb:scanout_tb line_bound:line_bound_tb

# The scanout bench runs each of its tests, the others their default test.
SCANOUT_TESTS := frames underrun reset bist color engine_sweep engine_token engine_take engine_clear \
                 engine_scanout engine_enable engine_late engine_edge engine_stop disable pix_stop pix_stop_bist \
                 enable_cancel pix_stop_bist_end

unit:
	@mkdir -p $(BUILD)/unit
	@set -e; for entry in $(UNIT_BENCHES); do \
	  list=$${entry%%:*}; top=$${entry##*:}; \
	  echo "unit bench $$top"; \
	  $(VERILATOR) --binary --timing --assert -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $$top -Mdir $(BUILD)/unit/$$top -f tests/unit/$$list.f > $(BUILD)/unit/$$top.build.log 2>&1; \
	  if [ $$top = scanout_tb ]; then tests="$(SCANOUT_TESTS)"; else tests=default; fi; \
	  for test in $$tests; do \
	    if [ $$test = default ]; then option=; log=$(BUILD)/unit/$$top.log; \
	    else echo "  test $$test"; option=+test=$$test; log=$(BUILD)/unit/$$top.$$test.log; fi; \
	    ./$(BUILD)/unit/$$top/V$$top +seed=1 $$option > $$log 2>&1; \
	    if grep -q 'BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
	      tail -n 20 $$log; exit 1; fi; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

export SIM_CMD SIM_NETLIST_OPTIONS SIM_OPTIONS PNR_CMD

IR_DIR    ?= $(BUILD)/signoff/adak_dle/ir

# Inputs of the checks, the final layout and its netlist unless named. A path
# named relative to the checkout matches no rule of the flow, so the check
# reads that file as it stands and nothing is remade.
CHECK_NETLIST ?= $(FINAL_NETLIST)
CHECK_DEF     ?= $(FINAL_DEF)
CHECK_GDS     ?= $(FINAL_GDS)

# Cases of the march test, every one unless named (clean, stuck_9a, ...)
MARCH_CASES   ?=

.PHONY: xprop xprop-netlist march march-netlist scan-shift check-floorplan-final pad-list tm2-spacing em sram-capture own-checks

xprop:
	python3 scripts/xprop_check.py

# The netlist checks read the netlist of the final layout, after the ECO.
xprop-netlist: $(CHECK_NETLIST)
	python3 scripts/xprop_check.py --netlist $(CHECK_NETLIST)

march:
	python3 scripts/march_sim.py

march-netlist: $(CHECK_NETLIST)
	python3 scripts/march_sim.py --jobs 3 --netlist $(CHECK_NETLIST) $(addprefix --case ,$(MARCH_CASES))

scan-shift: $(CHECK_NETLIST)
	python3 scripts/scan_shift_sim.py --netlist $(CHECK_NETLIST)

check-floorplan-final: $(CHECK_DEF)
	$(MAKE) --no-print-directory check_floorplan PLACED_DEF=$(CHECK_DEF)
	python3 scripts/check_pad_order.py $(CHECK_DEF)

# The pad list is written from the final layout and committed.
# Every functional SRAM read goes into its capture register through buffers
# at most.
sram-capture: $(CHECK_DEF)
	python3 scripts/check_sram_capture.py $(CHECK_DEF)

pad-list: $(FINAL_DEF)
	python3 scripts/write_pad_list.py $(FINAL_DEF) --out doc/pad_list.rst

tm2-spacing: $(CHECK_GDS)
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECK_GDS)

em: $(CHECK_DEF)
	python3 scripts/check_em.py --ir $(IR_DIR) --def $(CHECK_DEF)

# Each check runs even where one before it failed, and the target fails if
# any did.
OWN_CHECKS := xprop-netlist march-netlist scan-shift check-floorplan-final tm2-spacing em cs-race bist-clock \
              sram-capture

own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	  echo "own check $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL  own check $$check"; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Simulation with layout delays
# ----------------------------------------------------------------------------

# The final netlist with the delays of each corner's SDF, checked at the pins.
# It is not part of sign-off or CI. As for the own checks, a path named
# relative to the checkout is read as it stands.
DELAY_CORNERS ?= slow fast
DELAY_CASES   ?=
DELAY_NETLIST ?= $(HANDOFF_DIR)/adak_dle.v
DELAY_SDF_DIR ?= $(HANDOFF_DIR)

# The scan cases read the test mode's SDF, the others the functional one
delay_scan     = $(if $(DELAY_CASES),$(filter shift capture,$(DELAY_CASES)),all)
delay_func     = $(if $(DELAY_CASES),$(filter-out shift capture,$(DELAY_CASES)),all)
DELAY_SDF      = $(foreach corner,$(DELAY_CORNERS),$(if $(delay_func),$(DELAY_SDF_DIR)/adak_dle_$(corner).sdf) \
                   $(if $(delay_scan),$(DELAY_SDF_DIR)/adak_dle_$(corner)_shift.sdf))

.PHONY: delay-sim
delay-sim: $(DELAY_NETLIST) $(DELAY_SDF)
	python3 scripts/delay_sim.py --jobs 3 --netlist $(DELAY_NETLIST) --sdf-dir $(DELAY_SDF_DIR) \
	  $(addprefix --corner ,$(DELAY_CORNERS)) $(addprefix --case ,$(DELAY_CASES))

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

# Function checks that need only the sources
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff_ci

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/early

# The whole sign-off from the checkout: synthesis, the layout to a routed GDS
# with seal ring and fill, the ECO stage, then every check of the command on
# the final layout, then the project's own checks on the same layout and its
# netlist. Each part runs even where the one before it failed, and the target
# fails if either did.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

# The chip-select fault of the configuration reads the hand-off parasitics,
# so they are written before the command runs.
signoff: $(FLOW_NETLIST) $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) \
         $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/adak_dle_$(corner).spef)
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The kit's extra DRC rules on the final GDS, alone, since they run on one
# core for over an hour. Start it beside the whole run.
drc-extra: $(FINAL_GDS) $(FINAL_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D drc_rules=extra --only drc --out $(BUILD)/signoff_drc_extra

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# Miters of control mutants against their units, one proof at a time on one
# thread, each given MUTANT_MINUTES. The target fails unless each proof gives
# what tests/formal/mutants.toml expects (an undecided one never does). The
# default list takes the three survivors of the sign-off mutant check and
# four killed mutants, each under two minutes; 95.core and 106.core ask for
# the whole core and stay undecided after hours.
MUTANT_PROOFS  ?= 93 95 106 14 8 104 107
MUTANT_MINUTES ?= 20

.PHONY: mutant-proofs
mutant-proofs:
	python3 tests/formal/prove.py $(MUTANT_PROOFS) --minutes $(MUTANT_MINUTES) --out $(BUILD)/formal

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The function checks, the unit benches, the flow through placement with its
# floorplan check, the early sign-off of the placed design and the mutant
# proofs.
ci: ci-signoff unit mutant-proofs place check_floorplan equiv early

clean:
	rm -rf $(BUILD)/*
