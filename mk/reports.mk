# reports on the final layout

PNR ?= $(error PNR is not set; include tools/tools.mk)
PNR_TIMING_SETTINGS ?=
PYTHON ?= python3
FLOW_BUILD ?= build/flow
REPORTS_BUILD ?= build/reports

# timing paths
# One session for each mode and corner: setup at the slow corner, hold at the
# fast one. Sessions run side by side, TIMING_PATHS_JOBS at a time.
TIMING_MODES ?= func shift capture bist tap
TIMING_PATHS_SPEF ?= $(FLOW_BUILD)/final.spef
TIMING_PATHS_COUNT ?= 100
TIMING_PATHS_JOBS ?= 2
TIMING_PATHS_THREADS ?= 2
TIMING_PATHS_DIR = $(REPORTS_BUILD)/timing_paths
# the last whole sign-off run, for its figures and its own parasitics
SIGNOFF_RUN ?= build/signoff/klt_tracker
TIMING_PATHS_NOTES ?=
TIMING_PATHS_INPUTS = scripts/timing_paths.tcl scripts/timing_paths.py flow/common.tcl flow/settings.tcl \
  $(wildcard constraints/*.sdc) $(PNR_TIMING_SETTINGS) $(FLOW_BUILD)/final.odb $(TIMING_PATHS_SPEF) \
  $(wildcard $(SIGNOFF_RUN)/report.json) $(TIMING_PATHS_NOTES)

signoff_spef = $(wildcard $(SIGNOFF_RUN)/parasitics/$(1).spef)
timing_sessions = $(foreach mode,$(TIMING_MODES), \
  "$(mode) slow $(TIMING_PATHS_SPEF) $(TIMING_PATHS_COUNT) $(TIMING_PATHS_DIR)/$(mode)_slow" \
  "$(mode) fast $(TIMING_PATHS_SPEF) $(TIMING_PATHS_COUNT) $(TIMING_PATHS_DIR)/$(mode)_fast" \
  $(if $(call signoff_spef,SS),"$(mode) slow $(call signoff_spef,SS) 1 $(TIMING_PATHS_DIR)/signoff_parasitics/$(mode)_slow") \
  $(if $(call signoff_spef,FF),"$(mode) fast $(call signoff_spef,FF) 1 $(TIMING_PATHS_DIR)/signoff_parasitics/$(mode)_fast"))

.PHONY: timing-paths

timing-paths: $(REPORTS_BUILD)/timing_paths.rst

$(REPORTS_BUILD)/timing_paths.rst: $(TIMING_PATHS_INPUTS)
	@rm -rf $(TIMING_PATHS_DIR)
	@mkdir -p $(TIMING_PATHS_DIR)/signoff_parasitics
	@printf '%s\n' $(timing_sessions) | xargs -P $(TIMING_PATHS_JOBS) -L 1 sh -c \
	  'echo "timing paths: $$0 $$1 $$(basename $$2)"; \
	   FLOW_BUILD=$(FLOW_BUILD) PATHS_MODE=$$0 PATHS_CORNER=$$1 PATHS_SPEF=$$2 PATHS_COUNT=$$3 PATHS_REPORT=$$4.rpt \
	   PATHS_THREADS=$(TIMING_PATHS_THREADS) PATHS_SETTINGS=$(PNR_TIMING_SETTINGS) $(PNR) scripts/timing_paths.tcl > $$4.log 2>&1 \
	   || { tail -n 5 $$4.log; echo "timing paths: $$0 $$1 failed, see $$4.log"; exit 255; }'
	$(PYTHON) scripts/timing_paths.py --reports $(TIMING_PATHS_DIR) --modes $(TIMING_MODES) \
	  --layout $(FLOW_BUILD)/final.odb --spef $(TIMING_PATHS_SPEF) --signoff-run $(SIGNOFF_RUN) \
	  --signoff-figures runs/signoff.csv $(if $(TIMING_PATHS_NOTES),--notes $(TIMING_PATHS_NOTES)) --output $@.new \
	  || { rm -f $@.new; exit 1; }
	@mv -f $@.new $@

# hold buffers on the setup paths from the DMA and descriptor inputs, and on
# the dma_tag decode into the load count
# The session reads the parasitics and port budget registers of sign-off's
# last run, which must have timed this layout, so that its slacks are
# sign-off's.
PORT_HOLD_GROUPS ?= dma=dma_valid dma_data[*] dma_tag[*] dma_last;descriptors=desc_valid desc_data[*]
PORT_HOLD_WATCH ?= dma_tag=dma_tag[*]=u_load.count_q*/D
PORT_HOLD_THREADS ?= 2
PORT_HOLD_REPORT = $(REPORTS_BUILD)/port_hold_paths.txt

.PHONY: port-hold-paths
port-hold-paths: $(PORT_HOLD_REPORT)

$(PORT_HOLD_REPORT): scripts/port_hold_paths.tcl flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS) $(PNR_TIMING_SETTINGS) \
  $(wildcard $(dir $(FLOW_SDC))*.sdc) $(FLOW_BUILD)/final.odb $(wildcard $(SIGNOFF_RUN)/report.json)
	@mkdir -p $(@D)
	$(FLOW_ENV) PORT_HOLD_MODE=func PORT_HOLD_REPORT=$@ PORT_HOLD_GROUPS="$(PORT_HOLD_GROUPS)" \
	  PORT_HOLD_WATCH="$(PORT_HOLD_WATCH)" PORT_HOLD_SIGNOFF=$(SIGNOFF_RUN) PORT_HOLD_SETTINGS=$(PNR_TIMING_SETTINGS) \
	  PORT_HOLD_THREADS=$(PORT_HOLD_THREADS) $(PNR) scripts/port_hold_paths.tcl > $@.log 2>&1 \
	  || { tail -n 5 $@.log; rm -f $@; exit 1; }
	@cat $@

# late core_clk arrival at every clock pin of the final layout at SS, by the
# clock gate nearest above it, with the earliest and latest registers, and
# the hold paths from CLOCK_BRANCH_PORTS to each register they reach. The
# session reads sign-off's SS parasitics, which must be of this layout.
CLOCK_BRANCH_PORTS ?= desc_data[46] desc_data[47]
CLOCK_BRANCH_THREADS ?= 2
CLOCK_BRANCH_REPORT = $(REPORTS_BUILD)/clock_branches.txt

.PHONY: clock-branches
clock-branches: $(CLOCK_BRANCH_REPORT)

$(CLOCK_BRANCH_REPORT): scripts/clock_branches.tcl flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS) \
  $(wildcard $(dir $(FLOW_SDC))*.sdc) $(FLOW_BUILD)/final.odb $(wildcard $(SIGNOFF_RUN)/report.json)
	@mkdir -p $(@D)
	$(FLOW_ENV) CLOCK_BRANCH_REPORT=$@ CLOCK_BRANCH_SIGNOFF=$(SIGNOFF_RUN) CLOCK_BRANCH_PORTS="$(CLOCK_BRANCH_PORTS)" \
	  CLOCK_BRANCH_THREADS=$(CLOCK_BRANCH_THREADS) $(PNR) scripts/clock_branches.tcl > $@.log 2>&1 \
	  || { tail -n 5 $@.log; rm -f $@; exit 1; }
	@sed -n '3p;/^registers alone/p' $@
