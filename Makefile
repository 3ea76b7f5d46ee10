# the flow scripts' platform files (the kit), where the environment does not
# name them; the flow's Tcl reads the same variable
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# tool commands, synthesis and equivalence rules
include tools/tools.mk

# simulation of the RTL and netlists
include mk/sim.mk

# floorplan, power grid and placement
include mk/flow.mk

# scan stitching, clock trees, routing, finishing and views
include mk/backend.mk

# hand-off views for chip integration
include mk/handoff.mk

# reports on the final layout
include mk/reports.mk

# TAP instruction table for the hand-off
include mk/release.mk

# release 1.1, a functional ECO on release 1.0's routed database
include mk/eco1.mk
include tools/eco1.mk

# release 2.0, the 1 GHz grade, built anew from release 1.1's function
include mk/rel2.mk
include tools/rel2.mk

# release 2.1, the 1 GHz grade with its idle clocks gated, spare cells and
# revision bits, built anew from release 2.0's function
include mk/rel21.mk
include tools/rel21.mk

# release 2.2, a metal-only change on release 2.1's layout
include mk/rel22.mk
include tools/rel22.mk

# release 2.3, a metal-only change on release 2.2's layout
include mk/rel23.mk
include tools/rel23.mk

# releases 1.0.1, 1.1.1 and 2.0.1, functional ECOs on the routed databases of
# releases 1.0, 1.1 and 2.0
include mk/mend.mk
include tools/mend.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/klt_tracker.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: test ci lock design-bench early signoff release record model-test unit own-checks equivalence-stitched

test: ci

model-test:
	python3 -m pytest -q model

unit:
	bash tests/unit/datapath/run.sh
	bash tests/unit/solver/run.sh
	bash tests/unit/control/run.sh
	bash tests/unit/test_logic/run.sh
	sh tests/unit/listed/run.sh
	$(PYTHON) scripts/check_pending.py signoff/pending --checks $(OWN_PENDING_CHECKS)

# RTL checks of the sign-off command: testbench, mutants and coverage
design-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/design_bench

# constraints and taps on the stitched, placed layout
early: stitch
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/stitched.def -j 8 --out build/signoff/early

# the stitched netlist, last of the CI flow, proved equal to the RTL
equivalence-stitched: stitch
	$(MAKE) equivalence-layout LAYOUT_NETLIST=$(FLOW_BUILD)/stitched.v

# The flow part follows the release under development, release 2.1: the
# proofs of its RTL patches, synthesis and its equivalence, placement with
# the floorplan's drop run and checks, the early run and the stitched
# netlist's equivalence. Every configuration's lock and design checks run.
ci: model-test unit bench-sim design-bench eco1-lock rel2-lock rel21-lock rel22-lock rel23-lock rel101-lock rel111-lock \
  rel201-lock rel21-proofs rel22-proofs rel23-proofs mend-ci-proofs rel21-synth \
  rel21-equivalence-synth rel21-ci-flow rel21-early rel21-equivalence-stitched

# The keys under which the own checks read their misses in signoff/pending
# (scripts/own_pending.py): each release's own equivalence run, 2.1's
# floorplan check, and the model checks of 2.1, 2.2 and 2.3. make unit fails
# on an own row under none of them.
OWN_PENDING_CHECKS = eco1-equivalence $(foreach mend,rel101 rel111 rel201,$(mend)-equivalence) rel22-equivalence \
  rel23-equivalence $(REL21_FLOORPLAN_KEY) $(REL21_MODEL_KEY) $(REL22_MODEL_KEY) $(REL23_MODEL_KEY)

# own checks on the routed layout
own-checks: backend-checks
	python3 scripts/vt_share.py --max-share 0.32 $(FLOW_BUILD)/final.v
	python3 scripts/check_m7_reservation.py $(FLOW_BUILD)/final.def

# Releases 1.0 and 1.1 stay as released: their final DEF and netlist are held
# to the digests of their release builds.
LAYOUT_DIGESTS := runs/layout_digests.sha256

.PHONY: layout-digests signoff-rel1 signoff-eco1

layout-digests: build/flow/final.v build/eco1/flow/final.v
	@grep -v '^#' $(LAYOUT_DIGESTS) | sha256sum -c - | tee build/layout_digests.txt
	@echo "layout digests: releases 1.0 and 1.1 rebuilt equal to their release builds" | tee -a build/layout_digests.txt

# Every release, one sign-off run at a time: 1.0, the ECO of release 1.1 on
# its database, the mends 1.0.1 and 1.1.1, release 2.0 and its mend 2.0.1,
# release 2.1, then the metal-only changes 2.2 and 2.3, each sign-off run
# followed by the release's own checks. A failed step does not stop the later
# ones; build/signoff_steps/summary.txt gives each step's outcome, each
# sign-off verdict and the own checks' misses that signoff/pending lists, and
# the target fails if any step failed. Each target can also run alone.
SIGNOFF_ALL_STEPS := signoff-rel1 signoff-eco1 rel101-signoff rel101-checks rel111-signoff rel111-checks \
  rel2-signoff rel2-checks rel201-signoff rel201-checks rel21-signoff rel21-checks rel22-signoff rel22-checks \
  rel23-signoff rel23-checks
SIGNOFF_STEPS := $(SIGNOFF_ALL_STEPS)

signoff:
	+@MAKE="$(MAKE)" PENDING_CHECKS="$(OWN_PENDING_CHECKS)" ALL_STEPS="$(SIGNOFF_ALL_STEPS)" bash scripts/signoff_steps.sh build/signoff_steps $(SIGNOFF_STEPS)

signoff-rel1: backend own-checks
	$(MAKE) layout-digests
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco1:
	$(MAKE) layout-digests
	$(MAKE) eco1-signoff

# A release is the same run with the release bars. Its record check holds the
# figures to runs/signoff.csv, which a run of its own renews with --record.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record
