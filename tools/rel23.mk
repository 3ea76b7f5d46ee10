# synthesis and equivalence of release 2.3's design copy, core_clk at 1.0 GHz

ifndef REL21_NESTED
ifndef REL2_NESTED

REL23_SYNTH_VTS ?= LVT RVT
REL23_SYNTH_LIBS = $(call vt_libs,$(REL23_SYNTH_VTS)) $(MACRO_LIBS)

$(REL23_SYNTH)/inputs.sha256: $(REL23_DESIGN) content-stamp-always
	$(call content_stamp,$(REL23_FILES) $(REL23_SDC_DIR)/*.sdc tools/synth.tcl $(REL23_SYNTH_LIBS),$(REL23_SYNTH_VTS) $(REL23_SDC))

$(REL23_NETLIST): $(REL23_SYNTH)/inputs.sha256
	@rm -f $@
	@test -n "$(REL23_FILES)" || { echo "rel23: no design files in $(REL23_DESIGN)"; exit 1; }
	SYNTH_OUT=$(REL23_SYNTH) SYNTH_TOP=$(DESIGN_TOP) SYNTH_FILES="$(REL23_FILES)" \
	SYNTH_INCLUDES="$(DESIGN_INCLUDES)" SYNTH_SDC=$(REL23_SDC) SYNTH_VTS="$(REL23_SYNTH_VTS)" \
	SYNTH_KEEP= SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) tools/synth.tcl > $(REL23_SYNTH)/synth.log 2>&1 || { tail -20 $(REL23_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(REL23_SYNTH)/synth.log

# equivalence of the synthesized netlist and of the ECO's final layout with
# the design copy
REL23_EQCHECK := $(REL23_DIR)/eqcheck

.PHONY: rel23-equivalence rel23-equivalence-synth

rel23-equivalence-synth: $(REL23_EQCHECK)/synth/result.txt
rel23-equivalence: $(REL23_EQCHECK)/layout/result.txt

$(REL23_EQCHECK)/synth/inputs.sha256: $(REL23_NETLIST) content-stamp-always
	$(call content_stamp,$(REL23_NETLIST) $(REL23_FILES) tools/eqcheck.sh,synth)

$(REL23_EQCHECK)/synth/result.txt: $(REL23_EQCHECK)/synth/inputs.sha256
	tools/eqcheck.sh $(REL23_NETLIST) $(@D) $(REL23_SYNTH)/stages 0 $(EQCHECK_LIBS) -- $(REL23_FILES)

# the layout's netlist holds the cells of each synthesis named here, whose
# stages guide the search
REL23_GUIDE_NETLISTS = $(REL21_NETLIST) $(REL22_NETLIST) $(REL23_NETLIST)

$(REL23_EQCHECK)/layout/inputs.sha256: $(REL23_FLOW)/final.v $(REL23_GUIDE_NETLISTS) content-stamp-always
	$(call content_stamp,$(REL23_FLOW)/final.v $(REL23_GUIDE_NETLISTS) $(REL23_FILES) tools/eqcheck.sh tools/remove_ports.py,layout)

$(REL23_EQCHECK)/layout/result.txt: $(REL23_EQCHECK)/layout/inputs.sha256
	tools/eqcheck.sh $(REL23_FLOW)/final.v $(@D) "$(REL21_SYNTH)/stages $(REL22_SYNTH)/stages $(REL23_SYNTH)/stages" 1 $(EQCHECK_LIBS) -- $(REL23_FILES)

endif
endif
