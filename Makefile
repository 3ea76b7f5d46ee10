# tool commands, synthesis and equivalence rules
include tools/tools.mk

# simulation of the RTL and netlists
include mk/sim.mk

# floorplan, power grid and placement
include mk/flow.mk

# scan stitching, clock trees, routing, finishing and views
include mk/backend.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/klt_tracker.toml

.PHONY: test ci lock design-bench early signoff model-test

test: ci

model-test:
	python3 -m pytest -q model

design-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early build/flow/placed.def

ci: model-test design-bench place eqcheck early check-floorplan

signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG)
