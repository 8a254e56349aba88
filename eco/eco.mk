# ----------------------------------------------------------------------
# eco.mk  change-order ECO on the routed partition
# ----------------------------------------------------------------------

# The cone comes from the revision B tree (flow/revb.mk), the base and
# its extraction from the routed partition, which the ECO only reads.
ECO_DIR   ?= $(or $(REVB_ECO),$(BUILD)/revb/eco)
ECO_BASE  ?= $(PART_RESULTS)/6_final.odb
ECO_SPEF  ?= $(PART_RESULTS)/6_final.spef
ECO_RTL   ?= $(REVB_TREE)/rtl
ECO_CORES ?= 4
# Wires of the other nets (eco/reoc_part_eco.tcl): special keeps them,
# held as special wires while the changed nets are routed; all routes
# every net again, and window the nets round the new cells. With the
# router's own incremental mode, kept wires left markers that it did
# not clear in runs R29, R31 and R33.
REVB_ECO_WIRES ?= special
ECO_OUT    = $(ECO_DIR)/reoc_part_eco

# GDS from the ECO's DEF, streamed by the flow in a work folder of its own
ECO_GDS_RESULTS = $(ECO_DIR)/orfs/results/asap7/reoc_part/eco
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(ROOT)/$(PART_CONFIG) WORK_HOME=$(ECO_DIR)/orfs FLOW_VARIANT=eco \
             NUM_CORES=$(ECO_CORES) ASAP7_USE_VT="$(LATE_VT)"

.PHONY: revb-eco revb-eco-count-fault revb-eco-equiv

revb-eco: $(ECO_DIR)/eco.done

# ----------------------------------------------------------------------
# Keys
# ----------------------------------------------------------------------

$(ECO_DIR)/cone.key: $(REVB)/tree.done FORCE
	@$(KEY) $@ eco/eco_cone.tcl $(ECO_RTL)/part/reoc_part.v

$(ECO_DIR)/eco.key: $(ECO_DIR)/cone.key FORCE
	@$(KEY) $@ $< $(ECO_BASE) $(ECO_SPEF) eco/reoc_part_eco.tcl eco/count_changes.tcl eco/report_eco.tcl \
	  flow/lib/reoc.tcl flow/reoc_part/route.tcl constraints/reoc_part.flow.sdc \
	  constraints/reoc_part.ports.sdc eco/keep_wires.tcl "=$(REVB_ECO_WIRES)"

# ----------------------------------------------------------------------
# Cone, ECO, GDS, count and timing
# ----------------------------------------------------------------------

$(ECO_DIR)/reoc_pdsch_cone.blif: $(ECO_DIR)/cone.key
	REOC_ECO_RTL=$(ECO_RTL) REOC_ECO_CONE=$@ yosys -q -l $(ECO_DIR)/cone.log -c eco/eco_cone.tcl
	cat $@.stat

# The stamp is removed first, so that a failed run is never taken for
# a finished one.
$(ECO_DIR)/eco.done: $(ECO_DIR)/reoc_pdsch_cone.blif $(ECO_DIR)/eco.key
	rm -f $@
	REOC_ECO_BASE=$(ECO_BASE) REOC_ECO_SPEF=$(ECO_SPEF) REOC_ECO_CONE=$< REOC_ECO_OUT=$(ECO_OUT) REOC_ECO_WIRES=$(REVB_ECO_WIRES) \
	  openroad -no_init -threads $(ECO_CORES) -exit eco/reoc_part_eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log
	mkdir -p $(ECO_GDS_RESULTS) $(ECO_DIR)/orfs/logs/asap7/reoc_part/eco
	cp $(ECO_OUT).def $(ECO_GDS_RESULTS)/6_final.def
	$(eco_orfs) do-gds
	cp $(ECO_GDS_RESULTS)/6_final.gds $(ECO_OUT).gds
	REOC_ECO_BASE=$(ECO_BASE) REOC_ECO_DB=$(ECO_OUT).odb \
	  openroad -no_init -exit eco/count_changes.tcl 2>&1 | tee $(ECO_DIR)/count.log
	for corner in SS FF; do \
	  REOC_ECO_DB=$(ECO_OUT).odb REOC_CORNER=$$corner REOC_ECO_REPORTS=$(ECO_DIR) \
	    openroad -no_init -threads $(ECO_CORES) -exit eco/report_eco.tcl 2>&1 | tee $(ECO_DIR)/timing_$$corner.log; \
	done
	touch $@

# The counter must refuse a base with 201 cells moved one site.
revb-eco-count-fault:
	mkdir -p $(ECO_DIR)/faults
	REOC_ECO_BASE=$(ECO_BASE) REOC_FAULT_DB=$(ECO_DIR)/faults/moved_201.odb \
	  openroad -no_init -exit tests/cases/eco_count_fault.tcl
	if REOC_ECO_BASE=$(ECO_BASE) REOC_ECO_DB=$(ECO_DIR)/faults/moved_201.odb \
	     openroad -no_init -exit eco/count_changes.tcl > $(ECO_DIR)/faults/count.log 2>&1; then \
	  echo "count_changes passed 201 moved cells"; exit 1; \
	fi
	grep -q '^count: FAIL' $(ECO_DIR)/faults/count.log
	@echo "count_changes refused 201 moved cells"

# Equivalence of the ECO's netlist with the patched RTL (rtl) and with
# its synthesis (equiv), by the sign-off command from the revision B tree.
# The revision B configuration reads the ECO from build/revb/eco alone,
# so a run in another ECO_DIR is refused rather than judged on the
# wrong database.
revb-eco-equiv: $(ECO_DIR)/eco.done $(REVB)/tree.done $(REVB_PART)/synth.done
	@if [ "$(abspath $(ECO_DIR))" != "$(abspath $(REVB)/eco)" ]; then \
	  echo "revb-eco-equiv: signoff/reoc_part_revb.toml reads $(REVB)/eco, not $(ECO_DIR)"; exit 1; \
	fi
	cd $(REVB_TREE) && signoff run signoff/reoc_part_revb.toml --only equiv,rtl \
	  --out build/revb/eco/signoff_equiv -j $(ECO_CORES)
