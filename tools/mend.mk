# synthesis and equivalence of the design copies of releases 1.0.1, 1.1.1
# and 2.0.1
# Only the changed modules keep their hierarchy, so that their logic is
# synthesized from their own RTL; the layout's ECO stage takes from this
# netlist only the cones of the points that the patch changes.

ifndef ECO1_NESTED
ifndef REL2_NESTED
ifndef REL21_NESTED

MEND_SYNTH_VTS ?= LVT RVT
MEND_SYNTH_LIBS = $(call vt_libs,$(MEND_SYNTH_VTS)) $(MACRO_LIBS)

# The equivalence search is guided by the stages of every synthesis whose
# cells the ECO's netlist holds: the base layout's (for 1.1.1 also 1.1's
# patch) and the mend's own.
rel101_GUIDE_NETLISTS := $(SYNTH_DIR)/$(DESIGN_TOP).v $(rel101_NETLIST)
rel111_GUIDE_NETLISTS := $(SYNTH_DIR)/$(DESIGN_TOP).v $(ECO1_NETLIST) $(rel111_NETLIST)
rel201_GUIDE_NETLISTS := $(REL2_NETLIST) $(rel201_NETLIST)

define mend_tools

$$($(1)_SYNTH)/inputs.sha256: $$($(1)_DESIGN) content-stamp-always
	$$(call content_stamp,$$($(1)_FILES) $$($(1)_SDC_DIR)/*.sdc tools/synth.tcl $$(MEND_SYNTH_LIBS),$$(MEND_SYNTH_VTS) $$($(1)_SDC) $$(MEND_MODULES))

$$($(1)_NETLIST): $$($(1)_SYNTH)/inputs.sha256
	@rm -f $$@
	SYNTH_OUT=$$($(1)_SYNTH) SYNTH_TOP=$$(DESIGN_TOP) SYNTH_FILES="$$($(1)_FILES)" \
	SYNTH_INCLUDES="$$(DESIGN_INCLUDES)" SYNTH_SDC=$$($(1)_SDC) SYNTH_VTS="$$(MEND_SYNTH_VTS)" \
	SYNTH_KEEP="$$(MEND_MODULES)" SYNTH_THREADS=$$(SYNTH_THREADS) \
	$$(GATESYN) tools/synth.tcl > $$($(1)_SYNTH)/synth.log 2>&1 || { tail -20 $$($(1)_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $$($(1)_SYNTH)/synth.log

# the ECO's routed netlist against the patched RTL
.PHONY: $(1)-equivalence
$(1)-equivalence: $$($(1)_DIR)/eqcheck/result.txt

$$($(1)_DIR)/eqcheck/inputs.sha256: $$($(1)_FLOW)/final.v $$($(1)_GUIDE_NETLISTS) content-stamp-always
	$$(call content_stamp,$$($(1)_FLOW)/final.v $$($(1)_GUIDE_NETLISTS) $$($(1)_FILES) tools/eqcheck.sh tools/remove_ports.py,layout)

$$($(1)_DIR)/eqcheck/result.txt: $$($(1)_DIR)/eqcheck/inputs.sha256
	tools/eqcheck.sh $$($(1)_FLOW)/final.v $$(@D) "$$(foreach netlist,$$($(1)_GUIDE_NETLISTS),$$(dir $$(netlist))stages)" 1 \
	  $$(EQCHECK_LIBS) -- $$($(1)_FILES)

endef

$(foreach release,$(MEND_RELEASES),$(eval $(call mend_tools,$(release))))

endif
endif
endif
