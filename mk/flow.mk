# physical flow through placement
# PNR and OPENROAD come from tools/tools.mk: PNR runs a Tcl script in the
# place-and-route tool and exits, OPENROAD does the same in OpenROAD for pictures.

PNR ?= $(error PNR is not set; include tools/tools.mk)
OPENROAD ?= $(error OPENROAD is not set; include tools/tools.mk)

FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/klt_tracker.v
FLOW_SDC ?= constraints/func.sdc
# settings of another release, over flow/settings.tcl
FLOW_SETTINGS ?=

FLOW_SDC_FILES = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc)
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_SETTINGS="$(FLOW_SETTINGS)"
FLOW_COMMON = flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS)

FLOORPLAN_INPUTS = flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST)
SCAN_INPUTS = flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) $(FLOW_BUILD)/floorplan.odb
PDN_INPUTS = flow/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/scan.odb $(FLOW_BUILD)/reserved_bands.txt
IR_INPUTS = flow/ir_floorplan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/pdn.odb
PLACE_INPUTS = flow/place.tcl flow/spares.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) $(FLOW_BUILD)/pdn.odb

.PHONY: floorplan pdn place ir-floorplan check-feed-points check-floorplan picture flow-force

floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/placed.odb
ir-floorplan: $(FLOW_BUILD)/ir_floorplan.rpt

# input stamps
# A stamp holds the hash of a stage's inputs and of the tool's command line.
# It is rewritten only when that hash changes, so a stage reruns only then.
define refresh_stamp
	@mkdir -p $(FLOW_BUILD)
	@{ echo '$(PNR)'; $(PNR) -version 2>&1 || true; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# run one stage, keeping its log and showing its end on failure
define run_stage
	@echo "flow: $(1)"
	@$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_BUILD)/$(1).log 2>&1 \
	  || { rm -f $@; tail -n 30 $(FLOW_BUILD)/$(1).log; echo "flow: $(1) failed, see $(FLOW_BUILD)/$(1).log"; exit 1; }
endef

$(FLOW_BUILD)/floorplan.stamp: flow-force $(FLOW_NETLIST)
	$(call refresh_stamp,$@,$(FLOORPLAN_INPUTS))
$(FLOW_BUILD)/scan.stamp: flow-force $(FLOW_BUILD)/floorplan.odb
	$(call refresh_stamp,$@,$(SCAN_INPUTS))
$(FLOW_BUILD)/pdn.stamp: flow-force $(FLOW_BUILD)/scan.odb
	$(call refresh_stamp,$@,$(PDN_INPUTS))
$(FLOW_BUILD)/ir_floorplan.stamp: flow-force $(FLOW_BUILD)/pdn.odb
	$(call refresh_stamp,$@,$(IR_INPUTS))
$(FLOW_BUILD)/place.stamp: flow-force $(FLOW_BUILD)/pdn.odb
	$(call refresh_stamp,$@,$(PLACE_INPUTS))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(call run_stage,floorplan)
$(FLOW_BUILD)/reserved_bands.txt: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.stamp
	$(call run_stage,scan_swap)
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.stamp
	$(call run_stage,pdn)
$(FLOW_BUILD)/ir_floorplan.rpt: $(FLOW_BUILD)/ir_floorplan.stamp
	$(call run_stage,ir_floorplan)
$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/place.stamp
	$(call run_stage,place)

# sign-off feeds the grid at the floorplan's bump sites
check-feed-points: $(FLOW_BUILD)/ir_floorplan.rpt
	@grep '^sources' signoff/klt_tracker.power.toml > $(FLOW_BUILD)/feed_points_signoff.txt
	@grep '^sources' $(FLOW_BUILD)/ir_sources.toml | cmp -s - $(FLOW_BUILD)/feed_points_signoff.txt \
	  || { echo "signoff/klt_tracker.power.toml holds other feed points than $(FLOW_BUILD)/ir_sources.toml"; exit 1; }
	@echo "feed points: signoff/klt_tracker.power.toml matches the floorplan"

# FLOORPLAN_PENDING_KEY names a release's key for the check's misses in the
# pending list (scripts/own_pending.py)
FLOORPLAN_PENDING_KEY ?=
check-floorplan: $(FLOW_BUILD)/placed.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/placed.def --settings flow/settings.tcl $(FLOW_SETTINGS) \
	  $(if $(FLOORPLAN_PENDING_KEY),--pending signoff/pending --key $(FLOORPLAN_PENDING_KEY))

# pictures: the placed layout for the README, the floorplan with its grid, and the drop maps
PICTURES = build/klt_tracker.png $(FLOW_BUILD)/floorplan.png $(FLOW_BUILD)/ir_VDD.png $(FLOW_BUILD)/ir_VSS.png

picture: $(PICTURES)

build/klt_tracker.png: $(FLOW_BUILD)/placed.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/placed.def PICTURE_PNG=$@ PICTURE_WIDTH=480 \
	  $(FLOW_ENV) $(OPENROAD) scripts/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
$(FLOW_BUILD)/floorplan.png: $(FLOW_BUILD)/pdn.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/pdn.def PICTURE_PNG=$@ PICTURE_VIEW=grid \
	  $(FLOW_ENV) $(OPENROAD) scripts/picture.tcl > $(FLOW_BUILD)/picture_floorplan.log 2>&1
$(FLOW_BUILD)/ir_%.png: $(FLOW_BUILD)/ir_floorplan.rpt scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/pdn.def PICTURE_PNG=$@ PICTURE_IR_NET=$* \
	  $(FLOW_ENV) $(OPENROAD) scripts/picture.tcl > $(FLOW_BUILD)/picture_ir_$*.log 2>&1
