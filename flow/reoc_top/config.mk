# ----------------------------------------------------------------------
# config.mk  ORFS settings for reoc_top
# ----------------------------------------------------------------------

REOC_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
REOC_FLOW  := $(REOC_ROOT)/flow/reoc_top
REOC_VIEWS := $(REOC_ROOT)/build/reoc_part/views

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = reoc_top
export DESIGN_NICKNAME = reoc_top

# The partition comes from its views, so its RTL is not read here.
export VERILOG_FILES = $(sort $(wildcard $(REOC_ROOT)/rtl/common/*.v)) \
                       $(sort $(wildcard $(REOC_ROOT)/rtl/top/*.v))
export SDC_FILE      = $(REOC_ROOT)/constraints/reoc_top.flow.sdc

export ADDITIONAL_LEFS = $(REOC_VIEWS)/reoc_part.lef
export ADDITIONAL_LIBS = $(REOC_VIEWS)/reoc_part_SS.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REOC_VIEWS)/reoc_part_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REOC_VIEWS)/reoc_part_FF.lib

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export ASAP7_USE_VT           = LVT SLVT
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 943

export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# West column 20.2 um of rows, eight partitions of 249.534 x 93.96 um
# stacked with 11.88 um channels, east column 12.1 um (setup.tcl).
export DIE_AREA  = 0 0 282.96 847.8
export CORE_AREA = 0.54 0.27 282.42 847.53

export FOOTPRINT_TCL       = $(REOC_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(REOC_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO    = 1 1
export POST_FLOORPLAN_TCL  = $(REOC_FLOW)/scan_swap.tcl
export TAPCELL_TCL         = $(REOC_FLOW)/taps.tcl
export PDN_TCL             = $(REOC_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
# Routability mode spent 15 minutes on the pin density at the partition
# edges without lowering it, and global routing of the placed top shows
# no overflow without it.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(REOC_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(REOC_FLOW)/place_repair.tcl
export SKIP_REPORT_METRICS    = 1
