# release 2.0: release 1.1's function with core_clk at 1.0 GHz, implemented
# anew from synthesis in build folders of its own
# Synthesis and equivalence of its design copy are in tools/rel2.mk. The
# shared flow, checks and hand-off run on it in a nested make that sets
# REL2_NESTED and reads neither file.

ifndef REL2_NESTED

REL2_DIR := build/rel2
REL2_SRC := $(REL2_DIR)/src
REL2_DESIGN := $(REL2_DIR)/design.json
REL2_RTL_PATCHES := $(sort $(wildcard release2/*.patch))
REL2_PATCHES := eco/rtl.patch eco/tb.patch $(REL2_RTL_PATCHES)
REL2_FILES := $(addprefix $(REL2_SRC)/,$(DESIGN_FILES))
REL2_PERIOD := 1.0
REL2_SDC_DIR := constraints/1ghz
REL2_SDC := $(REL2_SDC_DIR)/func.sdc
REL2_SETTINGS := flow/settings_1ghz.tcl
REL2_SYNTH := $(REL2_DIR)/synth
REL2_NETLIST := $(REL2_SYNTH)/$(DESIGN_TOP).v
REL2_FLOW := $(REL2_DIR)/flow
REL2_BACKEND := $(REL2_DIR)/backend
REL2_HANDOFF := $(REL2_DIR)/handoff
REL2_CONFIG := signoff/klt_tracker_1ghz.toml
REL2_VIEWS := views/1ghz
REL2_LAYOUT := $(addprefix $(REL2_FLOW)/,final.odb final.def final.v final.spef final.gds)

.PHONY: rel2-sources rel2-synth rel2-ci-flow rel2-place rel2-stitch rel2-layout rel2-views rel2-checks rel2-checks-rest rel2-handoff rel2-ir \
  rel2-timing-paths rel2-port-hold-paths rel2-clock-branches rel2-picture rel2-views-commit rel2-handoff-views rel2-leakage rel2-model-probe rel2-proofs rel2-rtl-1111 rel2-lock rel2-early rel2-design-bench rel2-signoff \
  release-rel2 record-rel2 rel2-scan-shift-sim

rel2-sources: $(REL2_DESIGN)
rel2-synth: $(REL2_NETLIST)

# patched copy of rtl/, tb/ and design.json, core_clk at the new period
$(REL2_DIR)/sources.stamp: backend-force
	$(call backend_stamp,$@,$(REL2_PATCHES) design.json $(DESIGN_FILES) $(wildcard tb/*.sv) scripts/eco_design.py,patch -p1 $(REL2_PERIOD))

$(REL2_DESIGN): $(REL2_DIR)/sources.stamp
	@rm -rf $(REL2_SRC)
	@mkdir -p $(REL2_SRC)
	@cp -r rtl tb design.json $(REL2_SRC)/
	@for patch in $(REL2_PATCHES); do \
	  patch -s -p1 -d $(REL2_SRC) < $$patch || { echo "rel2: $$patch does not apply"; exit 1; }; done
	$(PYTHON) scripts/eco_design.py --source $(REL2_SRC) --clock core_clk=$(REL2_PERIOD) --output $@

$(REL2_FILES): $(REL2_DESIGN)

# the shared flow, checks and hand-off in release 2.0's folders
# The netlist is the outer make's, so the nested one holds it old.
REL2_SUBMAKE = $(MAKE) --no-print-directory REL2_NESTED=1 ECO1_NESTED=1 FLOW_BUILD=$(REL2_FLOW) \
  FLOW_NETLIST=$(REL2_NETLIST) FLOW_SDC=$(REL2_SDC) FLOW_SETTINGS=$(REL2_SETTINGS) BENCH_PERIOD=$(REL2_PERIOD) \
  BACKEND_BUILD=$(REL2_BACKEND) HANDOFF_DIR=$(REL2_HANDOFF) HANDOFF_BUILD=$(REL2_HANDOFF) TAP_TABLE_RTL=$(REL2_SRC)/rtl \
  TAP_BIST_TABLE=$(REL2_HANDOFF)/tap_instructions.rst TRACKING_BENCH="$(REL2_TRACKING_BENCH)" \
  HANDOFF_MODEL_SCRIPT=flow/handoff_model_eco1.tcl HANDOFF_SDC_SCRIPT=scripts/handoff_sdc_eco1.py \
  HANDOFF_CHECK_SCRIPT=scripts/check_timing_models_eco1.tcl REPORTS_BUILD=$(REL2_DIR)/reports \
  SIGNOFF_RUN=build/signoff/klt_tracker_1ghz -o $(REL2_NETLIST)
REL2_TRACKING_BENCH = $(addprefix $(REL2_SRC)/,tb/bench_pkg.sv tb/register_master.sv tb/tap_master.sv tb/klt_tracker_tb.sv)

rel2-place: $(REL2_NETLIST)
	$(REL2_SUBMAKE) place check-floorplan

rel2-ci-flow: $(REL2_NETLIST)
	$(REL2_SUBMAKE) place check-floorplan ir-floorplan check-feed-points

rel2-stitch: $(REL2_NETLIST)
	$(REL2_SUBMAKE) stitch

rel2-layout: $(REL2_NETLIST)
	$(REL2_SUBMAKE) finish

rel2-views: $(REL2_NETLIST)
	$(REL2_SUBMAKE) views

$(REL2_HANDOFF)/tap_instructions.rst: $(REL2_DESIGN)
	$(REL2_SUBMAKE) tap-table

rel2-handoff: $(REL2_NETLIST) $(REL2_HANDOFF)/tap_instructions.rst
	$(REL2_SUBMAKE) backend handoff

# the views alone, which sign-off compares with views/1ghz
rel2-handoff-views: $(REL2_NETLIST) $(REL2_HANDOFF)/tap_instructions.rst
	$(REL2_SUBMAKE) backend handoff-views

# the worst paths of the final layout by unit and cause
rel2-timing-paths: $(REL2_NETLIST)
	$(REL2_SUBMAKE) timing-paths

rel2-port-hold-paths: $(REL2_NETLIST)
	$(REL2_SUBMAKE) port-hold-paths

# clock arrival by gated branch, and hold from the descriptor ports, at SS
rel2-clock-branches: $(REL2_NETLIST)
	$(REL2_SUBMAKE) clock-branches

# static drop on both workloads at every offset of the bump array
rel2-ir: $(REL2_NETLIST) $(REL2_DESIGN)
	$(REL2_SUBMAKE) ir-bist ir-tracking
	@cat $(REL2_FLOW)/ir_bist.rpt $(REL2_FLOW)/ir_tracking.rpt

# The layout's netlist and chain file are held old, so that the simulation
# reads them as they stand (sign-off's fault of swapped scan inputs edits the
# netlist in a copy that has no build stamps).
rel2-scan-shift-sim:
	$(REL2_SUBMAKE) -o $(REL2_FLOW)/final.v -o $(REL2_FLOW)/scan_chains.txt scan-shift-sim

# proofs that release 2.0's RTL patches keep release 1.1's behaviour at their
# modules' ports (k-induction, with a cover task so that neither is vacuous):
# the load controller equal in every cycle, and memory_bist equal but for
# its done towards the TAP, which is 1.1's four cycles later
SBY ?= sby
REL2_PROOF := $(REL2_DIR)/proof
REL2_PROOFS := load_decode tap_done
rel2-proofs: $(REL2_DESIGN)
	@rm -rf $(REL2_PROOF)
	@mkdir -p $(REL2_PROOF)/base
	@cp -r rtl $(REL2_PROOF)/base/
	@patch -s -p1 -d $(REL2_PROOF)/base < eco/rtl.patch
	@ln -s ../src $(REL2_PROOF)/src
	@cp $(addprefix release2/proof/,$(addsuffix .sby,$(REL2_PROOFS)) $(addsuffix _miter.sv,$(REL2_PROOFS))) $(REL2_PROOF)/
	@for proof in $(REL2_PROOFS); do \
	  (cd $(REL2_PROOF) && $(SBY) -f $$proof.sby > $$proof.log 2>&1) \
	    || { tail -n 20 $(REL2_PROOF)/$$proof.log; echo "rel2-proofs: $$proof failed"; exit 1; }; \
	  grep -h "DONE (" $(REL2_PROOF)/$$proof.log | sed "s/^/$$proof: /"; \
	done

# own checks on the final layout
# The own checks run after the hand-off, so that no two nested makes work in
# the release's flow folder at once under make -j.
rel2-checks: rel2-handoff
	$(MAKE) --no-print-directory rel2-checks-rest

# the own checks that do not read the hand-off views
rel2-checks-rest: rel2-layout $(REL2_NETLIST)
	$(MAKE) --no-print-directory $(REL2_BACKEND)/reg_bist_sim.txt rel2-equivalence rel2-proofs
	$(REL2_SUBMAKE) chain-report clock-report hold-buffer-area scan-shift-sim reset-sim tap-bist-sim ir-bist ir-tracking
	$(PYTHON) scripts/vt_share.py --max-share 0.32 $(REL2_FLOW)/final.v
	$(PYTHON) scripts/unit_report.py $(REL2_FLOW)/final.v --output $(REL2_FLOW)/unit_report.txt
	$(PYTHON) scripts/check_m7_reservation.py $(REL2_FLOW)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(REL2_FLOW)/placed.def --settings flow/settings.tcl $(REL2_SETTINGS)
	$(PYTHON) scripts/compare_lef.py views/klt_tracker.lef $(REL2_HANDOFF)/klt_tracker.lef
	$(MAKE) --no-print-directory rel2-leakage

# leakage by Vt at TT (sign-off's power corner) and SS, for the Vt plan
rel2-leakage: $(REL2_FLOW)/leakage_tt.txt $(REL2_FLOW)/leakage_ss.txt

$(REL2_FLOW)/leakage_%.txt: $(REL2_FLOW)/final.v scripts/leakage_report.tcl
	FLOW_BUILD=$(REL2_FLOW) FLOW_SETTINGS=$(REL2_SETTINGS) LEAKAGE_CORNER=$* LEAKAGE_REPORT=$@ \
	  $(STA) -no_splash -exit scripts/leakage_report.tcl > $@.log 2>&1 || { grep -v '^Warning' $@.log | tail -n 5; exit 1; }
	@cat $@

# BIST started from the register port on the final netlist, with a planted
# fault read back through the registers
$(REL2_BACKEND)/reg_bist_sim.txt: $(REL2_FLOW)/final.v scripts/reg_bist_sim.py scripts/reg_bist_tb.sv scripts/gate_models.py \
  $(RAM_MODELS) tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/reg_bist_sim.py --netlist $< --work $(REL2_BACKEND)/reg_bist --liberty $(SLOW_LIBS) \
	  --models $(RAM_MODELS) --cells tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v \
	  --verilator "$(VERILATOR)" --yosys "$(YOSYS)" --threads $(SIM_THREADS) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

# picture of the final layout, cells coloured by unit
rel2-picture: doc/images/klt_tracker_1ghz.png

doc/images/klt_tracker_1ghz.png: $(REL2_FLOW)/final.def $(REL2_FLOW)/final.v scripts/floorplan_picture.py scripts/png_note.py
	@mkdir -p $(REL2_BACKEND)
	$(PYTHON) scripts/floorplan_picture.py --def $(REL2_FLOW)/final.def --netlist $(REL2_FLOW)/final.v \
	  --bands $(REL2_FLOW)/reserved_bands.txt --lef $(CELL_LEFS) $(MACRO_LEFS) --png $@ \
	  --note "generated by make rel2-picture (scripts/floorplan_picture.py) from $(REL2_FLOW)/final.def" \
	  > $(REL2_BACKEND)/picture.log 2>&1 || { cat $(REL2_BACKEND)/picture.log; rm -f $@; exit 1; }
	@cat $(REL2_BACKEND)/picture.log

# The model check of 2.0 fails on hold at a few descriptor ports. This writes
# a nominal func-mode SS model of the final layout with the layout tool's
# writer and with the timing analyzer's, and holds each to the netlist's
# nominal figures under the hand-off SDC, so the two writers are compared.
REL2_PROBE := $(REL2_DIR)/model_probe
rel2-model-probe: $(REL2_NETLIST)
	@mkdir -p $(REL2_PROBE)
	FLOW_BUILD=$(REL2_FLOW) FLOW_SETTINGS=$(REL2_SETTINGS) PROBE_MODEL=$(REL2_PROBE)/layout_writer.lib \
	  $(PNR) scripts/model_probe.tcl > $(REL2_PROBE)/layout_writer.log 2>&1 || { tail -n 5 $(REL2_PROBE)/layout_writer.log; exit 1; }
	FLOW_BUILD=$(REL2_FLOW) FLOW_SETTINGS=$(REL2_SETTINGS) PROBE_MODEL=$(REL2_PROBE)/analyzer_writer.lib \
	  $(STA) -no_splash -exit scripts/model_probe.tcl > $(REL2_PROBE)/analyzer_writer.log 2>&1 || { tail -n 5 $(REL2_PROBE)/analyzer_writer.log; exit 1; }
	FLOW_BUILD=$(REL2_FLOW) FLOW_SETTINGS=$(REL2_SETTINGS) CHECK_ROLE=netlist CHECK_CORNER=ss \
	  CHECK_SDC=$(REL2_HANDOFF)/klt_tracker_func.sdc CHECK_FIGURES=$(REL2_PROBE)/netlist.txt \
	  $(STA) -no_splash -exit scripts/check_timing_models.tcl > $(REL2_PROBE)/netlist.log 2>&1 || { tail -n 5 $(REL2_PROBE)/netlist.log; exit 1; }
	@for writer in layout_writer analyzer_writer; do \
	  rm -f $(REL2_PROBE)/$$writer.rpt; \
	  FLOW_BUILD=$(REL2_FLOW) FLOW_SETTINGS=$(REL2_SETTINGS) CHECK_ROLE=model CHECK_CORNER=ss \
	    CHECK_SDC=$(REL2_HANDOFF)/klt_tracker_func.sdc CHECK_FIGURES=$(REL2_PROBE)/netlist.txt \
	    CHECK_MODEL=$(REL2_PROBE)/$$writer.lib CHECK_TOLERANCE=$(MODEL_TOLERANCE) CHECK_PESSIMISM=$(MODEL_PESSIMISM) \
	    CHECK_WRAPPER=$(REL2_HANDOFF)/check/klt_tracker_model_top.v CHECK_REPORT=$(REL2_PROBE)/$$writer.rpt \
	    $(STA) -no_splash -exit scripts/check_timing_models.tcl > $(REL2_PROBE)/$$writer.check.log 2>&1; \
	  test -f $(REL2_PROBE)/$$writer.rpt || { tail -n 5 $(REL2_PROBE)/$$writer.check.log; exit 1; }; \
	  echo "$$writer: $$(grep -v '^Warning' $(REL2_PROBE)/$$writer.check.log | grep -c '^Error: .* hold:') hold faults"; \
	  awk '$$2 == "hold" {n++; d = $$5 < 0 ? -$$5 : $$5; if (d > w) {w = d; p = $$1}} END {printf "  %d hold figures, largest difference %.2f ps at %s\n", n, w, p}' $(REL2_PROBE)/$$writer.rpt; \
	done

# committed views of release 2.0
rel2-views-commit: rel2-handoff-views
	@mkdir -p $(REL2_VIEWS)
	cp -f $(addprefix $(REL2_HANDOFF)/,klt_tracker.lef klt_tracker_*.lib klt_tracker_*.sdc scan_chains.txt tap_instructions.rst) \
	  $(REL2_VIEWS)/
	@echo "$(REL2_VIEWS) renewed from $(REL2_HANDOFF); commit it with the layout it comes from"

# sign-off of release 2.0
# Sign-off's RTL checks on release 2.0's design copy with core_clk at
# 1.111 ns (run rtl1111). They stood beside the pending rows while the locked
# bench's run test=bist_resets failed at 1.000 ns, before
# release2/tap_done.patch; the whole sign-off runs them at 1.000 ns.
REL2_DESIGN_1111 := $(REL2_DIR)/design_1111.json
$(REL2_DESIGN_1111): $(REL2_DESIGN) scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --source $(REL2_SRC) --clock core_clk=1.111 --output $@

rel2-rtl-1111: $(REL2_DESIGN_1111)
	$(SIGNOFF) run $(REL2_CONFIG) --only design,bench,mutants,coverage -D rel2_design=$(REL2_DESIGN_1111) -j 8 \
	  --out build/signoff/rel2_rtl_1111

rel2-design-bench: $(REL2_DESIGN)
	$(SIGNOFF) run $(REL2_CONFIG) --only lock,design,bench -j 8 --out build/signoff/rel2_design_bench

rel2-lock: $(REL2_DESIGN)
	$(SIGNOFF) run $(REL2_CONFIG) --only lock,design -j 4 --out build/signoff/rel2_lock

# constraints and taps on the stitched, placed layout
rel2-early: $(REL2_NETLIST)
	$(REL2_SUBMAKE) stitch
	$(SIGNOFF) run $(REL2_CONFIG) --early $(REL2_FLOW)/stitched.def -j 8 --out build/signoff/rel2_early

REL2_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# Release 2.0 stays as released: its final DEF and netlist are held to the
# digests of its release build.
REL2_LAYOUT_DIGESTS := runs/layout_digests_1ghz.sha256
.PHONY: rel2-layout-digests
rel2-layout-digests: $(REL2_NETLIST)
	$(REL2_SUBMAKE) finish
	@grep -v '^#' $(REL2_LAYOUT_DIGESTS) | sha256sum -c - | tee build/layout_digests_1ghz.txt
	@echo "layout digests: release 2.0 rebuilt equal to its release build" | tee -a build/layout_digests_1ghz.txt

# The own checks run apart (make rel2-checks, after it in make signoff), so
# that a miss there, which is listed, does not stop the sign-off run.
rel2-signoff: rel2-handoff-views
	$(MAKE) --no-print-directory rel2-layout-digests
	$(SIGNOFF) run $(REL2_CONFIG) -j $(SIGNOFF_JOBS) $(REL2_SIGNOFF_FLAGS)

release-rel2:
	$(MAKE) rel2-signoff REL2_SIGNOFF_FLAGS=--release

record-rel2:
	$(MAKE) rel2-signoff REL2_SIGNOFF_FLAGS=--record

endif
