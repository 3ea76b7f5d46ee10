# synthesis and equivalence of release 1.1's patched copy
# Only the changed modules keep their hierarchy, so that their logic is
# synthesized from their own RTL; the layout's ECO stage takes from this
# netlist only the cones of the points that the patch changes.

ifndef ECO1_NESTED

$(ECO1_SYNTH)/inputs.sha256: $(ECO1_DESIGN) content-stamp-always
	$(call content_stamp,$(ECO1_FILES) constraints/*.sdc tools/synth.tcl $(SYNTH_LIBS),$(SYNTH_VTS) $(SYNTH_SDC) $(ECO1_MODULES))

$(ECO1_NETLIST): $(ECO1_SYNTH)/inputs.sha256
	@rm -f $@
	SYNTH_OUT=$(ECO1_SYNTH) SYNTH_TOP=$(DESIGN_TOP) SYNTH_FILES="$(ECO1_FILES)" \
	SYNTH_INCLUDES="$(DESIGN_INCLUDES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_VTS="$(SYNTH_VTS)" \
	SYNTH_KEEP="$(ECO1_MODULES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) tools/synth.tcl > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(ECO1_SYNTH)/synth.log

# the ECO's routed netlist against the patched RTL, guided by the stages of
# both syntheses whose cells it holds: release 1.0's and the patched copy's
ECO1_EQCHECK := $(ECO1_DIR)/eqcheck
ECO1_GUIDE_NETLISTS := $(SYNTH_DIR)/$(DESIGN_TOP).v $(ECO1_NETLIST)

.PHONY: eco1-equivalence

eco1-equivalence: $(ECO1_EQCHECK)/result.txt

$(ECO1_EQCHECK)/inputs.sha256: $(ECO1_FLOW)/final.v $(ECO1_GUIDE_NETLISTS) content-stamp-always
	$(call content_stamp,$(ECO1_FLOW)/final.v $(ECO1_GUIDE_NETLISTS) $(ECO1_FILES) tools/eqcheck.sh tools/remove_ports.py,layout)

$(ECO1_EQCHECK)/result.txt: $(ECO1_EQCHECK)/inputs.sha256
	tools/eqcheck.sh $(ECO1_FLOW)/final.v $(@D) "$(foreach netlist,$(ECO1_GUIDE_NETLISTS),$(dir $(netlist))stages)" 1 \
	  $(EQCHECK_LIBS) -- $(ECO1_FILES)

endif
