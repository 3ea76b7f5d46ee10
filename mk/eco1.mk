# release 1.1: memory test from the register port, a functional ECO on the
# routed database of release 1.0, in build folders of its own
# Synthesis and equivalence of the patched copy are in tools/eco1.mk. The
# checks and hand-off of release 1.0 run on the ECO's layout in a nested make
# that sets ECO1_NESTED and reads neither file.

ifndef ECO1_NESTED

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_BACKEND := $(ECO1_DIR)/backend
ECO1_HANDOFF := $(ECO1_DIR)/handoff
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_PATCHES := eco/rtl.patch eco/tb.patch
ECO1_FILES := $(addprefix $(ECO1_SRC)/,$(DESIGN_FILES))
ECO1_NETLIST := $(ECO1_SYNTH)/$(DESIGN_TOP).v
ECO1_CONFIG := signoff/klt_tracker_eco1.toml
ECO1_VIEWS := views/eco1

# the modules that the patch changes, by module for synthesis and by
# instance for the layout
ECO1_MODULES := register_port memory_bist jtag_tap
ECO1_INSTANCES := u_regs u_bist u_tap

# start: release 1.0 after its own timing ECO and before fill
ECO1_START := build/flow/eco.odb

ECO1_ENV = FLOW_BUILD=$(ECO1_FLOW) FLOW_NETLIST=$(ECO1_NETLIST) FLOW_SDC=$(FLOW_SDC)
ECO1_LAYOUT := $(addprefix $(ECO1_FLOW)/,final.odb final.def final.v final.spef final.gds reserved_bands.txt)

.PHONY: eco1-sources eco1-synth eco1-plan eco1 eco1-layout eco1-checks eco1-handoff eco1-signoff eco1-frozen \
  eco1-design-bench eco1-views-commit eco1-lock eco1-ir eco1-picture release-eco1 record-eco1

eco1-sources: $(ECO1_DESIGN)
eco1-synth: $(ECO1_NETLIST) $(ECO1_SYNTH_PATCHED)
eco1-plan: $(ECO1_FLOW)/plan.tcl
eco1: $(ECO1_FLOW)/eco.odb
eco1-layout: $(ECO1_LAYOUT)

# patched copy of rtl/, tb/ and design.json
$(ECO1_DIR)/sources.stamp: backend-force
	$(call backend_stamp,$@,$(ECO1_PATCHES) design.json $(DESIGN_FILES) $(wildcard tb/*.sv) scripts/eco_design.py,patch -p1)

$(ECO1_DESIGN): $(ECO1_DIR)/sources.stamp
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb design.json $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SRC) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; done
	$(PYTHON) scripts/eco_design.py --source $(ECO1_SRC) --output $@

$(ECO1_FILES): $(ECO1_DESIGN)

# the start layout's netlist and the patch plan
$(ECO1_FLOW)/start.v: $(ECO1_START) flow/eco1_start.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D)
	@ECO_START=$(ECO1_START) ECO_START_NETLIST=$@ $(ECO1_ENV) $(PNR) flow/eco1_start.tcl > $(ECO1_FLOW)/start.log 2>&1 \
	  || { tail -n 20 $(ECO1_FLOW)/start.log; rm -f $@; exit 1; }

$(ECO1_FLOW)/plan.tcl: $(ECO1_FLOW)/start.v $(ECO1_NETLIST) scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --start $(ECO1_FLOW)/start.v --patched $(ECO1_NETLIST) \
	  --liberty $(SLOW_LIBS) --macro-lef $(MACRO_LEFS) --hold-port scan_en --ignore-output 'scan_out*' \
	  --changed-module $(ECO1_INSTANCES) --timeout-ms 60000 --plan $@.new --report $(ECO1_FLOW)/plan.txt \
	  2> $(ECO1_FLOW)/plan.log || { tail -n 20 $(ECO1_FLOW)/plan.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@

# the plan's report comes with it
$(ECO1_FLOW)/plan.txt: $(ECO1_FLOW)/plan.tcl

# files.synth of the ECO's sign-off: release 1.0's synthesized netlist with the
# same patch, since a whole resynthesis restructures unchanged arithmetic
# (350 registers of the lanes were left undecided by equivalence)
ECO1_SYNTH_PATCHED := $(ECO1_SYNTH)/klt_tracker_patched.v

$(ECO1_SYNTH)/plan.tcl: $(SYNTH_DIR)/$(DESIGN_TOP).v $(ECO1_NETLIST) scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --start $(SYNTH_DIR)/$(DESIGN_TOP).v --patched $(ECO1_NETLIST) \
	  --liberty $(SLOW_LIBS) --macro-lef $(MACRO_LEFS) --ignore-output 'scan_out*' \
	  --changed-module $(ECO1_INSTANCES) --timeout-ms 60000 --plan $@.new --report $(ECO1_SYNTH)/plan.txt \
	  2> $(ECO1_SYNTH)/plan.log > /dev/null || { tail -n 20 $(ECO1_SYNTH)/plan.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@

$(ECO1_SYNTH_PATCHED): $(ECO1_SYNTH)/plan.tcl $(SYNTH_DIR)/$(DESIGN_TOP).v flow/eco1_netlist.tcl flow/eco1_patch.tcl
	@ECO_PLAN=$< ECO_NETLIST_START=$(SYNTH_DIR)/$(DESIGN_TOP).v ECO_NETLIST_OUT=$@.new $(ECO1_ENV) \
	  $(PNR) flow/eco1_netlist.tcl > $(ECO1_SYNTH)/patched.log 2>&1 || { tail -n 20 $(ECO1_SYNTH)/patched.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@grep "^eco1:" $(ECO1_SYNTH)/patched.log

# the ECO stage, then fill and the layout's files as release 1.0 writes them
$(ECO1_FLOW)/eco1.stamp: backend-force $(ECO1_FLOW)/plan.tcl
	$(call backend_stamp,$@,flow/eco1.tcl flow/eco1_patch.tcl $(BACKEND_SCENES) $(ECO1_FLOW)/plan.tcl $(ECO1_START),$(PNR))
$(ECO1_FLOW)/finish.stamp: backend-force $(ECO1_FLOW)/eco.odb
	$(call backend_stamp,$@,flow/finish.tcl $(BACKEND_COMMON) $(ECO1_FLOW)/eco.odb,$(PNR))
$(ECO1_FLOW)/gds.stamp: backend-force $(ECO1_FLOW)/final.odb
	$(call backend_stamp,$@,flow/merge_gds.py $(ECO1_FLOW)/final.def $(CELL_GDS),$(KLAYOUT))

$(ECO1_FLOW)/eco.odb: $(ECO1_FLOW)/eco1.stamp
	@echo "eco1: layout"
	@$(ECO1_ENV) ECO_START=$(ECO1_START) ECO_PLAN=$(ECO1_FLOW)/plan.tcl $(PNR) flow/eco1.tcl > $(ECO1_FLOW)/eco1.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(ECO1_FLOW)/eco1.log; echo "eco1: layout failed, see $(ECO1_FLOW)/eco1.log"; exit 1; }
	@cat $(ECO1_FLOW)/eco1.rpt

$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/finish.stamp
	@echo "eco1: finish"
	@$(ECO1_ENV) $(PNR) flow/finish.tcl > $(ECO1_FLOW)/finish.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(ECO1_FLOW)/finish.log; exit 1; }
$(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.v $(ECO1_FLOW)/final.spef: $(ECO1_FLOW)/final.odb

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/gds.stamp
	@echo "eco1: gds"
	@$(KLAYOUT) -zz -rd layout_def=$(ECO1_FLOW)/final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cell_gds="$(CELL_GDS)" -rd empty_cells='fakeram.*' \
	  -r flow/merge_gds.py > $(ECO1_FLOW)/gds.log 2>&1 \
	  || { rm -f $@; grep -v "No mapping" $(ECO1_FLOW)/gds.log | tail -n 20; exit 1; }

# the floorplan is release 1.0's
$(ECO1_FLOW)/reserved_bands.txt: $(FLOW_BUILD)/reserved_bands.txt
	@mkdir -p $(@D)
	cp -f $< $@

# release 1.0's checks and hand-off, run on the ECO's layout in its folders
# The nested make must not rebuild the layout by release 1.0's rules, so the
# layout's own prerequisites there are held old with -o. Holding the layout
# files themselves old would hide a new layout from every view made from it.
ECO1_HELD := $(addprefix $(ECO1_FLOW)/,finish.stamp gds.stamp floorplan.odb)
ECO1_SUBMAKE = $(MAKE) --no-print-directory ECO1_NESTED=1 FLOW_BUILD=$(ECO1_FLOW) FLOW_NETLIST=$(ECO1_NETLIST) \
  BACKEND_BUILD=$(ECO1_BACKEND) HANDOFF_DIR=$(ECO1_HANDOFF) HANDOFF_BUILD=$(ECO1_HANDOFF) TAP_TABLE_RTL=$(ECO1_SRC)/rtl \
  TAP_BIST_TABLE=$(ECO1_HANDOFF)/tap_instructions.rst \
  HANDOFF_MODEL_SCRIPT=flow/handoff_model_eco1.tcl HANDOFF_SDC_SCRIPT=scripts/handoff_sdc_eco1.py \
  HANDOFF_CHECK_SCRIPT=scripts/check_timing_models_eco1.tcl $(addprefix -o ,$(ECO1_HELD))

eco1-checks: eco1-handoff $(ECO1_BACKEND)/reg_bist_sim.txt $(ECO1_FLOW)/hold_buffer_area.txt $(ECO1_FLOW)/eco1_summary.txt
	$(ECO1_SUBMAKE) chain-report clock-report scan-shift-sim reset-sim tap-bist-sim
	$(PYTHON) scripts/vt_share.py --max-share 0.32 $(ECO1_FLOW)/final.v
	$(PYTHON) scripts/check_m7_reservation.py $(ECO1_FLOW)/final.def
	$(PYTHON) scripts/compare_lef.py views/klt_tracker.lef $(ECO1_HANDOFF)/klt_tracker.lef
	$(PYTHON) scripts/listed_miss.py --pending signoff/pending --key eco1-equivalence -- \
	  $(MAKE) --no-print-directory eco1-equivalence

# static drop of the ECO's layout on both workloads at every offset of the
# bump array, as release 1.0's own checks compute it
eco1-ir: $(ECO1_LAYOUT)
	$(ECO1_SUBMAKE) ir-bist ir-tracking
	@cat $(ECO1_FLOW)/ir_bist.rpt $(ECO1_FLOW)/ir_tracking.rpt

# the ECO's layout with its new cells drawn over release 1.0's units
eco1-picture: doc/images/klt_tracker_eco1.png

doc/images/klt_tracker_eco1.png: $(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.v $(ECO1_FLOW)/reserved_bands.txt \
  scripts/floorplan_picture.py scripts/png_note.py
	@mkdir -p $(ECO1_BACKEND)
	$(PYTHON) scripts/floorplan_picture.py --def $(ECO1_FLOW)/final.def --netlist $(ECO1_FLOW)/final.v \
	  --bands $(ECO1_FLOW)/reserved_bands.txt --lef $(CELL_LEFS) $(MACRO_LEFS) --png $@ \
	  --highlight eco1_ --highlight-label "release 1.1 ECO (eco1_*)" \
	  --note "generated by make eco1-picture (scripts/floorplan_picture.py) from $(ECO1_FLOW)/final.def" \
	  > $(ECO1_BACKEND)/picture.log 2>&1 || { cat $(ECO1_BACKEND)/picture.log; rm -f $@; exit 1; }
	@cat $(ECO1_BACKEND)/picture.log

$(ECO1_HANDOFF)/tap_instructions.rst: $(ECO1_DESIGN)
	$(ECO1_SUBMAKE) tap-table

eco1-handoff: $(ECO1_LAYOUT) $(ECO1_HANDOFF)/tap_instructions.rst
	$(ECO1_SUBMAKE) handoff

$(ECO1_FLOW)/hold_buffer_area.txt: $(ECO1_FLOW)/final.def scripts/hold_buffer_area.py
	$(PYTHON) scripts/hold_buffer_area.py $< --prefix eco1_ --lef $(CELL_LEFS) $(MACRO_LEFS) --output $@.new \
	  || { rm -f $@.new; exit 1; }
	@mv -f $@.new $@

# cells added and removed, against the cones that the plan found
$(ECO1_FLOW)/eco1_summary.txt: $(ECO1_FLOW)/eco.odb $(ECO1_FLOW)/plan.txt
	{ cat $(ECO1_FLOW)/plan.txt; head -n 5 $(ECO1_FLOW)/eco1_changes.rpt; } > $@
	@cat $@

# BIST started from the register port on the final netlist, with a planted
# fault read back through the registers
$(ECO1_BACKEND)/reg_bist_sim.txt: $(ECO1_FLOW)/final.v scripts/reg_bist_sim.py scripts/reg_bist_tb.sv scripts/gate_models.py \
  $(RAM_MODELS) tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/reg_bist_sim.py --netlist $< --work $(ECO1_BACKEND)/reg_bist --liberty $(SLOW_LIBS) \
	  --models $(RAM_MODELS) --cells tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v \
	  --verilator "$(VERILATOR)" --yosys "$(YOSYS)" --threads $(SIM_THREADS) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

# the [frozen] table and cell-count goals of the ECO's configuration,
# generated from the stage's record and committed
eco1-frozen: $(ECO1_FLOW)/eco.odb
	$(PYTHON) scripts/eco_frozen.py --changes $(ECO1_FLOW)/eco1_changes.rpt --plan $(ECO1_FLOW)/plan.txt \
	  --start build/flow/eco.def --output signoff/klt_tracker_eco1.frozen.toml

# committed views of release 1.1
eco1-views-commit: eco1-handoff
	@mkdir -p $(ECO1_VIEWS)
	cp -f $(addprefix $(ECO1_HANDOFF)/,klt_tracker.lef klt_tracker_*.lib klt_tracker_*.sdc scan_chains.txt tap_instructions.rst) \
	  $(ECO1_VIEWS)/
	@echo "$(ECO1_VIEWS) renewed from $(ECO1_HANDOFF); commit it with the layout it comes from"

# sign-off of release 1.1
eco1-design-bench: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench -j 8 --out build/signoff/eco1_design_bench

# In CI the lock is not applicable and a run must judge something, so the
# design check of the patched copy runs with it.
eco1-lock: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design -j 4 --out build/signoff/eco1_lock

# The ECO's run takes the flags of 1.0's unless ECO1_SIGNOFF_FLAGS says
# otherwise: 'make signoff ECO1_SIGNOFF_FLAGS=--record' rebuilds both releases
# and records only the ECO's figures.
ECO1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

eco1-signoff: eco1-checks eco1-handoff $(ECO1_NETLIST) $(ECO1_SYNTH_PATCHED)
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(ECO1_SIGNOFF_FLAGS)

release-eco1:
	$(MAKE) eco1-signoff ECO1_SIGNOFF_FLAGS=--release

record-eco1:
	$(MAKE) eco1-signoff ECO1_SIGNOFF_FLAGS=--record

endif

# releases 1.0 and 1.1 against the phase of tck
# Runs armed at the TAP and at the register port meet a core reset at offsets
# around their end, and the locked bench's bist_resets runs in a copy whose tck
# steps at each run's start. Release 1.1 with release 2.0's delayed done must
# never copy a run that a reset before its end abandoned.
TCK_PHASE_DIR ?= build/tck_phase
TCK_PHASE_SIM = $(PYTHON) scripts/tck_phase_sim.py --simulator "$(SIM_CMD)" --period $(BENCH_PERIOD)

.PHONY: eco1-tck-phase
eco1-tck-phase:
	$(TCK_PHASE_SIM) --release 1.0 --work $(TCK_PHASE_DIR)/release10 --expect window
	$(TCK_PHASE_SIM) --release 1.1 --work $(TCK_PHASE_DIR)/release11 --expect window --bench-steps 20 \
	  --verilator "$(VERILATOR)"
	$(TCK_PHASE_SIM) --release 1.1 --source register --work $(TCK_PHASE_DIR)/release11_register --expect window
	$(TCK_PHASE_SIM) --release 1.1 --patch release2/tap_done.patch --work $(TCK_PHASE_DIR)/tap_done \
	  --expect never --bench-steps 20
