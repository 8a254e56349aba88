# ----------------------------------------------------------------------
# config.mk  ORFS settings for reoc_part
# ----------------------------------------------------------------------

REOC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
REOC_FLOW := $(REOC_ROOT)/flow/reoc_part

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = reoc_part
export DESIGN_NICKNAME = reoc_part

export VERILOG_FILES = $(REOC_ROOT)/rtl/common/reoc_sram_256x128.v \
                       $(REOC_ROOT)/rtl/common/reoc_sram_256x64.v \
                       $(REOC_ROOT)/rtl/common/reoc_clock_gate.v \
                       $(sort $(wildcard $(REOC_ROOT)/rtl/part/*.v))
export SDC_FILE      = $(REOC_ROOT)/constraints/reoc_part.flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Setup at SS and hold at FF in one session. The fakeram views are
# typical only and serve every corner. TT is used for the views alone.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT. SLVT is for
# repair only.
export ASAP7_USE_VT           = LVT SLVT
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 943

# The stock adder map (FAx1, HAxp5) gives slow carry chains at SS.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Core width from the first synthesis (flow/reoc_part/setup.tcl), height
# 346 rows. The margins keep the outer rails and their vias inside the
# die, and the 0.27 um one in y leaves 4.05 um of rows under the macros.
export DIE_AREA  = 0 0 249.534 93.96
export CORE_AREA = 0.54 0.27 248.994 93.69

export FOOTPRINT_TCL       = $(REOC_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(REOC_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO    = 1 1
export POST_FLOORPLAN_TCL  = $(REOC_FLOW)/scan_swap.tcl
export TAPCELL_TCL         = $(REOC_FLOW)/taps.tcl
export PDN_TCL             = $(REOC_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(REOC_FLOW)/pdn_check.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(REOC_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(REOC_FLOW)/place_repair.tcl
export SKIP_REPORT_METRICS    = 1
