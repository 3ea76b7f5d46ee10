# top-level testbench runs, in Verilator and in the event simulator

# the event simulator's command comes from tools/tools.mk
SIM_CMD ?=
SIM_RANDOM_START ?=
VERILATOR ?= verilator
BENCH_THREADS ?= 2
BENCH_SEED ?= 1
BENCH_DIR := build/bench

design_value = $(if $(wildcard design.json),$(shell python3 -c 'import json, sys, functools; \
  v = functools.reduce(lambda v, k: v[int(k)] if isinstance(v, list) else (v or {}).get(k), \
  sys.argv[1].split("."), json.load(open("design.json"))); \
  print(" ".join(map(str, v)) if isinstance(v, list) else "" if v is None else v)' $(1)))

BENCH_TOP := $(or $(call design_value,bench.top),klt_tracker_tb)
BENCH_PERIOD := $(or $(call design_value,clocks.0.period_ns),1.111)
# IDCODE that the netlist benches expect; a release with another version gives its own
BENCH_IDCODE ?= 1B7AC001
BENCH_RTL := $(call design_value,files)
BENCH_MODELS := models/ram_fault_pkg.sv $(filter-out models/ram_fault_pkg.sv,$(wildcard models/*.sv)) \
  $(wildcard tb/cells/*.v)
BENCH_OWN := tb/bench_pkg.sv tb/register_master.sv tb/tap_master.sv tb/klt_tracker_tb.sv
BENCH_SOURCES := $(BENCH_MODELS) $(filter-out $(BENCH_MODELS),$(BENCH_RTL)) \
  $(filter-out $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_OWN),$(call design_value,bench.files)) $(BENCH_OWN)
BENCH_BIN := $(BENCH_DIR)/verilator/Vklt_tracker_tb

.PHONY: bench bench-sim bench-always

bench-always:

# the lists are rewritten only when they change, so that Verilator reruns only for new sources
$(BENCH_DIR)/files.f $(BENCH_DIR)/runs.txt: bench-always
	@test -f design.json || { echo "design.json is missing"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_SOURCES) > $(BENCH_DIR)/files.f.new
	@python3 -c 'import json; \
	  print("\n".join((json.load(open("design.json")).get("bench") or {}).get("plusargs") or []))' \
	  > $(BENCH_DIR)/runs.txt.new
	@test -s $(BENCH_DIR)/runs.txt.new || { echo "design.json lists no bench runs"; exit 1; }
	@for f in files.f runs.txt; do \
	  cmp -s $(BENCH_DIR)/$$f.new $(BENCH_DIR)/$$f && rm -f $(BENCH_DIR)/$$f.new || mv -f $(BENCH_DIR)/$$f.new $(BENCH_DIR)/$$f; \
	done

$(BENCH_BIN): $(BENCH_DIR)/files.f $(BENCH_SOURCES)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o Vklt_tracker_tb \
	  -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { grep -A3 '%Error' $(BENCH_DIR)/verilator.log | head -40; exit 1; }

# A run passes when it exits with 0, prints no failure and its last own line is BENCH PASS.
# Runs marked +random_start begin from random register contents.
define bench_runs
	status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$(1)/$$name.log; \
	  extra=""; \
	  case " $$args " in *" +random_start "*) extra="$(2)";; esac; \
	  start=$$(date +%s.%N); \
	  $(3) $$args $$extra +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; rc=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $$log; then \
	    printf '%-40s PASS %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-40s FAIL %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 ' FAIL \|%Error\|^ERROR' $$log)"; \
	    status=1; \
	  fi; \
	  grep -h '^FIGURE' $$log | sed 's/^/    /'; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status
endef

bench: $(BENCH_BIN) $(BENCH_DIR)/runs.txt
	@mkdir -p $(BENCH_DIR)/verilator
	@$(call bench_runs,verilator,+verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED),$(BENCH_BIN))

bench-sim: $(BENCH_DIR)/files.f $(BENCH_DIR)/runs.txt
	@test -n "$(SIM_CMD)" || { echo "SIM_CMD is not set"; exit 1; }
	@mkdir -p $(BENCH_DIR)/sim
	@$(call bench_runs,sim,$(SIM_RANDOM_START),$(SIM_CMD) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) \
	  --timescale 1ns/1ps --seed $(BENCH_SEED))
