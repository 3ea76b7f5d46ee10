# releases 1.0.1, 1.1.1 and 2.0.1: releases 1.0, 1.1 and 2.0 with the read
# word of a core register held through a core reset, each a functional ECO on
# the routed database of the release that it mends, in build folders of its
# own
# Synthesis and equivalence of the design copies are in tools/mend.mk. The
# checks and hand-off of the mended release run on the ECO's layout in a
# nested make that reads neither file.

ifndef ECO1_NESTED
ifndef REL2_NESTED
ifndef REL21_NESTED

MEND_RELEASES := rel101 rel111 rel201
MEND_MODULES := register_port jtag_tap
MEND_INSTANCES := u_regs u_tap

rel101_NAME := 1.0.1
rel101_BASE_PATCHES :=
rel101_PERIOD := 1.111
rel101_SDC_DIR := constraints
rel101_SETTINGS :=
rel101_BASE_FLOW := build/flow
rel101_BASE_SYNTH := $(SYNTH_DIR)/$(DESIGN_TOP).v
rel101_BASE_DIGESTS := layout-digests
rel101_CONFIG := signoff/klt_tracker_rel101.toml
rel101_IDCODE := 4B7AC001
rel101_SETUP_MARGIN := 30
rel101_HOLD_PREFIXES := rel101_
rel101_CONES_FLAGS :=
rel101_REG_BIST :=
rel101_SLEW_STAGE :=

rel111_NAME := 1.1.1
rel111_BASE_PATCHES := $(ECO1_PATCHES)
rel111_PERIOD := 1.111
rel111_SDC_DIR := constraints
rel111_SETTINGS :=
rel111_BASE_FLOW := build/eco1/flow
rel111_BASE_SYNTH := $(ECO1_SYNTH_PATCHED)
rel111_BASE_DIGESTS := layout-digests
rel111_CONFIG := signoff/klt_tracker_rel111.toml
rel111_IDCODE := 5B7AC001
rel111_SETUP_MARGIN := 30
rel111_HOLD_PREFIXES := eco1_ rel111_
# 1.1's own registers are named eco1_* in its layout and synthesis
rel111_CONES_FLAGS := --start-register-prefix eco1_
rel111_REG_BIST := build/rel111/backend/reg_bist_sim.txt
# an AND3x1 of the ECO came out of its routing with 24 loads over the slew limit
rel111_SLEW_STAGE := flow/mend_slew.tcl

rel201_NAME := 2.0.1
rel201_BASE_PATCHES := $(REL2_PATCHES)
rel201_PERIOD := 1.0
rel201_SDC_DIR := constraints/1ghz
rel201_SETTINGS := flow/settings_1ghz.tcl
rel201_BASE_FLOW := build/rel2/flow
rel201_BASE_SYNTH := $(REL2_NETLIST)
rel201_BASE_DIGESTS := rel2-layout-digests
rel201_CONFIG := signoff/klt_tracker_rel201.toml
rel201_IDCODE := 6B7AC001
rel201_SETUP_MARGIN := 15
rel201_HOLD_PREFIXES := rel201_
rel201_CONES_FLAGS :=
rel201_REG_BIST := build/rel201/backend/reg_bist_sim.txt
rel201_SLEW_STAGE :=

# $(1): the release's tag
define mend_release

$(1)_DIR := build/$(1)
$(1)_SRC := build/$(1)/src
$(1)_DESIGN := build/$(1)/design.json
$(1)_PATCHES := $$($(1)_BASE_PATCHES) release$(subst rel,,$(1))/rtl.patch release23/tb_reset_read.patch \
  release$(subst rel,,$(1))/tb.patch
$(1)_FILES := $$(addprefix $$($(1)_SRC)/,$$(DESIGN_FILES))
$(1)_SDC := $$($(1)_SDC_DIR)/func.sdc
$(1)_SYNTH := build/$(1)/synth
$(1)_NETLIST := build/$(1)/synth/$$(DESIGN_TOP).v
$(1)_SYNTH_PATCHED := build/$(1)/synth/$$(DESIGN_TOP)_patched.v
$(1)_FLOW := build/$(1)/flow
$(1)_BACKEND := build/$(1)/backend
$(1)_HANDOFF := build/$(1)/handoff
$(1)_VIEWS := views/$(1)
$(1)_START := $$($(1)_BASE_FLOW)/eco.odb
$(1)_ENV = FLOW_BUILD=$$($(1)_FLOW) FLOW_NETLIST=$$($(1)_NETLIST) FLOW_SDC=$$($(1)_SDC) FLOW_SETTINGS="$$($(1)_SETTINGS)"
$(1)_COMMON = flow/common.tcl flow/settings.tcl $$($(1)_SETTINGS)
$(1)_LAYOUT := $$(addprefix $$($(1)_FLOW)/,final.odb final.def final.v final.spef final.gds)

.PHONY: $(1)-sources $(1)-synth $(1)-start $(1)-eco $(1)-layout $(1)-rtl $(1)-lock $(1)-frozen $(1)-handoff $(1)-picture \
  $(1)-handoff-views $(1)-views-commit $(1)-scan-shift-sim $(1)-checks $(1)-checks-rest $(1)-ir $(1)-timing-paths \
  $(1)-layout-digests $(1)-signoff release-$(1) record-$(1)

$(1)-sources: $$($(1)_DESIGN)
$(1)-synth: $$($(1)_NETLIST)

# patched copy of rtl/, tb/ and design.json
$$($(1)_DIR)/sources.stamp: backend-force
	$$(call backend_stamp,$$@,$$($(1)_PATCHES) design.json $$(DESIGN_FILES) $$(wildcard tb/*.sv) scripts/eco_design.py,patch -p1 $$($(1)_PERIOD))

$$($(1)_DESIGN): $$($(1)_DIR)/sources.stamp
	@rm -rf $$($(1)_SRC)
	@mkdir -p $$($(1)_SRC)
	@cp -r rtl tb design.json $$($(1)_SRC)/
	@for patch in $$($(1)_PATCHES); do \
	  patch -s -p1 -d $$($(1)_SRC) < $$$$patch || { echo "$(1): $$$$patch does not apply"; exit 1; }; done
	$$(PYTHON) scripts/eco_design.py --source $$($(1)_SRC) --clock core_clk=$$($(1)_PERIOD) --output $$@

$$($(1)_FILES): $$($(1)_DESIGN)

# sign-off's RTL checks on the design copy
$(1)-rtl: $$($(1)_DESIGN)
	$$(SIGNOFF) run $$($(1)_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/$(1)_rtl

$(1)-lock: $$($(1)_DESIGN)
	$$(SIGNOFF) run $$($(1)_CONFIG) --only lock,design -j 4 --out build/signoff/$(1)_lock

# The start is the mended release's database after its timing ECO and before
# fill, rebuilt by its own rules and held to the digests of its release.
$(1)-start:
	$$(MAKE) --no-print-directory $$($(1)_BASE_DIGESTS)

# the start layout's netlist and the patch plan
$$($(1)_FLOW)/start.stamp: backend-force
	$$(call backend_stamp,$$@,flow/eco1_start.tcl $$($(1)_COMMON) $$($(1)_START),$$(PNR))

$$($(1)_FLOW)/start.v: $$($(1)_FLOW)/start.stamp
	@mkdir -p $$(@D)
	@ECO_START=$$($(1)_START) ECO_START_NETLIST=$$@ $$($(1)_ENV) $$(PNR) flow/eco1_start.tcl > $$($(1)_FLOW)/start.log 2>&1 \
	  || { tail -n 20 $$($(1)_FLOW)/start.log; rm -f $$@; exit 1; }

$$($(1)_FLOW)/plan.tcl: $$($(1)_FLOW)/start.v $$($(1)_NETLIST) scripts/eco_cones.py
	$$(PYTHON) scripts/eco_cones.py --start $$($(1)_FLOW)/start.v --patched $$($(1)_NETLIST) --prefix $(1)_ $$($(1)_CONES_FLAGS) \
	  --liberty $$(SLOW_LIBS) --macro-lef $$(MACRO_LEFS) --hold-port scan_en --ignore-output 'scan_out*' \
	  --changed-module $$(MEND_INSTANCES) --timeout-ms 60000 --plan $$@.new --report $$($(1)_FLOW)/plan.txt \
	  2> $$($(1)_FLOW)/plan.log || { tail -n 20 $$($(1)_FLOW)/plan.log; rm -f $$@.new; exit 1; }
	@mv -f $$@.new $$@
	@cat $$($(1)_FLOW)/plan.txt

$$($(1)_FLOW)/plan.txt: $$($(1)_FLOW)/plan.tcl

# files.synth of the sign-off: the mended release's own files.synth with the
# same patch, as release 1.1 did for release 1.0
$$($(1)_SYNTH)/plan.tcl: $$($(1)_BASE_SYNTH) $$($(1)_NETLIST) scripts/eco_cones.py
	$$(PYTHON) scripts/eco_cones.py --start $$($(1)_BASE_SYNTH) --patched $$($(1)_NETLIST) --prefix $(1)_ $$($(1)_CONES_FLAGS) \
	  --liberty $$(SLOW_LIBS) --macro-lef $$(MACRO_LEFS) --ignore-output 'scan_out*' \
	  --changed-module $$(MEND_INSTANCES) --timeout-ms 60000 --plan $$@.new --report $$($(1)_SYNTH)/plan.txt \
	  2> $$($(1)_SYNTH)/plan.log > /dev/null || { tail -n 20 $$($(1)_SYNTH)/plan.log; rm -f $$@.new; exit 1; }
	@mv -f $$@.new $$@

$$($(1)_SYNTH_PATCHED): $$($(1)_SYNTH)/plan.tcl $$($(1)_BASE_SYNTH) flow/eco1_netlist.tcl flow/eco1_patch.tcl
	@ECO_PLAN=$$< ECO_NETLIST_START=$$($(1)_BASE_SYNTH) ECO_NETLIST_OUT=$$@.new $$($(1)_ENV) \
	  $$(PNR) flow/eco1_netlist.tcl > $$($(1)_SYNTH)/patched.log 2>&1 || { tail -n 20 $$($(1)_SYNTH)/patched.log; rm -f $$@.new; exit 1; }
	@mv -f $$@.new $$@
	@grep "^eco1:" $$($(1)_SYNTH)/patched.log

# the ECO stage
$$($(1)_FLOW)/mend.stamp: backend-force $$($(1)_FLOW)/plan.tcl
	$$(call backend_stamp,$$@,flow/mend.tcl $$($(1)_SLEW_STAGE) flow/eco1_patch.tcl flow/scenes.tcl $$($(1)_COMMON) \
	  $$($(1)_SDC_DIR)/*.sdc $$($(1)_FLOW)/plan.tcl $$($(1)_START),$$(PNR) $$($(1)_SETUP_MARGIN))

$$($(1)_FLOW)/eco.odb: $$($(1)_FLOW)/mend.stamp
	@echo "$(1): ECO"
	@$$($(1)_ENV) ECO_START=$$($(1)_START) ECO_PLAN=$$($(1)_FLOW)/plan.tcl ECO_NAME=mend ECO_SETUP_MARGIN=$$($(1)_SETUP_MARGIN) \
	  $$(PNR) flow/mend.tcl > $$($(1)_FLOW)/mend.log 2>&1 \
	  || { rm -f $$@; tail -n 30 $$($(1)_FLOW)/mend.log; echo "$(1): ECO failed, see $$($(1)_FLOW)/mend.log"; exit 1; }
	@cat $$($(1)_FLOW)/mend.rpt
	@head -n 6 $$($(1)_FLOW)/mend_changes.rpt
	$$(if $$($(1)_SLEW_STAGE),@$$($(1)_ENV) ECO_NAME=mend ECO_PREFIX=$(1)_ $$(PNR) $$($(1)_SLEW_STAGE) \
	  > $$($(1)_FLOW)/mend_slew.log 2>&1 || { rm -f $$@; tail -n 30 $$($(1)_FLOW)/mend_slew.log; exit 1; })
	$$(if $$($(1)_SLEW_STAGE),@head -n 3 $$($(1)_FLOW)/mend_slew_changes.rpt)

# the floorplan is the mended release's
$$($(1)_FLOW)/reserved_bands.txt: $$($(1)_BASE_FLOW)/reserved_bands.txt
	@mkdir -p $$(@D)
	cp -f $$< $$@

# fill, the final files and the GDS by the shared rules, and the mended
# release's checks and hand-off on the ECO's layout, in the nested make
# The ECO's database and the floorplan are held old there, so that the
# shared rules never rebuild them.
$(1)_SUBMAKE = $$(MAKE) --no-print-directory ECO1_NESTED=1 REL2_NESTED=1 REL21_NESTED=1 FLOW_BUILD=$$($(1)_FLOW) \
  FLOW_NETLIST=$$($(1)_NETLIST) FLOW_SDC=$$($(1)_SDC) FLOW_SETTINGS="$$($(1)_SETTINGS)" BENCH_PERIOD=$$($(1)_PERIOD) \
  BENCH_IDCODE=$$($(1)_IDCODE) BACKEND_BUILD=$$($(1)_BACKEND) HANDOFF_DIR=$$($(1)_HANDOFF) HANDOFF_BUILD=$$($(1)_HANDOFF) \
  TAP_TABLE_RTL=$$($(1)_SRC)/rtl TAP_BIST_TABLE=$$($(1)_HANDOFF)/tap_instructions.rst \
  TRACKING_BENCH="$$(addprefix $$($(1)_SRC)/,tb/bench_pkg.sv tb/register_master.sv tb/tap_master.sv tb/klt_tracker_tb.sv)" \
  HANDOFF_MODEL_SCRIPT=flow/handoff_model_eco1.tcl HANDOFF_SDC_SCRIPT=scripts/handoff_sdc_eco1.py \
  HANDOFF_CHECK_SCRIPT=scripts/check_timing_models_eco1.tcl REPORTS_BUILD=$$($(1)_DIR)/reports \
  SIGNOFF_RUN=build/signoff/klt_tracker_$(1) -o $$($(1)_NETLIST) -o $$($(1)_FLOW)/eco.odb -o $$($(1)_FLOW)/floorplan.odb

$(1)-eco: $(1)-start
	$$(MAKE) --no-print-directory $$($(1)_FLOW)/eco.odb $$($(1)_FLOW)/reserved_bands.txt

$(1)-layout: $(1)-eco
	$$($(1)_SUBMAKE) finish

$$($(1)_HANDOFF)/tap_instructions.rst: $$($(1)_DESIGN)
	$$($(1)_SUBMAKE) tap-table

$(1)-handoff: $(1)-layout $$($(1)_NETLIST) $$($(1)_HANDOFF)/tap_instructions.rst
	$$($(1)_SUBMAKE) backend handoff

# the views alone, which sign-off compares with the committed ones
$(1)-handoff-views: $(1)-layout $$($(1)_NETLIST) $$($(1)_HANDOFF)/tap_instructions.rst
	$$($(1)_SUBMAKE) backend handoff-views

$(1)-views-commit: $(1)-handoff-views
	@mkdir -p $$($(1)_VIEWS)
	cp -f $$(addprefix $$($(1)_HANDOFF)/,klt_tracker.lef klt_tracker_*.lib klt_tracker_*.sdc scan_chains.txt tap_instructions.rst) \
	  $$($(1)_VIEWS)/
	@echo "$$($(1)_VIEWS) renewed from $$($(1)_HANDOFF); commit it with the layout it comes from"

$(1)-scan-shift-sim:
	$$($(1)_SUBMAKE) -o $$($(1)_FLOW)/final.v -o $$($(1)_FLOW)/scan_chains.txt scan-shift-sim

# the ECO's cells drawn over the mended release's units
$(1)-picture: doc/images/klt_tracker_$(1).png

doc/images/klt_tracker_$(1).png: $$($(1)_FLOW)/final.def $$($(1)_FLOW)/final.v $$($(1)_FLOW)/reserved_bands.txt \
  scripts/floorplan_picture.py scripts/png_note.py
	@mkdir -p $$($(1)_BACKEND)
	$$(PYTHON) scripts/floorplan_picture.py --def $$($(1)_FLOW)/final.def --netlist $$($(1)_FLOW)/final.v \
	  --bands $$($(1)_FLOW)/reserved_bands.txt --lef $$(CELL_LEFS) $$(MACRO_LEFS) --png $$@ \
	  --highlight $(1)_ --highlight-label "release $$($(1)_NAME) ECO ($(1)_*)" \
	  --note "generated by make $(1)-picture (scripts/floorplan_picture.py) from $$($(1)_FLOW)/final.def" \
	  > $$($(1)_BACKEND)/picture.log 2>&1 || { cat $$($(1)_BACKEND)/picture.log; rm -f $$@; exit 1; }
	@cat $$($(1)_BACKEND)/picture.log

# the [frozen] table and cell-count goals of the configuration, generated
# from the stage's record and committed
$(1)-frozen: $(1)-eco
	$$(PYTHON) scripts/mend_frozen.py --changes $$($(1)_FLOW)/mend_changes.rpt --plan $$($(1)_FLOW)/plan.txt \
	  --start $$($(1)_BASE_FLOW)/eco.def --prefix $(1)_ --release $$($(1)_NAME) --output signoff/klt_tracker_$(1).frozen.toml

# static drop on both workloads at every offset of the bump array
$(1)-ir: $(1)-layout $$($(1)_DESIGN)
	$$($(1)_SUBMAKE) ir-bist ir-tracking
	@cat $$($(1)_FLOW)/ir_bist.rpt $$($(1)_FLOW)/ir_tracking.rpt

$(1)-timing-paths: $(1)-layout
	$$($(1)_SUBMAKE) timing-paths

# own checks on the ECO's layout
# after the hand-off, so that no two nested makes work in the flow folder at once
$(1)-checks: $(1)-handoff
	$$(MAKE) --no-print-directory $(1)-checks-rest

$(1)-checks-rest: $(1)-layout $$($(1)_NETLIST) $$($(1)_HANDOFF)/tap_instructions.rst
	@status=0; \
	$$(PYTHON) scripts/listed_miss.py --pending signoff/pending --key $(1)-equivalence -- \
	  $$(MAKE) --no-print-directory $(1)-equivalence || { echo "$(1)-checks: $(1)-equivalence failed"; status=1; }; \
	$$(MAKE) --no-print-directory $(1)-proofs || { echo "$(1)-checks: $(1)-proofs failed"; status=1; }; \
	$$(MAKE) --no-print-directory $$($(1)_FLOW)/hold_buffer_area.txt $$($(1)_REG_BIST) || status=1; \
	$$($(1)_SUBMAKE) -k chain-report clock-report scan-shift-sim reset-sim tap-bist-sim ir-bist ir-tracking \
	  || { echo "$(1)-checks: a shared check failed"; status=1; }; \
	$$(PYTHON) scripts/vt_share.py --max-share 0.32 $$($(1)_FLOW)/final.v || status=1; \
	$$(PYTHON) scripts/check_m7_reservation.py $$($(1)_FLOW)/final.def || status=1; \
	$$(PYTHON) scripts/compare_lef.py views/klt_tracker.lef $$($(1)_HANDOFF)/klt_tracker.lef || status=1; \
	exit $$$$status

# memory test started from the register port on the final netlist, with a
# planted fault read back through the registers (releases with the
# register port's memory test)
$$($(1)_BACKEND)/reg_bist_sim.txt: $$($(1)_FLOW)/final.v scripts/reg_bist_sim.py scripts/reg_bist_tb.sv scripts/gate_models.py \
  $$(RAM_MODELS) tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v
	@mkdir -p $$(@D)
	$$(PYTHON) scripts/reg_bist_sim.py --netlist $$< --work $$($(1)_BACKEND)/reg_bist --liberty $$(SLOW_LIBS) \
	  --models $$(RAM_MODELS) --cells tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v \
	  --verilator "$$(VERILATOR)" --yosys "$$(YOSYS)" --threads $$(SIM_THREADS) > $$@.new \
	  || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv -f $$@.new $$@
	@cat $$@

# hold buffers of the mended release and of the ECO
$$($(1)_FLOW)/hold_buffer_area.txt: $$($(1)_FLOW)/final.def scripts/hold_buffer_area.py
	$$(PYTHON) scripts/hold_buffer_area.py $$< --prefix $$($(1)_HOLD_PREFIXES) --lef $$(CELL_LEFS) $$(MACRO_LEFS) \
	  --output $$@.new || { rm -f $$@.new; exit 1; }
	@mv -f $$@.new $$@
	@cat $$@

# The mended release stays as recorded: its final DEF and netlist are held to
# the digests of its record build.
$(1)_LAYOUT_DIGESTS := runs/layout_digests_$(1).sha256
$(1)-layout-digests: $(1)-layout
	@grep -v '^#' $$($(1)_LAYOUT_DIGESTS) | sha256sum -c - | tee build/layout_digests_$(1).txt
	@echo "layout digests: release $$($(1)_NAME) rebuilt equal to its record build" | tee -a build/layout_digests_$(1).txt

$(1)_SIGNOFF_FLAGS ?= $$(SIGNOFF_FLAGS)

$(1)-signoff: $(1)-handoff-views $$($(1)_SYNTH_PATCHED)
	$$(MAKE) --no-print-directory $(1)-layout-digests
	$$(SIGNOFF) run $$($(1)_CONFIG) -j $$(SIGNOFF_JOBS) $$($(1)_SIGNOFF_FLAGS)

release-$(1):
	$$(MAKE) $(1)-signoff $(1)_SIGNOFF_FLAGS=--release

record-$(1):
	$$(MAKE) $(1)-signoff $(1)_SIGNOFF_FLAGS=--record

endef

$(foreach release,$(MEND_RELEASES),$(eval $(call mend_release,$(release))))

# the three releases' proofs side by side, two solver jobs each
.PHONY: mend-ci-proofs
mend-ci-proofs:
	$(MAKE) --no-print-directory -j 3 -O rel101-proofs rel111-proofs rel201-proofs

-include mk/mend_proofs.mk

endif
endif
endif
