# release 2.3: release 2.2 with the core's read word held through a core
# reset and IDCODE version 3, as a change of the metal and via layers alone
# on release 2.2's released layout
# Synthesis of its design copy is in tools/rel23.mk.

ifndef REL21_NESTED
ifndef REL2_NESTED

REL23_DIR := build/rel23
REL23_SRC := $(REL23_DIR)/src
REL23_DESIGN := $(REL23_DIR)/design.json
REL23_RTL_PATCHES := release23/rtl.patch release23/tb_idcode.patch release23/tb_reset_read.patch
REL23_PATCHES := $(REL22_PATCHES) $(REL23_RTL_PATCHES)
REL23_PERIOD := 1.0
REL23_SDC_DIR := $(REL21_SDC_DIR)
REL23_SDC := $(REL21_SDC)
REL23_CONFIG := signoff/klt_tracker_1ghz_lp_eco2.toml
REL23_SYNTH := $(REL23_DIR)/synth
REL23_NETLIST := $(REL23_SYNTH)/$(DESIGN_TOP).v
REL23_FLOW := $(REL23_DIR)/flow
REL23_BACKEND := $(REL23_DIR)/backend
REL23_HANDOFF := $(REL23_DIR)/handoff
REL23_VIEWS := views/1ghz_lp_eco2
REL23_IDCODE := 3B7AC001

.PHONY: rel23-sources rel23-synth rel23-rtl rel23-design-bench rel23-lock

rel23-sources: $(REL23_DESIGN)
rel23-synth: $(REL23_NETLIST)

# patched copy of rtl/, tb/ and design.json, after release 2.2's patches
$(REL23_DIR)/sources.stamp: backend-force
	$(call backend_stamp,$@,$(REL23_PATCHES) design.json $(DESIGN_FILES) $(wildcard tb/*.sv) scripts/eco_design.py,patch -p1 $(REL23_PERIOD))

$(REL23_DESIGN): $(REL23_DIR)/sources.stamp
	@rm -rf $(REL23_SRC)
	@mkdir -p $(REL23_SRC)
	@cp -r rtl tb design.json $(REL23_SRC)/
	@for patch in $(REL23_PATCHES); do \
	  patch -s -p1 -d $(REL23_SRC) < $$patch || { echo "rel23: $$patch does not apply"; exit 1; }; done
	$(PYTHON) scripts/eco_design.py --source $(REL23_SRC) --clock core_clk=$(REL23_PERIOD) --output $@

REL23_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REL23_DESIGN) 2>/dev/null)

# sign-off's RTL checks on the design copy
rel23-rtl: $(REL23_DESIGN)
	$(SIGNOFF) run $(REL23_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/rel23_rtl

rel23-design-bench: $(REL23_DESIGN)
	$(SIGNOFF) run $(REL23_CONFIG) --only lock,design,bench -j 8 --out build/signoff/rel23_design_bench

rel23-lock: $(REL23_DESIGN)
	$(SIGNOFF) run $(REL23_CONFIG) --only lock,design -j 4 --out build/signoff/rel23_lock

# The reset_core run with the sweep of a core reset over reads, on the RTL
# of every release: it fails on releases 1.0 to 2.2, which have the defect,
# and passes on 2.3, 1.0.1, 1.1.1 and 2.0.1, which mend it.
RESET_READ_DIR := build/reset_read
RESET_READ_PATCH := release23/tb_reset_read.patch
.PHONY: reset-read-releases
reset-read-releases:
	@status=0; \
	$(PYTHON) scripts/bench_release.py --name 1.0 --period 1.111 --build $(RESET_READ_DIR)/rel10 --expect fail \
	  --patches $(RESET_READ_PATCH) || status=1; \
	$(PYTHON) scripts/bench_release.py --name 1.1 --period 1.111 --build $(RESET_READ_DIR)/rel11 --expect fail \
	  --patches $(ECO1_PATCHES) $(RESET_READ_PATCH) || status=1; \
	$(PYTHON) scripts/bench_release.py --name 2.0 --period 1.0 --build $(RESET_READ_DIR)/rel20 --expect fail \
	  --patches $(REL2_PATCHES) $(RESET_READ_PATCH) || status=1; \
	$(PYTHON) scripts/bench_release.py --name 2.1 --period 1.0 --build $(RESET_READ_DIR)/rel21 --expect fail \
	  --patches $(REL21_PATCHES) $(RESET_READ_PATCH) || status=1; \
	$(PYTHON) scripts/bench_release.py --name 2.2 --period 1.0 --build $(RESET_READ_DIR)/rel22 --expect fail \
	  --patches $(REL22_PATCHES) $(RESET_READ_PATCH) || status=1; \
	$(PYTHON) scripts/bench_release.py --name 2.3 --period 1.0 --build $(RESET_READ_DIR)/rel23 --expect pass \
	  --patches $(REL23_PATCHES) || status=1; \
	$(PYTHON) scripts/bench_release.py --name 1.0.1 --period 1.111 --build $(RESET_READ_DIR)/rel101 --expect pass \
	  --patches $(rel101_PATCHES) || status=1; \
	$(PYTHON) scripts/bench_release.py --name 1.1.1 --period 1.111 --build $(RESET_READ_DIR)/rel111 --expect pass \
	  --patches $(rel111_PATCHES) || status=1; \
	$(PYTHON) scripts/bench_release.py --name 2.0.1 --period 1.0 --build $(RESET_READ_DIR)/rel201 --expect pass \
	  --patches $(rel201_PATCHES) || status=1; \
	exit $$status

# the ECO stages on release 2.2's final database, which must equal its
# release build: the netlist edit, the routing of the changed nets in a
# scratch copy, their wiring taken into the edited DEF, and the finished
# layout with its timing
REL23_START := $(REL22_FLOW)/final.odb
REL23_SPARES = $$(sed -n 's/^request island \(spare_[a-z]*_[0-9]*\),.*/\1_*/p' $(REL23_FLOW)/eco23.log)
REL23_ENV = FLOW_BUILD=$(REL23_FLOW) FLOW_SDC=$(REL23_SDC) FLOW_SETTINGS="$(REL21_SETTINGS)" ECO_START=$(REL23_START) \
  ECO_NAME=eco23 ECO_SPARES="$(REL23_SPARES)"
REL23_COMMON = flow/common.tcl flow/settings.tcl $(REL21_SETTINGS)
REL23_LAYOUT := $(addprefix $(REL23_FLOW)/,final.odb final.def final.v final.spef klt_tracker.lef)

.PHONY: rel23-eco rel23-layout rel23-start

# script, then log name
define rel23_stage
	@echo "rel23: $(2)"
	@mkdir -p $(REL23_FLOW)
	@$(REL23_ENV) $(PNR) flow/$(1).tcl > $(REL23_FLOW)/$(2).log 2>&1 \
	  || { rm -f $@; tail -n 30 $(REL23_FLOW)/$(2).log; echo "rel23: $(2) failed, see $(REL23_FLOW)/$(2).log"; exit 1; }
endef

rel23-start:
	$(MAKE) --no-print-directory rel22-layout-digests

$(REL23_FLOW)/eco23_edit.stamp: backend-force
	$(call backend_stamp,$@,flow/eco23.tcl flow/eco_edit.tcl $(REL23_COMMON) $(REL23_START),$(PNR))
$(REL23_FLOW)/eco23_route.stamp: backend-force $(REL23_FLOW)/eco23_edit.odb
	$(call backend_stamp,$@,flow/eco22_route.tcl $(REL23_COMMON) $(REL23_FLOW)/eco23_edit.odb,$(PNR))
$(REL23_FLOW)/eco23_finish.stamp: backend-force $(REL23_FLOW)/eco23_spliced.def
	$(call backend_stamp,$@,flow/eco22_finish.tcl flow/scenes.tcl $(REL23_COMMON) $(REL23_SDC_DIR)/*.sdc \
	  $(REL23_FLOW)/eco23_spliced.def,$(PNR))

$(REL23_FLOW)/eco23_edit.odb: $(REL23_FLOW)/eco23_edit.stamp
	$(call rel23_stage,eco23,eco23)
	@grep -h "^request gate\|^status_q\|^request island\|^write access\|^IDCODE\|connections changed" $(REL23_FLOW)/eco23.log
$(REL23_FLOW)/eco23_edit.def $(REL23_FLOW)/eco23_nets.txt $(REL23_FLOW)/eco23_edits.rpt: $(REL23_FLOW)/eco23_edit.odb

$(REL23_FLOW)/eco23_route.def: $(REL23_FLOW)/eco23_route.stamp
	$(call rel23_stage,eco22_route,eco23_route)
	@grep -h "^window\|^held\|nets routed within" $(REL23_FLOW)/eco23_route.log

$(REL23_FLOW)/eco23_spliced.def: $(REL23_FLOW)/eco23_route.def $(REL23_FLOW)/eco23_edit.def scripts/def_splice.py
	$(PYTHON) scripts/def_splice.py --base $(REL23_FLOW)/eco23_edit.def --routed $(REL23_FLOW)/eco23_route.def \
	  --nets $(REL23_FLOW)/eco23_nets.txt --output $@

$(REL23_FLOW)/final.odb: $(REL23_FLOW)/eco23_finish.stamp
	$(call rel23_stage,eco22_finish,eco23_finish)
	@cat $(REL23_FLOW)/eco23_timing.rpt
$(filter-out %.odb,$(REL23_LAYOUT)): $(REL23_FLOW)/final.odb

rel23-eco: rel23-start
	$(MAKE) --no-print-directory $(REL23_FLOW)/final.odb

# key of release 2.3's misses of the timing-model check in the pending list
REL23_MODEL_KEY := rel23-models

# the shared hand-off and checks on the ECO's layout
# The final database is the ECO's, which the nested make takes as given.
REL23_SUBMAKE = $(MAKE) --no-print-directory REL21_NESTED=1 REL2_NESTED=1 ECO1_NESTED=1 FLOW_FINAL_GIVEN=1 FLOW_BUILD=$(REL23_FLOW) \
  FLOW_NETLIST=$(REL23_NETLIST) FLOW_SDC=$(REL23_SDC) FLOW_SETTINGS="$(REL21_SETTINGS)" BENCH_PERIOD=$(REL23_PERIOD) \
  BENCH_IDCODE=$(REL23_IDCODE) BACKEND_BUILD=$(REL23_BACKEND) HANDOFF_DIR=$(REL23_HANDOFF) HANDOFF_BUILD=$(REL23_HANDOFF) \
  TAP_TABLE_RTL=$(REL23_SRC)/rtl TAP_BIST_TABLE=$(REL23_HANDOFF)/tap_instructions.rst TRACKING_BENCH="$(REL23_TRACKING_BENCH)" \
  HANDOFF_MODEL_SCRIPT=flow/handoff_model_eco1.tcl HANDOFF_SDC_SCRIPT=scripts/handoff_sdc_eco1.py \
  HANDOFF_CHECK_SCRIPT=scripts/check_timing_models_eco1.tcl REPORTS_BUILD=$(REL23_DIR)/reports \
  SIGNOFF_RUN=build/signoff/klt_tracker_1ghz_lp_eco2 FLOORPLAN_PENDING_KEY=$(REL21_FLOORPLAN_KEY) MODEL_PENDING_KEY=$(REL23_MODEL_KEY) \
  -o $(REL23_NETLIST)
REL23_TRACKING_BENCH = $(addprefix $(REL23_SRC)/,tb/bench_pkg.sv tb/register_master.sv tb/tap_master.sv tb/klt_tracker_tb.sv)

rel23-layout: rel23-eco
	$(REL23_SUBMAKE) $(REL23_FLOW)/final.gds

$(REL23_HANDOFF)/tap_instructions.rst: $(REL23_DESIGN)
	$(REL23_SUBMAKE) tap-table

.PHONY: rel23-handoff rel23-handoff-views rel23-views-commit rel23-scan-shift-sim rel23-checks rel23-checks-rest rel23-masks \
  rel23-timing-paths rel23-picture rel23-signoff release-rel23 record-rel23

rel23-handoff: rel23-eco $(REL23_NETLIST) $(REL23_HANDOFF)/tap_instructions.rst
	$(REL23_SUBMAKE) backend handoff

# the views alone, which sign-off compares with views/1ghz_lp_eco2
rel23-handoff-views: rel23-eco $(REL23_NETLIST) $(REL23_HANDOFF)/tap_instructions.rst
	$(REL23_SUBMAKE) backend handoff-views

rel23-views-commit: rel23-handoff-views
	@mkdir -p $(REL23_VIEWS)
	cp -f $(addprefix $(REL23_HANDOFF)/,klt_tracker.lef klt_tracker_*.lib klt_tracker_*.sdc scan_chains.txt tap_instructions.rst) \
	  $(REL23_VIEWS)/
	@echo "$(REL23_VIEWS) renewed from $(REL23_HANDOFF); commit it with the layout it comes from"

rel23-scan-shift-sim:
	$(REL23_SUBMAKE) -o $(REL23_FLOW)/final.v -o $(REL23_FLOW)/scan_chains.txt scan-shift-sim

# static drop on both workloads at every offset of the bump array
.PHONY: rel23-ir
rel23-ir: rel23-eco $(REL23_NETLIST)
	$(REL23_SUBMAKE) ir-bist ir-tracking
	@cat $(REL23_FLOW)/ir_bist.rpt $(REL23_FLOW)/ir_tracking.rpt

rel23-timing-paths: $(REL23_NETLIST)
	$(REL23_SUBMAKE) timing-paths

# the masks that differ from release 2.2's, by a comparison of both GDS
# layer by layer
rel23-masks: $(REL23_FLOW)/masks.txt

$(REL22_FLOW)/final.gds: $(REL22_FLOW)/final.odb
	$(MAKE) --no-print-directory rel22-layout

$(REL23_FLOW)/masks.txt: $(REL23_FLOW)/final.gds $(REL22_FLOW)/final.gds scripts/compare_gds_layers.py
	$(KLAYOUT) -zz -rd before=$(REL22_FLOW)/final.gds -rd after=$(REL23_FLOW)/final.gds -rd report=$@.new \
	  -rd allowed="M1 V1 M2 V2 M3 V3 M4" -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -r scripts/compare_gds_layers.py > $(REL23_FLOW)/masks.log 2>&1 \
	  || { cat $(REL23_FLOW)/masks.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

# own checks on the ECO's layout
# The own checks run after the hand-off, so that no two nested makes work in
# the release's flow folder at once under make -j.
rel23-checks: rel23-handoff
	$(MAKE) --no-print-directory rel23-checks-rest

rel23-checks-rest: rel23-layout $(REL23_NETLIST) $(REL23_HANDOFF)/tap_instructions.rst
	@status=0; \
	for target in rel23-masks rel23-proofs; do \
	  $(MAKE) --no-print-directory $$target || { echo "rel23-checks: $$target failed"; status=1; }; done; \
	$(PYTHON) scripts/listed_miss.py --pending signoff/pending --key rel23-equivalence -- \
	  $(MAKE) --no-print-directory rel23-equivalence || { echo "rel23-checks: rel23-equivalence failed"; status=1; }; \
	$(REL23_SUBMAKE) -k chain-report clock-report hold-buffer-area scan-shift-sim reset-sim tap-bist-sim ir-bist ir-tracking \
	  || { echo "rel23-checks: a shared check failed"; status=1; }; \
	$(PYTHON) scripts/vt_share.py --max-share 0.32 $(REL23_FLOW)/final.v || status=1; \
	$(PYTHON) scripts/check_m7_reservation.py $(REL23_FLOW)/final.def || status=1; \
	$(PYTHON) scripts/compare_lef.py views/klt_tracker.lef $(REL23_HANDOFF)/klt_tracker.lef || status=1; \
	$(PYTHON) scripts/compare_lef.py views/1ghz_lp_eco1/klt_tracker.lef $(REL23_HANDOFF)/klt_tracker.lef || status=1; \
	exit $$status

# picture of the change: the changed nets' wiring over the other wires and
# cells of the window that holds the request gate and the spare island
REL23_WINDOW ?= 38 0 66 30
rel23-picture: doc/images/klt_tracker_1ghz_lp_eco2_window.png

doc/images/klt_tracker_1ghz_lp_eco2_window.png: $(REL23_FLOW)/final.def $(REL23_FLOW)/eco23_nets.txt scripts/eco_picture.py \
  scripts/png_note.py
	@mkdir -p $(REL23_BACKEND)
	$(PYTHON) scripts/eco_picture.py --def $(REL23_FLOW)/final.def --nets $(REL23_FLOW)/eco23_nets.txt --window $(REL23_WINDOW) \
	  --spares $$(sed -n 's/^request island \(spare_[a-z]*_[0-9]*\),.*/\1_/p' $(REL23_FLOW)/eco23.log) --lef $(CELL_LEFS) --png $@ --width 720 \
	  --note "generated by make rel23-picture (scripts/eco_picture.py) from $(REL23_FLOW)/final.def" \
	  > $(REL23_BACKEND)/picture.log 2>&1 || { cat $(REL23_BACKEND)/picture.log; rm -f $@; exit 1; }
	@cat $(REL23_BACKEND)/picture.log

# Release 2.3 stays as released: its final DEF and netlist are held to the
# digests of its record build.
REL23_LAYOUT_DIGESTS := runs/layout_digests_1ghz_lp_eco2.sha256
.PHONY: rel23-layout-digests
rel23-layout-digests: rel23-eco
	@grep -v '^#' $(REL23_LAYOUT_DIGESTS) | sha256sum -c - | tee build/layout_digests_1ghz_lp_eco2.txt
	@echo "layout digests: release 2.3 rebuilt equal to its record build" | tee -a build/layout_digests_1ghz_lp_eco2.txt

REL23_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

rel23-signoff: rel23-handoff-views
	$(MAKE) --no-print-directory rel23-layout-digests
	$(SIGNOFF) run $(REL23_CONFIG) -j $(SIGNOFF_JOBS) $(REL23_SIGNOFF_FLAGS)

release-rel23:
	$(MAKE) rel23-signoff REL23_SIGNOFF_FLAGS=--release

record-rel23:
	$(MAKE) rel23-signoff REL23_SIGNOFF_FLAGS=--record

-include mk/rel23_proofs.mk

endif
endif
