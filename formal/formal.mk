# ----------------------------------------------------------------------
# formal.mk  equivalence proofs of surviving mutants
# ----------------------------------------------------------------------

# One proof a mutant: NAME.sby, its miter NAME.sv, mutants/NAME.diff
FORMAL        := $(BUILD)/formal
FORMAL_PROOFS := pass1_enable_every_cycle cmp_slot_bit1_toggle \
                 word_select_strobe_bit6 req_slot_e2_no_reset
FORMAL_RTL     = $(wildcard rtl/common/*.v) $(wildcard rtl/part/*.v) $(wildcard tests/models/*.v)

.PHONY: formal
formal: $(FORMAL_PROOFS:%=$(FORMAL)/%/proof.done)

.SECONDARY: $(FORMAL_PROOFS:%=$(FORMAL)/%/mutant.v)

# The patch names the RTL file that it applies to
$(FORMAL)/%/mutant.v: formal/mutants/%.diff $(FORMAL_RTL)
	mkdir -p $(@D)
	cp $$(sed -n '1s/^--- //p' $<) $@
	patch -s $@ < $<

# sby fails on an undecided proof as on a counterexample
$(FORMAL)/%/proof.done: formal/%.sby formal/%.sv $(FORMAL)/%/mutant.v
	rm -f $@
	timeout 3600 sby -f -d $(FORMAL)/$*/run $<
	touch $@
