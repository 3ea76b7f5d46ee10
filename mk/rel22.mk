# release 2.2: release 2.1 with a clear of STALL_MAX from the register port,
# CTRL reading 2 and IDCODE version 2, as a change of the metal and via
# layers alone on release 2.1's released layout
# Synthesis of its design copy is in tools/rel22.mk.

ifndef REL21_NESTED
ifndef REL2_NESTED

REL22_DIR := build/rel22
REL22_SRC := $(REL22_DIR)/src
REL22_DESIGN := $(REL22_DIR)/design.json
REL22_RTL_PATCHES := release22/rtl.patch $(wildcard release22/tb.patch)
REL22_PATCHES := $(REL21_PATCHES) $(REL22_RTL_PATCHES)
REL22_PERIOD := 1.0
REL22_SDC_DIR := $(REL21_SDC_DIR)
REL22_SDC := $(REL21_SDC)
REL22_CONFIG := signoff/klt_tracker_1ghz_lp_eco1.toml
REL22_SYNTH := $(REL22_DIR)/synth
REL22_NETLIST := $(REL22_SYNTH)/$(DESIGN_TOP).v
REL22_FLOW := $(REL22_DIR)/flow
REL22_BACKEND := $(REL22_DIR)/backend
REL22_HANDOFF := $(REL22_DIR)/handoff
REL22_VIEWS := views/1ghz_lp_eco1

.PHONY: rel22-sources rel22-synth rel22-rtl rel22-design-bench rel22-lock

rel22-sources: $(REL22_DESIGN)
rel22-synth: $(REL22_NETLIST)

# patched copy of rtl/, tb/ and design.json, after release 2.1's patches
$(REL22_DIR)/sources.stamp: backend-force
	$(call backend_stamp,$@,$(REL22_PATCHES) design.json $(DESIGN_FILES) $(wildcard tb/*.sv) scripts/eco_design.py,patch -p1 $(REL22_PERIOD))

$(REL22_DESIGN): $(REL22_DIR)/sources.stamp
	@rm -rf $(REL22_SRC)
	@mkdir -p $(REL22_SRC)
	@cp -r rtl tb design.json $(REL22_SRC)/
	@for patch in $(REL22_PATCHES); do \
	  patch -s -p1 -d $(REL22_SRC) < $$patch || { echo "rel22: $$patch does not apply"; exit 1; }; done
	$(PYTHON) scripts/eco_design.py --source $(REL22_SRC) --clock core_clk=$(REL22_PERIOD) --output $@

REL22_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REL22_DESIGN) 2>/dev/null)

# sign-off's RTL checks on the design copy
rel22-rtl: $(REL22_DESIGN)
	$(SIGNOFF) run $(REL22_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/rel22_rtl

rel22-design-bench: $(REL22_DESIGN)
	$(SIGNOFF) run $(REL22_CONFIG) --only lock,design,bench -j 8 --out build/signoff/rel22_design_bench

rel22-lock: $(REL22_DESIGN)
	$(SIGNOFF) run $(REL22_CONFIG) --only lock,design -j 4 --out build/signoff/rel22_lock

# the ECO stages on release 2.1's final database, which must equal its
# release build: the netlist edit, the routing of the changed nets in a
# scratch copy, their wiring taken into the edited DEF, and the finished
# layout with its timing
REL22_START := $(REL21_FLOW)/final.odb
REL22_ENV = FLOW_BUILD=$(REL22_FLOW) FLOW_SDC=$(REL22_SDC) FLOW_SETTINGS="$(REL21_SETTINGS)" ECO_START=$(REL22_START)
REL22_COMMON = flow/common.tcl flow/settings.tcl $(REL21_SETTINGS)
REL22_LAYOUT := $(addprefix $(REL22_FLOW)/,final.odb final.def final.v final.spef klt_tracker.lef)

.PHONY: rel22-eco rel22-layout rel22-start

define rel22_stage
	@echo "rel22: $(1)"
	@$(REL22_ENV) $(PNR) flow/$(1).tcl > $(REL22_FLOW)/$(1).log 2>&1 \
	  || { rm -f $@; tail -n 30 $(REL22_FLOW)/$(1).log; echo "rel22: $(1) failed, see $(REL22_FLOW)/$(1).log"; exit 1; }
endef

rel22-start:
	$(MAKE) --no-print-directory rel21-layout-digests

$(REL22_FLOW)/eco22_edit.stamp: backend-force
	$(call backend_stamp,$@,flow/eco22.tcl flow/eco_edit.tcl $(REL22_COMMON) $(REL22_START),$(PNR))
$(REL22_FLOW)/eco22_route.stamp: backend-force $(REL22_FLOW)/eco22_edit.odb
	$(call backend_stamp,$@,flow/eco22_route.tcl $(REL22_COMMON) $(REL22_FLOW)/eco22_edit.odb,$(PNR))
$(REL22_FLOW)/eco22_finish.stamp: backend-force $(REL22_FLOW)/eco22_spliced.def
	$(call backend_stamp,$@,flow/eco22_finish.tcl flow/scenes.tcl $(REL22_COMMON) $(REL22_SDC_DIR)/*.sdc \
	  $(REL22_FLOW)/eco22_spliced.def,$(PNR))

$(REL22_FLOW)/eco22_edit.odb: $(REL22_FLOW)/eco22_edit.stamp
	$(call rel22_stage,eco22)
	@grep -h "^restart decode\|^clear decode\|^read bit\|^update term\|^stall gate\|^controller island\|^IDCODE\|^scan:\|connections changed" \
	  $(REL22_FLOW)/eco22.log
$(REL22_FLOW)/eco22_edit.def $(REL22_FLOW)/eco22_nets.txt $(REL22_FLOW)/eco22_edits.rpt: $(REL22_FLOW)/eco22_edit.odb

$(REL22_FLOW)/eco22_route.def: $(REL22_FLOW)/eco22_route.stamp
	$(call rel22_stage,eco22_route)
	@grep -h "^window\|^held\|nets routed within" $(REL22_FLOW)/eco22_route.log

$(REL22_FLOW)/eco22_spliced.def: $(REL22_FLOW)/eco22_route.def $(REL22_FLOW)/eco22_edit.def scripts/def_splice.py
	$(PYTHON) scripts/def_splice.py --base $(REL22_FLOW)/eco22_edit.def --routed $(REL22_FLOW)/eco22_route.def \
	  --nets $(REL22_FLOW)/eco22_nets.txt --output $@

$(REL22_FLOW)/final.odb: $(REL22_FLOW)/eco22_finish.stamp
	$(call rel22_stage,eco22_finish)
	@cat $(REL22_FLOW)/eco22_timing.rpt
$(filter-out %.odb,$(REL22_LAYOUT)): $(REL22_FLOW)/final.odb

rel22-eco: rel22-start
	$(MAKE) --no-print-directory $(REL22_FLOW)/final.odb

# key of release 2.2's misses of the timing-model check in the pending list
REL22_MODEL_KEY := rel22-models

# the shared hand-off and checks on the ECO's layout
# The final database is the ECO's, which the nested make takes as given.
REL22_SUBMAKE = $(MAKE) --no-print-directory REL21_NESTED=1 REL2_NESTED=1 ECO1_NESTED=1 FLOW_FINAL_GIVEN=1 FLOW_BUILD=$(REL22_FLOW) \
  FLOW_NETLIST=$(REL22_NETLIST) FLOW_SDC=$(REL22_SDC) FLOW_SETTINGS="$(REL21_SETTINGS)" BENCH_PERIOD=$(REL22_PERIOD) BENCH_IDCODE=2B7AC001 \
  BACKEND_BUILD=$(REL22_BACKEND) HANDOFF_DIR=$(REL22_HANDOFF) HANDOFF_BUILD=$(REL22_HANDOFF) TAP_TABLE_RTL=$(REL22_SRC)/rtl \
  TAP_BIST_TABLE=$(REL22_HANDOFF)/tap_instructions.rst TRACKING_BENCH="$(REL22_TRACKING_BENCH)" \
  HANDOFF_MODEL_SCRIPT=flow/handoff_model_eco1.tcl HANDOFF_SDC_SCRIPT=scripts/handoff_sdc_eco1.py \
  HANDOFF_CHECK_SCRIPT=scripts/check_timing_models_eco1.tcl REPORTS_BUILD=$(REL22_DIR)/reports \
  SIGNOFF_RUN=build/signoff/klt_tracker_1ghz_lp_eco1 FLOORPLAN_PENDING_KEY=$(REL21_FLOORPLAN_KEY) MODEL_PENDING_KEY=$(REL22_MODEL_KEY) \
  -o $(REL22_NETLIST)
REL22_TRACKING_BENCH = $(addprefix $(REL22_SRC)/,tb/bench_pkg.sv tb/register_master.sv tb/tap_master.sv tb/klt_tracker_tb.sv)

rel22-layout: rel22-eco
	$(REL22_SUBMAKE) $(REL22_FLOW)/final.gds

$(REL22_HANDOFF)/tap_instructions.rst: $(REL22_DESIGN)
	$(REL22_SUBMAKE) tap-table

.PHONY: rel22-handoff rel22-handoff-views rel22-views-commit rel22-scan-shift-sim rel22-checks rel22-checks-rest rel22-masks \
  rel22-timing-paths rel22-picture rel22-signoff release-rel22 record-rel22

rel22-handoff: rel22-eco $(REL22_NETLIST) $(REL22_HANDOFF)/tap_instructions.rst
	$(REL22_SUBMAKE) backend handoff

# the views alone, which sign-off compares with views/1ghz_lp_eco1
rel22-handoff-views: rel22-eco $(REL22_NETLIST) $(REL22_HANDOFF)/tap_instructions.rst
	$(REL22_SUBMAKE) backend handoff-views

rel22-views-commit: rel22-handoff-views
	@mkdir -p $(REL22_VIEWS)
	cp -f $(addprefix $(REL22_HANDOFF)/,klt_tracker.lef klt_tracker_*.lib klt_tracker_*.sdc scan_chains.txt tap_instructions.rst) \
	  $(REL22_VIEWS)/
	@echo "$(REL22_VIEWS) renewed from $(REL22_HANDOFF); commit it with the layout it comes from"

rel22-scan-shift-sim:
	$(REL22_SUBMAKE) -o $(REL22_FLOW)/final.v -o $(REL22_FLOW)/scan_chains.txt scan-shift-sim

# static drop on both workloads at every offset of the bump array
.PHONY: rel22-ir
rel22-ir: rel22-eco $(REL22_NETLIST)
	$(REL22_SUBMAKE) ir-bist ir-tracking
	@cat $(REL22_FLOW)/ir_bist.rpt $(REL22_FLOW)/ir_tracking.rpt

rel22-timing-paths: $(REL22_NETLIST)
	$(REL22_SUBMAKE) timing-paths

# the masks that differ from release 2.1's, by a comparison of both GDS
# layer by layer
rel22-masks: $(REL22_FLOW)/masks.txt

$(REL22_FLOW)/masks.txt: $(REL22_FLOW)/final.gds $(REL21_FLOW)/final.gds scripts/compare_gds_layers.py
	$(KLAYOUT) -zz -rd before=$(REL21_FLOW)/final.gds -rd after=$(REL22_FLOW)/final.gds -rd report=$@.new \
	  -rd allowed="M1 V1 M2 V2 M3 V3 M4" -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -r scripts/compare_gds_layers.py > $(REL22_FLOW)/masks.log 2>&1 \
	  || { cat $(REL22_FLOW)/masks.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

# own checks on the ECO's layout
# The own checks run after the hand-off, so that no two nested makes work in
# the release's flow folder at once under make -j.
rel22-checks: rel22-handoff
	$(MAKE) --no-print-directory rel22-checks-rest

rel22-checks-rest: rel22-layout $(REL22_NETLIST) $(REL22_HANDOFF)/tap_instructions.rst
	@status=0; \
	for target in rel22-masks rel22-proofs; do \
	  $(MAKE) --no-print-directory $$target || { echo "rel22-checks: $$target failed"; status=1; }; done; \
	$(PYTHON) scripts/listed_miss.py --pending signoff/pending --key rel22-equivalence -- \
	  $(MAKE) --no-print-directory rel22-equivalence || { echo "rel22-checks: rel22-equivalence failed"; status=1; }; \
	$(REL22_SUBMAKE) -k chain-report clock-report hold-buffer-area scan-shift-sim reset-sim tap-bist-sim ir-bist ir-tracking \
	  || { echo "rel22-checks: a shared check failed"; status=1; }; \
	$(PYTHON) scripts/vt_share.py --max-share 0.32 $(REL22_FLOW)/final.v || status=1; \
	$(PYTHON) scripts/check_m7_reservation.py $(REL22_FLOW)/final.def || status=1; \
	$(PYTHON) scripts/compare_lef.py views/klt_tracker.lef $(REL22_HANDOFF)/klt_tracker.lef || status=1; \
	$(PYTHON) scripts/compare_lef.py views/1ghz_lp/klt_tracker.lef $(REL22_HANDOFF)/klt_tracker.lef || status=1; \
	exit $$status

# picture of the change: the changed nets' wiring over the other wires and
# cells of the window that holds both spare islands
rel22-picture: doc/images/klt_tracker_1ghz_lp_eco1_window.png

doc/images/klt_tracker_1ghz_lp_eco1_window.png: $(REL22_FLOW)/final.def $(REL22_FLOW)/eco22_nets.txt scripts/eco_picture.py \
  scripts/png_note.py
	@mkdir -p $(REL22_BACKEND)
	$(PYTHON) scripts/eco_picture.py --def $(REL22_FLOW)/final.def --nets $(REL22_FLOW)/eco22_nets.txt --window 28 2 64 34 \
	  --spares spare_regs_0_ spare_control_5_ --lef $(CELL_LEFS) --png $@ --width 720 \
	  --note "generated by make rel22-picture (scripts/eco_picture.py) from $(REL22_FLOW)/final.def" \
	  > $(REL22_BACKEND)/picture.log 2>&1 || { cat $(REL22_BACKEND)/picture.log; rm -f $@; exit 1; }
	@cat $(REL22_BACKEND)/picture.log

# Release 2.2 stays as released: its final DEF and netlist are held to the
# digests of its record build.
REL22_LAYOUT_DIGESTS := runs/layout_digests_1ghz_lp_eco1.sha256
.PHONY: rel22-layout-digests
rel22-layout-digests: rel22-eco
	@grep -v '^#' $(REL22_LAYOUT_DIGESTS) | sha256sum -c - | tee build/layout_digests_1ghz_lp_eco1.txt
	@echo "layout digests: release 2.2 rebuilt equal to its record build" | tee -a build/layout_digests_1ghz_lp_eco1.txt

REL22_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

rel22-signoff: rel22-handoff-views
	$(MAKE) --no-print-directory rel22-layout-digests
	$(SIGNOFF) run $(REL22_CONFIG) -j $(SIGNOFF_JOBS) $(REL22_SIGNOFF_FLAGS)

release-rel22:
	$(MAKE) rel22-signoff REL22_SIGNOFF_FLAGS=--release

record-rel22:
	$(MAKE) rel22-signoff REL22_SIGNOFF_FLAGS=--record

-include mk/rel22_proofs.mk

endif
endif
