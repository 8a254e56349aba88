# ----------------------------------------------------------------------
# stages.mk  reoc_top clock tree, routing and hand-off
# ----------------------------------------------------------------------

# The partition views that the top's timing reads (config.mk), keyed
# from the tree on as well, so that pointing REOC_VIEWS at the routed
# partition builds the tree again.
TOP_VIEW_FILES = $(addprefix $(TOP_VIEW_DIR)/,reoc_part.lef reoc_part_SS.lib reoc_part_TT.lib reoc_part_FF.lib) \
                 $(wildcard $(TOP_VIEW_DIR)/reoc_part_port_clock_SS.txt)

# From the ECO on, every stage reads the routed partition's hand-off,
# whichever views the tree and the routes were built on.
TOP_FINAL_VIEWS      = $(PART)/handoff
TOP_FINAL_VIEW_FILES = $(addprefix $(TOP_FINAL_VIEWS)/,reoc_part.lef reoc_part_SS.lib reoc_part_TT.lib \
                         reoc_part_FF.lib reoc_part.gds reoc_part_port_registers_SS.txt \
                         reoc_part_port_registers_FF.txt)

TOP_CLOCK = flow/reoc_top/clock.tcl flow/reoc_top/clock_balance.tcl $(TOP_SDC) $(TOP_VIEW_FILES)
TOP_ROUTE = flow/reoc_top/route.tcl flow/reoc_top/global_route_check.tcl
TOP_CHECK = flow/lib/report_routed.tcl flow/reoc_top/report_clock.tcl constraints/reoc_top.flow.sdc
TOP_VIEWS = flow/reoc_top/write_handoff.tcl constraints/reoc_top.func.sdc constraints/reoc_top.shift.sdc \
            constraints/reoc_top.ports.sdc $(HANDOFF_SDC_WRITER)

.PHONY: cts-top global-route-top route-top eco-top touchup-top final-top report-route-top handoff-top

cts-top:          $(TOP)/cts.done
global-route-top: $(TOP)/global_route.done
route-top:        $(TOP)/route.done
eco-top:          $(TOP)/eco.done
touchup-top:      $(TOP)/touchup.done
final-top:        $(TOP)/final.done
report-route-top: $(TOP)/report_route.done
handoff-top:      $(TOP)/handoff.done

# ----------------------------------------------------------------------
# Keys
# ----------------------------------------------------------------------

$(TOP)/cts.key: $(TOP)/place.key FORCE
	@$(KEY) $@ $< $(TOP_CLOCK) $(TOP_CONFIG):Clock\ tree

$(TOP)/global_route.key: $(TOP)/cts.key FORCE
	@$(KEY) $@ $< $(TOP_ROUTE) $(TOP_CONFIG):Routing

$(TOP)/route.key: $(TOP)/global_route.key FORCE
	@$(KEY) $@ $<

# From the ECO on the stages read the routed partition's hand-off and
# merge its GDS, so they wait for it.
$(TOP)/eco.key: $(TOP)/route.key FORCE
	@$(KEY) $@ $< flow/lib/eco_repair.tcl flow/reoc_top/eco_slew.tcl \
	  flow/reoc_top/eco_clock_pins.tcl $(TOP_SDC) $(TOP_FINAL_VIEW_FILES) \
	  "=$(ECO_TOP) $(ECO_TOP_HOLD_MARGIN) $(ECO_TOP_PIN_HOLD_MARGIN) $(ECO_TOP_SLEW_MARGIN) $(ECO_TOP_WIRES)"

$(TOP)/touchup.key: $(TOP)/eco.key FORCE
	@$(KEY) $@ $< flow/lib/touchup.tcl flow/reoc_top/touchup_setup.tcl constraints/reoc_top.func.sdc \
	  constraints/reoc_top.shift.sdc \
	  "=$(TOUCHUP_HOLD_MARGIN) $(TOUCHUP_SETUP_FLOOR) $(TOUCHUP_SETUP_TARGET) $(TOUCHUP_SETUP_PIN_MARGIN) \
	  $(TOP_TOUCHUP_PHASES) $(LATE_VT)"

$(TOP)/final.key: $(TOP)/touchup.key FORCE
	@$(KEY) $@ $<

$(TOP)/report_route.key: $(TOP)/final.key FORCE
	@$(KEY) $@ $< $(TOP_CHECK) $(TOP_CONFIG):Reports

$(TOP)/handoff.key: $(TOP)/report_route.key FORCE
	@$(KEY) $@ $< $(TOP_VIEWS)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# The trunk is placed by script and the leaves built by the tree
# builder. Each stage keeps its database beside its stamp.
$(TOP)/cts.done: $(TOP)/place.done $(TOP)/cts.key
	$(call orfs,reoc_top) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(DONT_USE)" do-4_1_cts do-4_cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP)/cts.odb
	cat $(TOP)/reports/asap7/reoc_top/base/clock_arrivals.txt
	touch $@

# Overflow, setup at SS and hold at FF are judged here, before detailed
# routing starts.
$(TOP)/global_route.done: $(TOP)/cts.done $(TOP)/global_route.key
	$(call orfs,reoc_top) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP)/global_route.odb
	sed -n '/GRT-0096/,/^Total/p' $(TOP)/logs/asap7/reoc_top/base/5_1_grt.log
	cat $(TOP)/reports/asap7/reoc_top/base/global_route_summary.txt
	touch $@

$(TOP)/route.done: $(TOP)/global_route.done $(TOP)/route.key
	$(call orfs,reoc_top) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP)/route.odb
	touch $@

# Slew, setup and hold repair on the routed top from extracted
# parasitics, with every routed cell locked, then a detailed route of
# the whole top on the updated guides (flow/lib/eco_repair.tcl). It
# repairs the nets that routed over the slew limit (R24: three, up to
# 357 ps), with a 10% margin for the nets that it routes again. With
# the wires of unchanged nets kept (R28, first attempt: 307 cells, wires
# off 2,059 nets), the router stopped on broken connectivity of kept
# wires (apb_pwdata[18]) and crashed, so every signal wire is routed
# again, as in the partition's ECO. With every wire routed again and a
# 10% margin (R28, third attempt), the ECO mended the six pins over the
# limit, but one net that it left alone came out at 333.3 ps
# (place5298/A). The ECO repairs a net only where the old wires' slew is
# over 320 ps less the margin (288 ps at 10%), so the margin is 20%.
# At 20% (R32) the same net stayed at 333.4 ps: repair_design judges its
# wire by the estimate, so flow/reoc_top/eco_slew.tcl puts a repeater
# half-way along each net over the limit on the extraction, ahead of
# repair_design. The same hook puts delay stages on the partitions'
# clock pins (flow/reoc_top/eco_clock_pins.tcl), as many on each as
# bring its crossing register pairs nearest together, from the routed
# partition's port-register arrivals and the top's extraction.
# ECO_TOP=0 passes the detailed route on unchanged.
ECO_TOP             ?= 1
ECO_TOP_HOLD_MARGIN ?= 5
# More hold margin on the paths into the partitions' pins, whose checks
# the partition's Liberty view gives (flow/reoc_top/eco_clock_pins.tcl):
# flat timing read them up to 6.2 ps worse than the view in revision B
# (R40), and hold inside a block 4 to 6 ps worse than alone.
ECO_TOP_PIN_HOLD_MARGIN ?= 10
ECO_TOP_SLEW_MARGIN ?= 20
ECO_TOP_WIRES       ?= all

$(TOP)/eco.done: $(TOP)/route.done $(TOP)/eco.key
	cp $(TOP)/route.odb $(TOP_RESULTS)/5_route.odb
	if [ "$(ECO_TOP)" = 1 ]; then \
	  $(call orfs,reoc_top) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	    REOC_VIEWS=$(TOP_FINAL_VIEWS) run RUN_SCRIPT=$(ROOT)/flow/lib/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    REOC_FLOW_SDC=$(ROOT)/constraints/reoc_top.flow.sdc \
	    REOC_ECO_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN) REOC_ECO_PIN_HOLD_MARGIN=$(ECO_TOP_PIN_HOLD_MARGIN) \
	    REOC_ECO_SLEW_MARGIN=$(ECO_TOP_SLEW_MARGIN) \
	    REOC_ECO_WIRES=$(ECO_TOP_WIRES) REOC_ECO_CLOCK_TCL=$(ROOT)/flow/reoc_top/eco_slew.tcl; \
	fi
	touch $@

# Threshold-voltage touch-up as in the partition (Makefile), on the
# top's own extraction, which is written to a file and read in each
# phase so that the database never passes through an extraction. The
# top adds a setup phase after the slew phase: its ECO's reroute left
# the desc_valid path into partition 7 at +1.2 ps at SS (R32), under
# the apply phase's floor of 20 ps, and faster flavours on that path
# need no new wire. Its target (30 ps) leaves room for the hold phases.
TOUCHUP_SETUP_TARGET ?= 30
# Paths into a partition pin are held to 50 ps more, since the partition's
# view read 48 ps better than flat timing on R35 (touchup_setup.tcl).
TOUCHUP_SETUP_PIN_MARGIN ?= 50
TOP_TOUCHUP_PHASES    = slew:func setup:func $(filter-out slew:func,$(TOUCHUP_PHASES))
$(TOP)/touchup.done: $(TOP)/eco.done $(TOP)/touchup.key
	cp $(TOP_RESULTS)/5_route.odb $(TOP)/eco.odb
	$(call orfs_late,reoc_top) REOC_VIEWS=$(TOP_FINAL_VIEWS) run RUN_SCRIPT=$(ROOT)/flow/lib/touchup.tcl \
	  RUN_LOG_NAME_STEM=5_5_touchup_extract REOC_PHASE=extract REOC_DB=$(TOP)/eco.odb \
	  REOC_SPEF=$(TOP)/eco.spef REOC_SWAPS=$(TOP)/touchup_swaps.txt
	$(call touchup_run,reoc_top,$(TOP)/eco.odb,$(TOP)/eco.spef,$(TOP)/touchup_swaps.txt,$(TOP_RESULTS)/5_route.odb,REOC_VIEWS=$(TOP_FINAL_VIEWS) REOC_SETUP_PIN_MARGIN=$(TOUCHUP_SETUP_PIN_MARGIN),$(TOP_TOUCHUP_PHASES))
	grep -h '^touchup: \(setup before\|setup after\|hold before\|hold after\|check,\|apply,\)' $(TOP)/logs/asap7/reoc_top/base/5_5_touchup_*.log
	touch $@

$(TOP)/final.done: $(TOP)/touchup.done $(TOP)/final.key
	$(call orfs_late,reoc_top) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(DONT_USE)" REOC_VIEWS=$(TOP_FINAL_VIEWS) \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP)/routed.odb
	touch $@

# Extraction, SPEF and timing for each corner, one corner a session,
# then clock arrivals at the trunk taps, the partition pins and the top
# registers on partition paths from that corner's SPEF.
$(TOP)/report_route.done: $(TOP)/final.done $(TOP)/report_route.key
	for corner in SS TT FF; do \
	  $(call orfs_late,reoc_top) REOC_VIEWS=$(TOP_FINAL_VIEWS) run RUN_SCRIPT=$(ROOT)/flow/lib/report_routed.tcl \
	    RUN_LOG_NAME_STEM=report_route_$$corner REOC_DB=$(TOP)/routed.odb \
	    REOC_SDC=constraints/reoc_top.flow.sdc REOC_CORNER=$$corner \
	    REOC_SPEF=$(TOP)/routed_$$corner.spef REOC_REPORTS=$(TOP)/reports/route \
	    REOC_DRC=$(TOP)/reports/asap7/reoc_top/base/5_route_drc.rpt; \
	  $(call orfs_late,reoc_top) REOC_VIEWS=$(TOP_FINAL_VIEWS) run RUN_SCRIPT=$(ROOT)/flow/reoc_top/report_clock.tcl \
	    RUN_LOG_NAME_STEM=report_clock_$$corner REOC_DB=$(TOP)/routed.odb \
	    REOC_SDC=constraints/reoc_top.flow.sdc REOC_CORNER=$$corner \
	    REOC_SPEF=$(TOP)/routed_$$corner.spef REOC_REPORTS=$(TOP)/reports/route; \
	done
	cat $(TOP)/reports/route/summary_*.txt $(TOP)/reports/route/clock_*.txt
	touch $@

# Hand-off of the routed top: GDS, abstract LEF, a Liberty view and a
# SPEF for each corner, the netlist, and the sign-off constraints of
# each mode and corner with their port budgets resolved.
$(TOP)/handoff.done: $(TOP)/report_route.done $(TOP)/handoff.key
	mkdir -p $(TOP)/handoff
	for corner in SS TT FF; do \
	  $(call orfs_late,reoc_top) REOC_VIEWS=$(TOP_FINAL_VIEWS) run RUN_SCRIPT=$(ROOT)/flow/reoc_top/write_handoff.tcl \
	    RUN_LOG_NAME_STEM=handoff_$$corner REOC_DB=$(TOP)/routed.odb \
	    REOC_SDC=constraints/reoc_top.func.sdc REOC_CORNER=$$corner \
	    REOC_SPEF=$(TOP)/routed_$$corner.spef REOC_HANDOFF=$(TOP)/handoff; \
	  cp $(TOP)/routed_$$corner.spef $(TOP)/handoff/reoc_top_$$corner.spef; \
	done
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/handoff/reoc_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP)/handoff/reoc_top.v
	rm -f $(TOP)/handoff/*.sdc
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    $(call orfs_late,reoc_top) REOC_VIEWS=$(TOP_FINAL_VIEWS) run RUN_SCRIPT=$(ROOT)/flow/lib/write_handoff_sdc.tcl \
	      RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner REOC_DB=$(TOP)/routed.odb \
	      REOC_SDC=constraints/reoc_top.$$mode.sdc REOC_CORNER=$$corner \
	      REOC_SPEF=$(TOP)/handoff/reoc_top_$$corner.spef \
	      REOC_HANDOFF_SDC=$(TOP)/handoff/reoc_top_$$corner.$$mode.sdc; \
	  done; \
	done
	touch $@
