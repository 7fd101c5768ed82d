# ==============================================================================
# tools.mk  Tool commands and options of the team
# ==============================================================================

TOOLS_DIR              := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Every run gets a fixed thread count
TOOL_THREADS           ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_EXE              := gatesyn
SYNTH_SCRIPT           := $(TOOLS_DIR)/synth.tcl
SYNTH_CMD               = $(SYNTH_EXE) $(SYNTH_SCRIPT)

SYNTH_KIT_DIR           = $(FLOW_HOME)/platforms/ihp-sg13g2
SYNTH_SRAM_DIR          = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SYNTH_CELL_LIBERTY      = $(SYNTH_KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_PAD_LIBERTY       = $(SYNTH_KIT_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SYNTH_MACRO_LIBERTY     = $(SYNTH_SRAM_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
                          $(SYNTH_SRAM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                          $(SYNTH_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Read by the script from the environment. The cells' slow corner comes first,
# as it sets the units, then the pads, then the macros.
export SYNTH_TOP        = adak_dle
export SYNTH_THREADS    = $(TOOL_THREADS)
export SYNTH_SEPARATOR  = .
export SYNTH_LIBERTY    = $(SYNTH_CELL_LIBERTY) $(SYNTH_PAD_LIBERTY) $(SYNTH_MACRO_LIBERTY)
export SYNTH_LEF        = $(SYNTH_KIT_DIR)/lef/sg13g2_tech.lef $(SYNTH_KIT_DIR)/lef/sg13g2_stdcell.lef
export SYNTH_WIRE_RC    = $(SYNTH_KIT_DIR)/setRC.tcl

# Pads, fill, scan flops, lockup latches and clock gates are placed by the
# flow or by hand, never inferred.
export SYNTH_DONT_USE   = sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_sdf* \
                          sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                          sg13g2_dllrq_1 sg13g2_antennanp

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# The layout flow runs this tool in place of openroad. Layouts go from it to
# openroad as DEF only, because openroad cannot read its database.
PNR_EXE                := $(shell command -v laypnr)
PNR_CMD                 = $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_EXE                := poppy
SIM_CMD                 = $(SIM_EXE) sim
SIM_NETLIST_OPTIONS     = -nospecify

# One thread a run and two to build it, so that three march runs side by
# side stay within six cores
SIM_OPTIONS            ?= --threads 1 --build-threads 2

# Runs with the layout's delays keep the cell models' specify blocks and
# timing checks. Each SDF is given as a template, filled in by the script
# with the delay set (min or max), the bench's instance and the file.
# Violations go to a report, one row each after a header line, and do not
# drive notifiers, so that unknowns from one do not hide those after it.
export SIM_SDF_ARGS         = -sdf {delays}:{scope}={sdf}
export SIM_CHECK_ARGS       = -tchk_report {report}
export SIM_CHECK_FIELDS     = time instance cell check reference event limit short

# The summary printed for each SDF, and its count of cells found
export SIM_SDF_SUMMARY      = ^\[sdf\]
export SIM_SDF_MATCHED      = cells ([0-9]+)/([0-9]+) matched

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_EXE              := eqcheck
EQUIV_SCRIPT           := $(TOOLS_DIR)/equiv.tcl
EQUIV_CMD               = tclsh $(EQUIV_SCRIPT)

# Read by the script from the environment, beside the top, sources,
# constraints, netlist, clocks and held inputs that the caller gives.
export EQUIV_SYNTH_EXE    = $(SYNTH_EXE)
export EQUIV_SYNTH_SCRIPT = $(SYNTH_SCRIPT)
export EQUIV_CHECK_EXE    = $(EQUIV_EXE)
export EQUIV_THREADS      = $(TOOL_THREADS)
export EQUIV_LIBERTY      = $(SYNTH_CELL_LIBERTY) $(SYNTH_MACRO_LIBERTY)
export EQUIV_PAD_LIBERTY  = $(SYNTH_PAD_LIBERTY)

# The placed chip took under two minutes. The budget ends a run that would
# hang, and such a run fails.
export EQUIV_WALL_S       = 900
export EQUIV_MEMORY_GB    = 16
