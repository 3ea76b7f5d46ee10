# synthesis and equivalence of release 2.0's design copy, core_clk at 1.0 GHz

ifndef REL2_NESTED

REL2_SYNTH_VTS ?= LVT RVT
REL2_SYNTH_LIBS = $(call vt_libs,$(REL2_SYNTH_VTS)) $(MACRO_LIBS)

$(REL2_SYNTH)/inputs.sha256: $(REL2_DESIGN) content-stamp-always
	$(call content_stamp,$(REL2_FILES) $(REL2_SDC_DIR)/*.sdc tools/synth.tcl $(REL2_SYNTH_LIBS),$(REL2_SYNTH_VTS) $(REL2_SDC))

$(REL2_NETLIST): $(REL2_SYNTH)/inputs.sha256
	@rm -f $@
	SYNTH_OUT=$(REL2_SYNTH) SYNTH_TOP=$(DESIGN_TOP) SYNTH_FILES="$(REL2_FILES)" \
	SYNTH_INCLUDES="$(DESIGN_INCLUDES)" SYNTH_SDC=$(REL2_SDC) SYNTH_VTS="$(REL2_SYNTH_VTS)" \
	SYNTH_KEEP= SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) tools/synth.tcl > $(REL2_SYNTH)/synth.log 2>&1 || { tail -20 $(REL2_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(REL2_SYNTH)/synth.log

# equivalence of the synthesized netlist, the stitched placement and the
# final layout with the design copy
REL2_EQCHECK := $(REL2_DIR)/eqcheck

.PHONY: rel2-equivalence rel2-equivalence-synth rel2-equivalence-stitched

rel2-equivalence-synth: $(REL2_EQCHECK)/synth/result.txt
rel2-equivalence: $(REL2_EQCHECK)/layout/result.txt
rel2-equivalence-stitched: rel2-stitch
	tools/eqcheck.sh $(REL2_FLOW)/stitched.v $(REL2_EQCHECK)/stitched $(REL2_SYNTH)/stages 1 $(EQCHECK_LIBS) -- $(REL2_FILES)

$(REL2_EQCHECK)/synth/inputs.sha256: $(REL2_NETLIST) content-stamp-always
	$(call content_stamp,$(REL2_NETLIST) $(REL2_FILES) tools/eqcheck.sh,synth)

$(REL2_EQCHECK)/synth/result.txt: $(REL2_EQCHECK)/synth/inputs.sha256
	tools/eqcheck.sh $(REL2_NETLIST) $(@D) $(REL2_SYNTH)/stages 0 $(EQCHECK_LIBS) -- $(REL2_FILES)

$(REL2_EQCHECK)/layout/inputs.sha256: $(REL2_FLOW)/final.v content-stamp-always
	$(call content_stamp,$(REL2_FLOW)/final.v $(REL2_NETLIST) $(REL2_FILES) tools/eqcheck.sh tools/remove_ports.py,layout)

$(REL2_EQCHECK)/layout/result.txt: $(REL2_EQCHECK)/layout/inputs.sha256
	tools/eqcheck.sh $(REL2_FLOW)/final.v $(@D) $(REL2_SYNTH)/stages 1 $(EQCHECK_LIBS) -- $(REL2_FILES)

endif
