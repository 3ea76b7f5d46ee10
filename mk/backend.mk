# layout from the placed design to GDS and hand-off views, and the checks on it
# PNR and OPENROAD come from tools/tools.mk: PNR runs a Tcl script in the
# place-and-route tool and exits, OPENROAD does the same in OpenROAD.
# SIM_CMD runs the event simulator.

PNR ?= $(error PNR is not set; include tools/tools.mk)
OPENROAD ?= $(error OPENROAD is not set; include tools/tools.mk)
KLAYOUT ?= klayout
VERILATOR ?= verilator
YOSYS ?= yosys
PYTHON ?= python3

FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/klt_tracker.v
FLOW_SDC ?= constraints/func.sdc
FLOW_SETTINGS ?=
BACKEND_BUILD ?= build/backend
SIM_THREADS ?= 4

BACKEND_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_SETTINGS="$(FLOW_SETTINGS)"
BACKEND_SDC = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc)
BACKEND_COMMON = flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS)
BACKEND_SCENES = $(BACKEND_COMMON) flow/scenes.tcl $(BACKEND_SDC)

PLATFORM = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLOW_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
RAM_MODELS = models/ram_fault_pkg.sv models/fakeram_256x64.sv models/fakeram7_256x32.sv
VIEW_CORNERS = slow typical fast

STITCH_INPUTS = flow/scan_stitch.tcl $(BACKEND_COMMON) $(BACKEND_SDC) $(FLOW_BUILD)/placed.odb
CTS_INPUTS = flow/cts.tcl $(BACKEND_SCENES) $(FLOW_BUILD)/stitched.odb
ROUTE_INPUTS = flow/route.tcl $(BACKEND_SCENES) $(FLOW_BUILD)/cts.odb
ECO_INPUTS = flow/eco.tcl $(BACKEND_SCENES) $(FLOW_BUILD)/routed.odb
FINISH_INPUTS = flow/finish.tcl $(BACKEND_COMMON) $(FLOW_BUILD)/eco.odb
GDS_INPUTS = flow/merge_gds.py $(FLOW_BUILD)/final.def
VIEW_INPUTS = flow/finish.tcl $(BACKEND_COMMON) $(BACKEND_SDC) $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef

.PHONY: stitch cts route eco finish views backend backend-checks chain-report clock-report \
  hold-buffer-area scan-shift-sim reset-sim tap-bist-sim bist-activity tracking-activity tracking-power ir-bist ir-tracking \
  layout-picture backend-force

stitch: $(FLOW_BUILD)/stitched.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/routed.odb
eco: $(FLOW_BUILD)/eco.odb
finish: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/klt_tracker_$(corner).lib)
backend: finish views
backend-checks: chain-report clock-report hold-buffer-area scan-shift-sim reset-sim tap-bist-sim ir-bist ir-tracking

# input stamps
# A stamp holds the hash of a stage's inputs and of its command line, and is
# rewritten only when that hash changes, so a stage reruns only then.
define backend_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# one stage, keeping its log and showing its end on failure
define backend_stage
	@echo "backend: $(1)"
	@$(BACKEND_ENV) $(2) $(PNR) flow/$(1).tcl > $(3) 2>&1 \
	  || { rm -f $@; tail -n 30 $(3); echo "backend: $(1) failed, see $(3)"; exit 1; }
endef

backend-force:

.PRECIOUS: $(FLOW_BUILD)/view_%.stamp

$(FLOW_BUILD)/stitch.stamp: backend-force $(FLOW_BUILD)/placed.odb
	$(call backend_stamp,$@,$(STITCH_INPUTS),$(PNR))
$(FLOW_BUILD)/cts.stamp: backend-force $(FLOW_BUILD)/stitched.odb
	$(call backend_stamp,$@,$(CTS_INPUTS),$(PNR))
$(FLOW_BUILD)/route.stamp: backend-force $(FLOW_BUILD)/cts.odb
	$(call backend_stamp,$@,$(ROUTE_INPUTS),$(PNR))
$(FLOW_BUILD)/eco.stamp: backend-force $(FLOW_BUILD)/routed.odb
	$(call backend_stamp,$@,$(ECO_INPUTS),$(PNR))
# A release whose final database comes from a stage of its own (2.2's ECO)
# sets FLOW_FINAL_GIVEN, and its views then follow that database's date.
ifndef FLOW_FINAL_GIVEN
$(FLOW_BUILD)/finish.stamp: backend-force $(FLOW_BUILD)/eco.odb
	$(call backend_stamp,$@,$(FINISH_INPUTS),$(PNR))
endif
$(FLOW_BUILD)/gds.stamp: backend-force $(FLOW_BUILD)/final.odb
	$(call backend_stamp,$@,$(GDS_INPUTS) $(CELL_GDS),$(KLAYOUT))
$(FLOW_BUILD)/view_%.stamp: backend-force $(FLOW_BUILD)/final.odb
	$(call backend_stamp,$@,$(VIEW_INPUTS),$(PNR) $*)

$(FLOW_BUILD)/stitched.odb: $(FLOW_BUILD)/stitch.stamp
	$(call backend_stage,scan_stitch,,$(FLOW_BUILD)/scan_stitch.log)
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp
	$(call backend_stage,cts,,$(FLOW_BUILD)/cts.log)
$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/route.stamp
	$(call backend_stage,route,,$(FLOW_BUILD)/route.log)
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.stamp
	$(call backend_stage,eco,,$(FLOW_BUILD)/eco.log)
ifndef FLOW_FINAL_GIVEN
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/finish.stamp
	$(call backend_stage,finish,,$(FLOW_BUILD)/finish.log)
endif
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/klt_tracker.lef: $(FLOW_BUILD)/final.odb

# timing views, one corner a session
$(FLOW_BUILD)/klt_tracker_%.lib: $(FLOW_BUILD)/view_%.stamp
	$(call backend_stage,finish,VIEW_CORNER=$*,$(FLOW_BUILD)/view_$*.log)

# GDS: the routed DEF with the cells' own layouts, by the platform's layer map
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.stamp
	@echo "backend: gds"
	@$(KLAYOUT) -zz -rd layout_def=$(FLOW_BUILD)/final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cell_gds="$(CELL_GDS)" -rd empty_cells='fakeram.*' \
	  -r flow/merge_gds.py > $(FLOW_BUILD)/gds.log 2>&1 \
	  || { rm -f $@; grep -v "No mapping" $(FLOW_BUILD)/gds.log | tail -n 20; exit 1; }

# README pictures: the floorplan with cells coloured by unit, and the routed layout
LAYOUT_IMAGES = doc/images
layout-picture: $(LAYOUT_IMAGES)/klt_tracker_floorplan.png $(LAYOUT_IMAGES)/klt_tracker_routed.png

$(BACKEND_BUILD)/klt_tracker_final.png: $(FLOW_BUILD)/final.def scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=480 \
	  $(BACKEND_ENV) $(OPENROAD) scripts/picture.tcl > $(BACKEND_BUILD)/picture.log 2>&1

$(LAYOUT_IMAGES)/klt_tracker_routed.png: $(BACKEND_BUILD)/klt_tracker_final.png scripts/png_note.py
	$(PYTHON) scripts/png_note.py $< $@ \
	  "generated by make layout-picture (scripts/picture.tcl) from $(FLOW_BUILD)/final.def"

$(LAYOUT_IMAGES)/klt_tracker_floorplan.png: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v \
  $(FLOW_BUILD)/reserved_bands.txt scripts/floorplan_picture.py scripts/png_note.py
	@mkdir -p $(BACKEND_BUILD)
	$(PYTHON) scripts/floorplan_picture.py --def $(FLOW_BUILD)/final.def --netlist $(FLOW_BUILD)/final.v \
	  --bands $(FLOW_BUILD)/reserved_bands.txt --lef $(CELL_LEFS) $(MACRO_LEFS) --png $@ \
	  --note "generated by make layout-picture (scripts/floorplan_picture.py) from $(FLOW_BUILD)/final.def" \
	  > $(BACKEND_BUILD)/floorplan_picture.log 2>&1 || { cat $(BACKEND_BUILD)/floorplan_picture.log; rm -f $@; exit 1; }
	@cat $(BACKEND_BUILD)/floorplan_picture.log

# the project's own checks on the final layout
chain-report: $(FLOW_BUILD)/scan_chains.txt
clock-report: $(FLOW_BUILD)/clock_report.txt
hold-buffer-area: $(FLOW_BUILD)/hold_buffer_area.txt
scan-shift-sim: $(BACKEND_BUILD)/scan_shift_sim.txt
reset-sim: $(BACKEND_BUILD)/reset_sim.txt
tap-bist-sim: $(BACKEND_BUILD)/tap_bist_sim.txt
bist-activity: $(BACKEND_BUILD)/bist_activity/window.txt
tracking-activity: $(BACKEND_BUILD)/tracking_activity/window.txt
tracking-power: $(FLOW_BUILD)/tracking_power.rpt
ir-tracking: $(FLOW_BUILD)/ir_tracking.rpt
ir-bist: $(FLOW_BUILD)/ir_bist.rpt

$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/final.def scripts/chain_report.tcl $(BACKEND_SDC)
	$(BACKEND_ENV) CHAIN_DEF=$< CHAIN_FILE=$@.new $(PNR) scripts/chain_report.tcl > $(FLOW_BUILD)/chain_report.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/chain_report.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@grep "^chains:" $(FLOW_BUILD)/chain_report.log

$(FLOW_BUILD)/clock_report.txt: $(FLOW_BUILD)/final.def scripts/clock_report.tcl $(BACKEND_SDC)
	$(BACKEND_ENV) CLOCK_DEF=$< CLOCK_FILE=$@.new $(PNR) scripts/clock_report.tcl > $(FLOW_BUILD)/clock_report.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/clock_report.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(FLOW_BUILD)/hold_buffer_area.txt: $(FLOW_BUILD)/final.def scripts/hold_buffer_area.py
	$(PYTHON) scripts/hold_buffer_area.py $< --lef $(CELL_LEFS) $(MACRO_LEFS) --output $@.new \
	  || { rm -f $@.new; exit 1; }
	@mv -f $@.new $@

$(BACKEND_BUILD)/scan_shift_sim.txt: $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt scripts/scan_shift_sim.py \
  scripts/gate_models.py scripts/scan_shift_tb.sv $(RAM_MODELS) tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $< --chains $(FLOW_BUILD)/scan_chains.txt \
	  --work $(BACKEND_BUILD)/scan_shift --liberty $(SLOW_LIBS) --models $(RAM_MODELS) \
	  --cells tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v \
	  --verilator "$(VERILATOR)" --yosys "$(YOSYS)" --threads $(SIM_THREADS) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(BACKEND_BUILD)/reset_sim.txt: $(FLOW_BUILD)/final.v scripts/reset_sim.py scripts/reset_tb.sv $(RAM_MODELS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/reset_sim.py --netlist $< --work $(BACKEND_BUILD)/reset --cell-models $(PLATFORM)/verilog/stdcell \
	  --models $(RAM_MODELS) --simulator "$(SIM_CMD)" > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

# TAP and BIST on the final netlist, held to the hand-off's TAP table
# (another release's checks name the table of its own hand-off folder)
TAP_BIST_TABLE ?= build/handoff/tap_instructions.rst
$(BACKEND_BUILD)/tap_bist_sim.txt: $(FLOW_BUILD)/final.v $(TAP_BIST_TABLE) scripts/tap_bist_sim.py \
  scripts/gate_models.py scripts/tap_bist_tb.sv $(RAM_MODELS) tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/tap_bist_sim.py --netlist $< --table $(TAP_BIST_TABLE) \
	  --work $(BACKEND_BUILD)/tap_bist --liberty $(SLOW_LIBS) --models $(RAM_MODELS) \
	  --cells tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v \
	  --verilator "$(VERILATOR)" --yosys "$(YOSYS)" --threads $(SIM_THREADS) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

# static drop on the BIST workload: a BIST run on the final netlist gives the
# activity, and the macros get the requirements' figures as in sign-off
$(BACKEND_BUILD)/bist_activity/window.txt: $(FLOW_BUILD)/final.v scripts/bist_activity_sim.py scripts/gate_models.py \
  scripts/bist_power_tb.sv $(RAM_MODELS) tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) scripts/bist_activity_sim.py --netlist $< --work $(@D) --liberty $(SLOW_LIBS) --models $(RAM_MODELS) \
	  --period-ns $(BENCH_PERIOD) --idcode $(BENCH_IDCODE) \
	  --cells tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/DLLx1_ASAP7_75t_R.v \
	  --verilator "$(VERILATOR)" --yosys "$(YOSYS)" --threads 4

# activity of the full-rate tracking workload over the testbench's own power
# window, from the top-level testbench run on the final netlist
TRACKING_BENCH = $(filter-out $(BENCH_MODELS) $(BENCH_RTL),$(BENCH_SOURCES))

$(BACKEND_BUILD)/tracking_activity/window.txt: $(FLOW_BUILD)/final.v scripts/tracking_activity_sim.py \
  scripts/gate_models.py scripts/dump_window_main.cpp $(TRACKING_BENCH) $(RAM_MODELS) $(wildcard tb/cells/*.v) design.json
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) scripts/tracking_activity_sim.py --netlist $< --work $(@D) --liberty $(SLOW_LIBS) --models $(RAM_MODELS) \
	  --cells $(wildcard tb/cells/*.v) --bench $(TRACKING_BENCH) --top $(BENCH_TOP) --period-ns $(BENCH_PERIOD) \
	  --verilator "$(VERILATOR)" --yosys "$(YOSYS)" --threads 4

$(FLOW_BUILD)/tracking_power.rpt: $(BACKEND_BUILD)/tracking_activity/window.txt $(FLOW_BUILD)/final.odb \
  $(FLOW_BUILD)/final.spef scripts/tracking_power.tcl $(BACKEND_COMMON) $(BACKEND_SDC)
	$(BACKEND_ENV) POWER_DUMP=$(BACKEND_BUILD)/tracking_activity/tracking_power.vcd POWER_WINDOW=$< POWER_REPORT=$@.new \
	  $(PNR) scripts/tracking_power.tcl > $(FLOW_BUILD)/tracking_power.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/tracking_power.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(FLOW_BUILD)/ir_bist.rpt: $(BACKEND_BUILD)/bist_activity/window.txt $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef \
  scripts/ir_workload.tcl $(BACKEND_COMMON) $(BACKEND_SDC)
	$(BACKEND_ENV) IR_DUMP=$(BACKEND_BUILD)/bist_activity/bist_power.vcd IR_WINDOW=$< IR_SCOPE=bist_power_tb/dut \
	  IR_SDC=$(dir $(FLOW_SDC))bist.sdc IR_LABEL=BIST IR_STEM=ir_bist IR_REPORT=$@.new IR_TABLE=$(FLOW_BUILD)/ir_bist_offsets.csv \
	  $(PNR) scripts/ir_workload.tcl > $(FLOW_BUILD)/ir_bist.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/ir_bist.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@

# static drop on the tracking workload at every offset of the bump array;
# sign-off judges the required offset on its own run of the same workload
$(FLOW_BUILD)/ir_tracking.rpt: $(BACKEND_BUILD)/tracking_activity/window.txt $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef \
  scripts/ir_workload.tcl $(BACKEND_COMMON) $(BACKEND_SDC)
	$(BACKEND_ENV) IR_DUMP=$(BACKEND_BUILD)/tracking_activity/tracking_power.vcd IR_WINDOW=$< IR_SCOPE=klt_tracker_tb/dut \
	  IR_SDC=$(FLOW_SDC) IR_LABEL=tracking IR_STEM=ir_tracking IR_REPORT=$@.new IR_TABLE=$(FLOW_BUILD)/ir_tracking_offsets.csv \
	  $(PNR) scripts/ir_workload.tcl > $(FLOW_BUILD)/ir_tracking.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/ir_tracking.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
