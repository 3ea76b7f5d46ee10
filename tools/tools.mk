# synthesis (gatesyn) and equivalence (eqcheck)

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 4
SYNTH_VTS ?= LVT RVT
SYNTH_SDC ?= constraints/func.sdc
SYNTH_DIR := build/synth
EQCHECK_DIR := build/eqcheck

design_field = $(if $(wildcard design.json),$(shell python3 -c 'import json, sys; value = json.load(open("design.json"))[sys.argv[1]]; print(" ".join(value) if isinstance(value, list) else value or "")' $(1)))
DESIGN_TOP := $(call design_field,top)
DESIGN_FILES := $(call design_field,files)
DESIGN_INCLUDES := $(call design_field,inc)

KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
vt_libs = $(foreach vt,$(1), \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_256x32.lib
SYNTH_LIBS = $(call vt_libs,$(SYNTH_VTS)) $(MACRO_LIBS)
# the layout may add SLVT, scan and lockup cells, so the check reads every flavour
EQCHECK_LIBS = $(call vt_libs,RVT LVT SLVT) $(MACRO_LIBS)

# the top's units, synthesized apart for their cell counts
UNIT_MODULES ?= warp_generator sample_lane normal_accumulator cholesky_solver \
  convergence_controller load_controller register_port memory_bist jtag_tap \
  patch_ram template_ram
units_present = $(filter $(UNIT_MODULES),$(basename $(notdir $(DESIGN_FILES))))

SYNTH_INPUTS = design.json $(DESIGN_FILES) constraints/*.sdc tools/synth.tcl $(SYNTH_LIBS)

# A stage reruns when the content of its inputs changes, not their dates:
# each stamp is rewritten only when its hash list differs.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; $(GATESYN) --version; $(EQCHECK) --version; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: synth synth-units eqcheck eqcheck-layout content-stamp-always
content-stamp-always:

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v $(SYNTH_DIR)/vt_share.txt

$(SYNTH_DIR)/inputs.sha256: content-stamp-always
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VTS) $(SYNTH_SDC))

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/inputs.sha256
	@rm -f $@
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(DESIGN_TOP) SYNTH_FILES="$(DESIGN_FILES)" \
	SYNTH_INCLUDES="$(DESIGN_INCLUDES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_VTS="$(SYNTH_VTS)" \
	SYNTH_KEEP= SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/vt_share.txt: $(SYNTH_DIR)/$(DESIGN_TOP).v scripts/vt_share.py
	python3 scripts/vt_share.py --max-share 0.32 $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

synth-units: $(SYNTH_DIR)/units/cells.txt

$(SYNTH_DIR)/units/inputs.sha256: content-stamp-always
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VTS) $(SYNTH_SDC) $(units_present))

$(SYNTH_DIR)/units/cells.txt: $(SYNTH_DIR)/units/inputs.sha256
	@rm -f $@
	SYNTH_OUT=$(SYNTH_DIR)/units SYNTH_TOP=$(DESIGN_TOP) SYNTH_FILES="$(DESIGN_FILES)" \
	SYNTH_INCLUDES="$(DESIGN_INCLUDES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_VTS="$(SYNTH_VTS)" \
	SYNTH_KEEP="$(units_present)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }
	python3 tools/unit_cells.py $@ | tee $(SYNTH_DIR)/units/summary.txt

# equivalence of the synthesized netlist, and of the layout's after scan
EQCHECK_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
LAYOUT_NETLIST ?= build/flow/final.v
# The synthesis stages guide the search on the layout's netlist too, whose
# registers keep their names: without them a full design found no answer in an hour.
LAYOUT_HINTS ?= $(SYNTH_DIR)/stages

eqcheck: $(EQCHECK_DIR)/synth/result.txt

eqcheck-layout: $(EQCHECK_DIR)/layout/result.txt

$(EQCHECK_DIR)/synth/inputs.sha256: $(SYNTH_DIR)/$(DESIGN_TOP).v content-stamp-always
	$(call content_stamp,$(EQCHECK_NETLIST) $(DESIGN_FILES) tools/eqcheck.sh,synth)

$(EQCHECK_DIR)/layout/inputs.sha256: $(SYNTH_DIR)/$(DESIGN_TOP).v content-stamp-always
	$(call content_stamp,$(LAYOUT_NETLIST) $(SYNTH_DIR)/$(DESIGN_TOP).v $(DESIGN_FILES) tools/eqcheck.sh tools/remove_ports.py,layout)

$(EQCHECK_DIR)/synth/result.txt: $(EQCHECK_DIR)/synth/inputs.sha256
	tools/eqcheck.sh $(EQCHECK_NETLIST) $(@D) $(SYNTH_DIR)/stages 0 $(EQCHECK_LIBS) -- $(DESIGN_FILES)

$(EQCHECK_DIR)/layout/result.txt: $(EQCHECK_DIR)/layout/inputs.sha256
	tools/eqcheck.sh $(LAYOUT_NETLIST) $(@D) $(LAYOUT_HINTS) 1 $(EQCHECK_LIBS) -- $(DESIGN_FILES)

# place and route, pictures and the event simulator
PNR ?= laypnr -exit -no_splash
OPENROAD ?= openroad -exit -no_splash
SIM_CMD ?= poppy sim
# timer settings that a report sources to read as sign-off does
PNR_TIMING_SETTINGS ?= tools/timing_settings.tcl
SIM_RANDOM_START ?= --two-state=random:$(BENCH_SEED) --two-state-module klt_tracker

# tool-neutral names for the equivalence targets
.PHONY: equivalence equivalence-layout
equivalence: eqcheck
equivalence-layout: eqcheck-layout
