# release 2.1: release 2.0's function at 1.0 GHz with its idle clocks gated,
# spare cells and revision bits, implemented anew from synthesis in build
# folders of its own
# Synthesis and equivalence of its design copy are in tools/rel21.mk. The
# shared flow, checks and hand-off run on it in a nested make that sets
# REL21_NESTED and reads neither file.

ifndef REL21_NESTED
ifndef REL2_NESTED

REL21_DIR := build/rel21
REL21_SRC := $(REL21_DIR)/src
REL21_DESIGN := $(REL21_DIR)/design.json
REL21_RTL_PATCHES := $(sort $(wildcard release21/*.patch))
REL21_PATCHES := $(REL2_PATCHES) $(REL21_RTL_PATCHES)
REL21_PERIOD := 1.0
REL21_SDC_DIR := constraints/1ghz
REL21_SDC := $(REL21_SDC_DIR)/func.sdc
REL21_SETTINGS := flow/settings_1ghz.tcl flow/settings_1ghz_lp.tcl
REL21_SYNTH := $(REL21_DIR)/synth
REL21_NETLIST := $(REL21_SYNTH)/$(DESIGN_TOP).v
REL21_FLOW := $(REL21_DIR)/flow
REL21_BACKEND := $(REL21_DIR)/backend
REL21_HANDOFF := $(REL21_DIR)/handoff
REL21_CONFIG := signoff/klt_tracker_1ghz_lp.toml
REL21_VIEWS := views/1ghz_lp
# keys of release 2.1's misses of the floorplan and timing-model checks in the
# pending list
REL21_FLOORPLAN_KEY := rel21-floorplan
REL21_MODEL_KEY := rel21-models

.PHONY: rel21-sources rel21-synth rel21-ci-flow rel21-place rel21-stitch rel21-cts rel21-route rel21-layout rel21-handoff \
  rel21-handoff-views rel21-views-commit rel21-checks rel21-checks-rest rel21-ir rel21-timing-paths rel21-picture \
  rel21-leakage rel21-port-hold-paths rel21-clock-branches rel21-lock rel21-early rel21-design-bench rel21-rtl rel21-power rel21-signoff release-rel21 record-rel21 \
  rel21-scan-shift-sim rel21-power-table

rel21-sources: $(REL21_DESIGN)
rel21-synth: $(REL21_NETLIST)

# patched copy of rtl/, tb/ and design.json, core_clk at the new period
$(REL21_DIR)/sources.stamp: backend-force
	$(call backend_stamp,$@,$(REL21_PATCHES) design.json $(DESIGN_FILES) $(wildcard tb/*.sv) scripts/eco_design.py,patch -p1 $(REL21_PERIOD))

$(REL21_DESIGN): $(REL21_DIR)/sources.stamp
	@rm -rf $(REL21_SRC)
	@mkdir -p $(REL21_SRC)
	@cp -r rtl tb design.json $(REL21_SRC)/
	@for patch in $(REL21_PATCHES); do \
	  patch -s -p1 -d $(REL21_SRC) < $$patch || { echo "rel21: $$patch does not apply"; exit 1; }; done
	$(PYTHON) scripts/eco_design.py --source $(REL21_SRC) --clock core_clk=$(REL21_PERIOD) --output $@

# the design copy's file list, read once the copy exists
REL21_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REL21_DESIGN) 2>/dev/null)

# the shared flow, checks and hand-off in release 2.1's folders
# The netlist is the outer make's, so the nested one holds it old.
REL21_SUBMAKE = $(MAKE) --no-print-directory REL21_NESTED=1 REL2_NESTED=1 ECO1_NESTED=1 FLOW_BUILD=$(REL21_FLOW) \
  FLOW_NETLIST=$(REL21_NETLIST) FLOW_SDC=$(REL21_SDC) FLOW_SETTINGS="$(REL21_SETTINGS)" BENCH_PERIOD=$(REL21_PERIOD) \
  BACKEND_BUILD=$(REL21_BACKEND) HANDOFF_DIR=$(REL21_HANDOFF) HANDOFF_BUILD=$(REL21_HANDOFF) TAP_TABLE_RTL=$(REL21_SRC)/rtl \
  TAP_BIST_TABLE=$(REL21_HANDOFF)/tap_instructions.rst TRACKING_BENCH="$(REL21_TRACKING_BENCH)" \
  HANDOFF_MODEL_SCRIPT=flow/handoff_model_eco1.tcl HANDOFF_SDC_SCRIPT=scripts/handoff_sdc_eco1.py \
  HANDOFF_CHECK_SCRIPT=scripts/check_timing_models_eco1.tcl REPORTS_BUILD=$(REL21_DIR)/reports \
  SIGNOFF_RUN=build/signoff/klt_tracker_1ghz_lp FLOORPLAN_PENDING_KEY=$(REL21_FLOORPLAN_KEY) MODEL_PENDING_KEY=$(REL21_MODEL_KEY) -o $(REL21_NETLIST)
REL21_TRACKING_BENCH = $(addprefix $(REL21_SRC)/,tb/bench_pkg.sv tb/register_master.sv tb/tap_master.sv tb/klt_tracker_tb.sv)

rel21-place: $(REL21_NETLIST)
	$(REL21_SUBMAKE) place check-floorplan

rel21-ci-flow: $(REL21_NETLIST)
	$(REL21_SUBMAKE) place check-floorplan ir-floorplan check-feed-points

rel21-stitch: $(REL21_NETLIST)
	$(REL21_SUBMAKE) stitch

rel21-cts: $(REL21_NETLIST)
	$(REL21_SUBMAKE) $(REL21_FLOW)/cts.odb

rel21-route: $(REL21_NETLIST)
	$(REL21_SUBMAKE) $(REL21_FLOW)/routed.odb

rel21-layout: $(REL21_NETLIST)
	$(REL21_SUBMAKE) finish

$(REL21_HANDOFF)/tap_instructions.rst: $(REL21_DESIGN)
	$(REL21_SUBMAKE) tap-table

rel21-handoff: $(REL21_NETLIST) $(REL21_HANDOFF)/tap_instructions.rst
	$(REL21_SUBMAKE) backend handoff

# the views alone, which sign-off compares with views/1ghz_lp
rel21-handoff-views: $(REL21_NETLIST) $(REL21_HANDOFF)/tap_instructions.rst
	$(REL21_SUBMAKE) backend handoff-views

rel21-timing-paths: $(REL21_NETLIST)
	$(REL21_SUBMAKE) timing-paths

# hold buffers on the setup paths from the ports, on sign-off's parasitics
rel21-port-hold-paths: $(REL21_NETLIST)
	$(REL21_SUBMAKE) port-hold-paths

# clock arrival by gated branch, and hold from the descriptor ports, at SS
rel21-clock-branches: $(REL21_NETLIST)
	$(REL21_SUBMAKE) clock-branches

# static drop on both workloads at every offset of the bump array
rel21-ir: $(REL21_NETLIST) $(REL21_DESIGN)
	$(REL21_SUBMAKE) ir-bist ir-tracking
	@cat $(REL21_FLOW)/ir_bist.rpt $(REL21_FLOW)/ir_tracking.rpt

rel21-scan-shift-sim:
	$(REL21_SUBMAKE) -o $(REL21_FLOW)/final.v -o $(REL21_FLOW)/scan_chains.txt scan-shift-sim

# own checks on the final layout
# The own checks run after the hand-off, so that no two nested makes work in
# the release's flow folder at once under make -j.
rel21-checks: rel21-handoff
	$(MAKE) --no-print-directory rel21-checks-rest

rel21-checks-rest: rel21-layout $(REL21_NETLIST)
	$(MAKE) --no-print-directory $(REL21_BACKEND)/reg_bist_sim.txt rel21-equivalence rel21-proofs
	$(REL21_SUBMAKE) chain-report clock-report hold-buffer-area scan-shift-sim reset-sim tap-bist-sim ir-bist ir-tracking
	$(PYTHON) scripts/vt_share.py --max-share 0.32 $(REL21_FLOW)/final.v
	$(PYTHON) scripts/unit_report.py $(REL21_FLOW)/final.v --output $(REL21_FLOW)/unit_report.txt
	$(PYTHON) scripts/check_m7_reservation.py $(REL21_FLOW)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(REL21_FLOW)/placed.def --settings flow/settings.tcl $(REL21_SETTINGS) \
	  --pending signoff/pending --key $(REL21_FLOORPLAN_KEY)
	$(PYTHON) scripts/compare_lef.py views/klt_tracker.lef $(REL21_HANDOFF)/klt_tracker.lef
	$(MAKE) --no-print-directory rel21-leakage

# leakage by Vt at TT (sign-off's power corner) and SS
rel21-leakage: $(REL21_FLOW)/leakage_tt.txt $(REL21_FLOW)/leakage_ss.txt

$(REL21_FLOW)/leakage_%.txt: $(REL21_FLOW)/final.v scripts/leakage_report.tcl
	FLOW_BUILD=$(REL21_FLOW) FLOW_SETTINGS="$(REL21_SETTINGS)" LEAKAGE_CORNER=$* LEAKAGE_REPORT=$@ \
	  $(STA) -no_splash -exit scripts/leakage_report.tcl > $@.log 2>&1 || { grep -v '^Warning' $@.log | tail -n 5; exit 1; }
	@cat $@

# BIST started from the register port on the final netlist, with a planted
# fault read back through the registers
$(REL21_BACKEND)/reg_bist_sim.txt: $(REL21_FLOW)/final.v scripts/reg_bist_sim.py scripts/reg_bist_tb.sv scripts/gate_models.py \
  $(RAM_MODELS) tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/reg_bist_sim.py --netlist $< --work $(REL21_BACKEND)/reg_bist --liberty $(SLOW_LIBS) \
	  --models $(RAM_MODELS) --cells tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v \
	  --verilator "$(VERILATOR)" --yosys "$(YOSYS)" --threads $(SIM_THREADS) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

# picture of the final layout, cells coloured by unit
rel21-picture: doc/images/klt_tracker_1ghz_lp.png

doc/images/klt_tracker_1ghz_lp.png: $(REL21_FLOW)/final.def $(REL21_FLOW)/final.v scripts/floorplan_picture.py scripts/png_note.py
	@mkdir -p $(REL21_BACKEND)
	$(PYTHON) scripts/floorplan_picture.py --def $(REL21_FLOW)/final.def --netlist $(REL21_FLOW)/final.v \
	  --bands $(REL21_FLOW)/reserved_bands.txt --lef $(CELL_LEFS) $(MACRO_LEFS) --png $@ \
	  --note "generated by make rel21-picture (scripts/floorplan_picture.py) from $(REL21_FLOW)/final.def" \
	  > $(REL21_BACKEND)/picture.log 2>&1 || { cat $(REL21_BACKEND)/picture.log; rm -f $@; exit 1; }
	@cat $(REL21_BACKEND)/picture.log

# committed views of release 2.1
rel21-views-commit: rel21-handoff-views
	@mkdir -p $(REL21_VIEWS)
	cp -f $(addprefix $(REL21_HANDOFF)/,klt_tracker.lef klt_tracker_*.lib klt_tracker_*.sdc scan_chains.txt tap_instructions.rst) \
	  $(REL21_VIEWS)/
	@echo "$(REL21_VIEWS) renewed from $(REL21_HANDOFF); commit it with the layout it comes from"

# power of a candidate layout: sign-off's power check alone, then the table by
# unit and kind from its per-instance figures
REL21_POWER_RUN := build/signoff/rel21_power
rel21-power: $(REL21_FLOW)/final.def
	$(SIGNOFF) run $(REL21_CONFIG) --only power -j 4 --out $(REL21_POWER_RUN)
	$(MAKE) --no-print-directory rel21-power-table POWER_RUN=$(REL21_POWER_RUN) POWER_NETLIST=$(REL21_FLOW)/final.v

POWER_RUN ?= build/signoff/rel21_power
POWER_NETLIST ?= $(REL21_FLOW)/final.v
POWER_ADDED_MW ?= 41.2
rel21-power-table:
	$(PYTHON) scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv \
	  --activity $(POWER_RUN)/activity/activity.tcl --netlist $(POWER_NETLIST) --added-mw $(POWER_ADDED_MW) \
	  --output $(POWER_RUN)/breakdown.txt

# sign-off's RTL checks on the design copy
rel21-rtl: $(REL21_DESIGN)
	$(SIGNOFF) run $(REL21_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/rel21_rtl

rel21-design-bench: $(REL21_DESIGN)
	$(SIGNOFF) run $(REL21_CONFIG) --only lock,design,bench -j 8 --out build/signoff/rel21_design_bench

rel21-lock: $(REL21_DESIGN)
	$(SIGNOFF) run $(REL21_CONFIG) --only lock,design -j 4 --out build/signoff/rel21_lock

# constraints and taps on the stitched, placed layout
rel21-early: $(REL21_NETLIST)
	$(REL21_SUBMAKE) stitch
	$(SIGNOFF) run $(REL21_CONFIG) --early $(REL21_FLOW)/stitched.def -j 8 --out build/signoff/rel21_early

# Release 2.1 stays as released: its final DEF and netlist are held to the
# digests of its release build.
REL21_LAYOUT_DIGESTS := runs/layout_digests_1ghz_lp.sha256
.PHONY: rel21-layout-digests
rel21-layout-digests: $(REL21_NETLIST)
	$(REL21_SUBMAKE) finish
	@grep -v '^#' $(REL21_LAYOUT_DIGESTS) | sha256sum -c - | tee build/layout_digests_1ghz_lp.txt
	@echo "layout digests: release 2.1 rebuilt equal to its release build" | tee -a build/layout_digests_1ghz_lp.txt

REL21_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

rel21-signoff: rel21-handoff-views
	$(MAKE) --no-print-directory rel21-layout-digests
	$(SIGNOFF) run $(REL21_CONFIG) -j $(SIGNOFF_JOBS) $(REL21_SIGNOFF_FLAGS)

release-rel21:
	$(MAKE) rel21-signoff REL21_SIGNOFF_FLAGS=--release

record-rel21:
	$(MAKE) rel21-signoff REL21_SIGNOFF_FLAGS=--record

-include mk/rel21_proofs.mk

endif
endif
