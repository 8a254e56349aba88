# ----------------------------------------------------------------------
# flat.mk  flat timing across the hierarchy
# ----------------------------------------------------------------------

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT      := $(FLAT_ROOT)/build/flat
FLAT_STA  := scripts/flat/flat_timing.tcl

# Paths count from the repository root.
FLAT_TOP_NETLIST  ?= build/reoc_top/handoff/reoc_top.v
FLAT_PART_NETLIST ?= build/reoc_part/handoff/reoc_part.v
FLAT_TOP_SPEF_SS  ?= build/reoc_top/routed_SS.spef
FLAT_TOP_SPEF_FF  ?= build/reoc_top/routed_FF.spef
FLAT_PART_SPEF_SS ?= build/reoc_part/routed_SS.spef
FLAT_PART_SPEF_FF ?= build/reoc_part/routed_FF.spef
FLAT_SDC          ?= constraints/reoc_top.func.sdc
FLAT_REPORTS      ?= $(FLAT)/reports

# Partition copies that get the partition SPEF. Empty means all eight.
FLAT_PART_COPIES  ?=

# The specification's skew limit between the registers of a port path,
# which also holds across the levels.
FLAT_SKEW_MAX := 30

# Drivers without loads are not counted. The limit allows for a few
# nets that extraction may skip, while a partition copy without its
# SPEF leaves about 32,000.
FLAT_UNANNOTATED_MAX := 10

.PHONY: flat-timing flat-timing-ss flat-timing-ff flat-timing-fault flat-estimate

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# The cell and SRAM libraries of each corner are the partition flow's
# late stages' (LATE_VT, Makefile).
flat_libs = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(FLAT_ROOT)/flow/reoc_part/config.mk WORK_HOME=$(FLAT)/orfs \
              ASAP7_USE_VT="$(LATE_VT)" print-$(1) | sed 's/^$(1): //')

# $(1) corner, $(2) the flow's list of its libraries
flat_timing = mkdir -p $(FLAT_REPORTS) && cd $(FLAT_ROOT) && \
  FLAT_CORNER=$(1) FLAT_LIBS="$(call flat_libs,$(2))" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_PART_SPEF=$(FLAT_PART_SPEF_$(1)) \
  FLAT_PART_COPIES='$(FLAT_PART_COPIES)' FLAT_SDC=$(FLAT_SDC) FLAT_REPORTS=$(FLAT_REPORTS) \
  FLAT_SKEW_MAX=$(FLAT_SKEW_MAX) FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
  sta -no_init -threads 4 -exit $(FLAT_STA) 2>&1 | tee $(FLAT_REPORTS)/flat_timing_$(1).log

flat-timing-ss:
	$(call flat_timing,SS,SLOW_LIB_FILES)

flat-timing-ff:
	$(call flat_timing,FF,FAST_LIB_FILES)

# Both corners run even when the first fails.
flat-timing:
	status=0; \
	$(MAKE) --no-print-directory flat-timing-ss || status=1; \
	$(MAKE) --no-print-directory flat-timing-ff || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# Each fault must end the check with its own FAIL line: 600 ps of setup
# uncertainty, and a partition copy left without its SPEF.
FLAT_FAULT = $(FLAT)/fault

flat-timing-fault:
	rm -rf $(FLAT_FAULT)
	mkdir -p $(FLAT_FAULT)
	if $(MAKE) --no-print-directory flat-timing-ss FLAT_REPORTS=$(FLAT_FAULT)/setup \
	     FLAT_SDC=tests/cases/flat_setup_fault.sdc > $(FLAT_FAULT)/setup.log 2>&1; then \
	  echo "flat_timing.tcl passed the setup fault"; exit 1; \
	fi
	if $(MAKE) --no-print-directory flat-timing-ss FLAT_REPORTS=$(FLAT_FAULT)/copies \
	     FLAT_PART_COPIES='$(shell grep -v '^#' $(FLAT_ROOT)/tests/cases/flat_seven_copies.txt)' \
	     > $(FLAT_FAULT)/copies.log 2>&1; then \
	  echo "flat_timing.tcl passed a partition copy without SPEF"; exit 1; \
	fi
	grep -h '^FAIL' $(FLAT_FAULT)/setup.log $(FLAT_FAULT)/copies.log
	grep -q '^FAIL setup: WNS' $(FLAT_FAULT)/setup.log || { echo "no FAIL setup"; exit 1; }
	grep -q '^FAIL annotation:' $(FLAT_FAULT)/copies.log || { echo "no FAIL annotation"; exit 1; }
	@echo "flat_timing.tcl caught both faults: setup annotation"

# ----------------------------------------------------------------------
# Estimates before routing
# ----------------------------------------------------------------------

# Netlists and estimated SPEF from unrouted databases, for flat timing
# ahead of the routed views. Name the outputs on the command line of
# flat-timing, the same SPEF for SS and FF.
FLAT_TOP_DB  ?= build/reoc_top/placed.odb
FLAT_PART_DB ?= build/reoc_part/cts.odb
FLAT_EST     := $(FLAT)/estimate

flat-estimate:
	mkdir -p $(FLAT_EST)
	cd $(FLAT_ROOT) && FLAT_LIBS="$(call flat_libs,SLOW_LIB_FILES)" FLAT_DB=$(FLAT_TOP_DB) \
	  FLAT_NETLIST=$(FLAT_EST)/reoc_top.v FLAT_SPEF=$(FLAT_EST)/reoc_top.spef \
	  openroad -no_init -threads 4 -exit scripts/flat/estimate.tcl > $(FLAT_EST)/reoc_top.log 2>&1
	cd $(FLAT_ROOT) && FLAT_LIBS="$(call flat_libs,SLOW_LIB_FILES)" FLAT_DB=$(FLAT_PART_DB) \
	  FLAT_NETLIST=$(FLAT_EST)/reoc_part.v FLAT_SPEF=$(FLAT_EST)/reoc_part.spef \
	  openroad -no_init -threads 4 -exit scripts/flat/estimate.tcl > $(FLAT_EST)/reoc_part.log 2>&1
	grep -h '^estimate:' $(FLAT_EST)/reoc_top.log $(FLAT_EST)/reoc_part.log
