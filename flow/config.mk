# ==============================================================================
# config.mk  Layout flow settings for adak_dle on IHP SG13G2
# ==============================================================================

FLOW_DIR                   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR                := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD_DIR             ?= $(PROJECT_DIR)/build/flow

export DESIGN_NAME          = adak_dle
export DESIGN_NICKNAME      = adak_dle
export PLATFORM             = ihp-sg13g2

export NUM_CORES            = 8
export OR_SEED              = 1

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------

# Release 2.0 runs clk_core at 8.696 ns, which the constraints set. Synthesis
# reads the same constraints and met 8.696 ns by its own estimate (runs T1
# and R15), so no stage below needs a period of its own.

export SYNTH_NETLIST_FILES ?= $(FLOW_BUILD_DIR)/synth/adak_dle.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(FLOW_DIR)/constraints/adak_dle.sdc

# ------------------------------------------------------------------------------
# Libraries and macros
# ------------------------------------------------------------------------------

SRAM_DIR                    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS                 = RM_IHPSG13_1P_1024x32_c2_bm_bist \
                              RM_IHPSG13_1P_1024x64_c2_bm_bist \
                              RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS       = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                              $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                              $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                              $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES            = $(TYP_LIB_FILES)

# Pad cells would otherwise serve as buffers. Scan flops, lockup latches and
# the clock gate with a test enable are placed by hand only.
export DONT_USE_CELLS       = sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner \
                              sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                              sg13g2_sdf* sg13g2_dllrq_1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline, frozen at the RTL freeze of release 1.1. The cell area is that of
# the first routed layout of the frozen RTL, after scan, spares, tree, repair
# and the ECO (run T3, 935,138 um2; 1,144,144 at 1.0). Cells and macros take
# 52% of the core less the keep-out. The side is rounded up to 30.24 um, a
# whole number of sites and rows, and the die adds at least 350 um a side for
# seal ring, bond pad, pad and core ring, with the core corner on the site and
# row grid.
export CELL_AREA_UM2        = 935138
MACRO_AREA_UM2              = 1438210
export KEEPOUT_SIDE         = 300
export PAD_DEPTH            = 350

export CORE_SIDE           := $(shell awk 'BEGIN { \
                                 s = sqrt(($(CELL_AREA_UM2) + $(MACRO_AREA_UM2)) / 0.52 + $(KEEPOUT_SIDE) ^ 2); \
                                 n = int(s / 30.24); if (n * 30.24 < s) n++; printf "%.2f", n * 30.24 }')
CORE_X                     := $(shell awk 'BEGIN { \
                                 n = int($(PAD_DEPTH) / 0.48); if (n * 0.48 < $(PAD_DEPTH)) n++; printf "%.2f", n * 0.48 }')
CORE_Y                     := $(shell awk 'BEGIN { \
                                 n = int($(PAD_DEPTH) / 3.78); if (n * 3.78 < $(PAD_DEPTH)) n++; printf "%.2f", n * 3.78 }')
DIE_SIDE                   := $(shell awk 'BEGIN { \
                                 printf "%.2f", ($(CORE_X) > $(CORE_Y) ? $(CORE_X) : $(CORE_Y)) + $(CORE_SIDE) + $(PAD_DEPTH) }')
export DIE_AREA             = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA            = $(CORE_X) $(CORE_Y) $(shell awk 'BEGIN { \
                                 printf "%.2f %.2f", $(CORE_X) + $(CORE_SIDE), $(CORE_Y) + $(CORE_SIDE) }')

export FOOTPRINT_TCL        = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export DONT_BUFFER_PORTS    = 1
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# The macro script blocks placement in the halos itself, 20 um on pin edges
# and 40 um on the others.
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO     = 0 0
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# Scan swap, then spare cells for metal-only changes and the chains. The
# spares come after global placement, which shares them by the logic around,
# and before the stitching, so that the spare flops join the chains. Repair
# and detailed placement legalize them.
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_hook.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# At 8.696 ns the placed design met every path with ideal clocks (worst
# +0.30 ns at a bitmap read, run T1), so density and the timing-driven
# placement stay as set for 9.708 ns.
export PLACE_DENSITY        = 0.50
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT      = 100
export SKIP_REPORT_METRICS  = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Liberty limits every net to a fanout of 8, clock nets included, so leaf
# clusters hold 8 sinks. The tree builder spaces its buffers itself: a
# distance of 160 um made every tree about 1 ns longer. CTS_ARGS replaces the
# flow's own options, and clock_tree.tcl adds the tree roots to it.
export CTS_CLUSTER_SIZE     = 8
# A skew bound of 0.25 ns is 2.9% of 8.696 ns. The port paths that need more
# take early branches in post_cts.tcl, so the bound stays.
export CTS_MAX_SKEW         = 0.25
export CTS_ARGS             = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW)

# Repair follows the tree in post_cts.tcl, with the constraints read again
# under propagated clocks. SDC_FILE is unset by then.
export PRE_CTS_TCL          = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL         = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC     ?= $(FLOW_DIR)/constraints/adak_dle.sdc

# No setup margin at 8.696 ns either. Extraction reads better than the
# estimates of the tree and global route stages (the irq output of one
# layout read -0.126 ns at global route and -0.065 ns extracted), and a
# margin would only grow the repair.
export SETUP_SLACK_MARGIN   = 0.0

# The SRAM inputs hold for about 1 ns at the slow corner, more than their early
# clock branch covers. Hold does not follow the period.
export HOLD_SLACK_MARGIN    = 0.1

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Routing follows congestion, not the period. At 8.696 ns the layer
# adjustments of fastroute.tcl left 23 gcell edges over their adjusted
# capacity, all with free tracks, and detailed routing ended with 0
# violations (run R15), so they stay as set for 9.708 ns.
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# Signals stay on Metal1 to Metal5, power takes the layers above.
export DETAILED_ROUTE_ARGS  = -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
                              -or_seed $(OR_SEED) -drc_report_iter_step 5 -verbose 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Decap cells break Metal1 spacing next to some cells.
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Fill goes into the stream alone, after the seal ring (fill.py). The
# platform's fill rules left Metal1 and Metal2 under their density limits.
export USE_FILL             = 0
