# synthesis and equivalence of release 2.2's design copy, core_clk at 1.0 GHz

ifndef REL21_NESTED
ifndef REL2_NESTED

REL22_SYNTH_VTS ?= LVT RVT
REL22_SYNTH_LIBS = $(call vt_libs,$(REL22_SYNTH_VTS)) $(MACRO_LIBS)

$(REL22_SYNTH)/inputs.sha256: $(REL22_DESIGN) content-stamp-always
	$(call content_stamp,$(REL22_FILES) $(REL22_SDC_DIR)/*.sdc tools/synth.tcl $(REL22_SYNTH_LIBS),$(REL22_SYNTH_VTS) $(REL22_SDC))

$(REL22_NETLIST): $(REL22_SYNTH)/inputs.sha256
	@rm -f $@
	@test -n "$(REL22_FILES)" || { echo "rel22: no design files in $(REL22_DESIGN)"; exit 1; }
	SYNTH_OUT=$(REL22_SYNTH) SYNTH_TOP=$(DESIGN_TOP) SYNTH_FILES="$(REL22_FILES)" \
	SYNTH_INCLUDES="$(DESIGN_INCLUDES)" SYNTH_SDC=$(REL22_SDC) SYNTH_VTS="$(REL22_SYNTH_VTS)" \
	SYNTH_KEEP= SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) tools/synth.tcl > $(REL22_SYNTH)/synth.log 2>&1 || { tail -20 $(REL22_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(REL22_SYNTH)/synth.log

# equivalence of the synthesized netlist and of the ECO's final layout with
# the design copy
REL22_EQCHECK := $(REL22_DIR)/eqcheck

.PHONY: rel22-equivalence rel22-equivalence-synth

rel22-equivalence-synth: $(REL22_EQCHECK)/synth/result.txt
rel22-equivalence: $(REL22_EQCHECK)/layout/result.txt

$(REL22_EQCHECK)/synth/inputs.sha256: $(REL22_NETLIST) content-stamp-always
	$(call content_stamp,$(REL22_NETLIST) $(REL22_FILES) tools/eqcheck.sh,synth)

$(REL22_EQCHECK)/synth/result.txt: $(REL22_EQCHECK)/synth/inputs.sha256
	tools/eqcheck.sh $(REL22_NETLIST) $(@D) $(REL22_SYNTH)/stages 0 $(EQCHECK_LIBS) -- $(REL22_FILES)

# the layout's netlist holds the cells of each synthesis named here, whose
# stages guide the search
REL22_GUIDE_NETLISTS = $(REL21_NETLIST) $(REL22_NETLIST)

$(REL22_EQCHECK)/layout/inputs.sha256: $(REL22_FLOW)/final.v $(REL22_GUIDE_NETLISTS) content-stamp-always
	$(call content_stamp,$(REL22_FLOW)/final.v $(REL22_GUIDE_NETLISTS) $(REL22_FILES) tools/eqcheck.sh tools/remove_ports.py,layout)

$(REL22_EQCHECK)/layout/result.txt: $(REL22_EQCHECK)/layout/inputs.sha256
	tools/eqcheck.sh $(REL22_FLOW)/final.v $(@D) "$(REL21_SYNTH)/stages $(REL22_SYNTH)/stages" 1 $(EQCHECK_LIBS) -- $(REL22_FILES)

endif
endif
