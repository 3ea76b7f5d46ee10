# synthesis and equivalence of release 2.1's design copy, core_clk at 1.0 GHz

ifndef REL21_NESTED
ifndef REL2_NESTED

REL21_SYNTH_VTS ?= LVT RVT
REL21_SYNTH_LIBS = $(call vt_libs,$(REL21_SYNTH_VTS)) $(MACRO_LIBS)

$(REL21_SYNTH)/inputs.sha256: $(REL21_DESIGN) content-stamp-always
	$(call content_stamp,$(REL21_FILES) $(REL21_SDC_DIR)/*.sdc tools/synth.tcl $(REL21_SYNTH_LIBS),$(REL21_SYNTH_VTS) $(REL21_SDC))

$(REL21_NETLIST): $(REL21_SYNTH)/inputs.sha256
	@rm -f $@
	@test -n "$(REL21_FILES)" || { echo "rel21: no design files in $(REL21_DESIGN)"; exit 1; }
	SYNTH_OUT=$(REL21_SYNTH) SYNTH_TOP=$(DESIGN_TOP) SYNTH_FILES="$(REL21_FILES)" \
	SYNTH_INCLUDES="$(DESIGN_INCLUDES)" SYNTH_SDC=$(REL21_SDC) SYNTH_VTS="$(REL21_SYNTH_VTS)" \
	SYNTH_KEEP= SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) tools/synth.tcl > $(REL21_SYNTH)/synth.log 2>&1 || { tail -20 $(REL21_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(REL21_SYNTH)/synth.log

# equivalence of the synthesized netlist, the stitched placement and the
# final layout with the design copy
REL21_EQCHECK := $(REL21_DIR)/eqcheck

.PHONY: rel21-equivalence rel21-equivalence-synth rel21-equivalence-stitched

rel21-equivalence-synth: $(REL21_EQCHECK)/synth/result.txt
rel21-equivalence: $(REL21_EQCHECK)/layout/result.txt
rel21-equivalence-stitched: rel21-stitch
	tools/eqcheck.sh $(REL21_FLOW)/stitched.v $(REL21_EQCHECK)/stitched $(REL21_SYNTH)/stages 1 $(EQCHECK_LIBS) -- $(REL21_FILES)

$(REL21_EQCHECK)/synth/inputs.sha256: $(REL21_NETLIST) content-stamp-always
	$(call content_stamp,$(REL21_NETLIST) $(REL21_FILES) tools/eqcheck.sh,synth)

$(REL21_EQCHECK)/synth/result.txt: $(REL21_EQCHECK)/synth/inputs.sha256
	tools/eqcheck.sh $(REL21_NETLIST) $(@D) $(REL21_SYNTH)/stages 0 $(EQCHECK_LIBS) -- $(REL21_FILES)

$(REL21_EQCHECK)/layout/inputs.sha256: $(REL21_FLOW)/final.v content-stamp-always
	$(call content_stamp,$(REL21_FLOW)/final.v $(REL21_NETLIST) $(REL21_FILES) tools/eqcheck.sh tools/remove_ports.py,layout)

$(REL21_EQCHECK)/layout/result.txt: $(REL21_EQCHECK)/layout/inputs.sha256
	tools/eqcheck.sh $(REL21_FLOW)/final.v $(@D) $(REL21_SYNTH)/stages 1 $(EQCHECK_LIBS) -- $(REL21_FILES)

endif
endif
