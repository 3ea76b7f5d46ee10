SBY ?= sby
PYTHON ?= python3
MEND_PROOFS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
MEND_PROOF_RELEASES := rel101 rel111 rel201
MEND_PROOFS := register_port read_word jtag_tap
MEND_PROOF_JOBS ?= 2
MEND_PROOF_TIMEOUT ?= 1200
MEND_PROOF_SUPPORT := release21/proof/clock_source.v release23/proof/step_flop.v

# releases 1.0, 1.1 and 2.0 as the bases
MEND_PROOF_BASE_PATCHES_101 :=
MEND_PROOF_BASE_PATCHES_111 := eco/rtl.patch
MEND_PROOF_BASE_PATCHES_201 := eco/rtl.patch $(sort $(wildcard release2/*.patch))

.PHONY: mend-proofs mend-proofs-faults $(MEND_PROOF_RELEASES:%=%-proof-copies) $(MEND_PROOF_RELEASES:%=%-proofs) \
  $(MEND_PROOF_RELEASES:%=%-proofs-faults)

# base in base/, mended release in src/
$(MEND_PROOF_RELEASES:%=%-proof-copies): rel%-proof-copies:
	@rm -rf build/rel$*/proof
	@mkdir -p build/rel$*/proof/base
	@cp -r rtl build/rel$*/proof/base/
	@for patch in $(MEND_PROOF_BASE_PATCHES_$*); do \
	  patch -s -p1 -d build/rel$*/proof/base < $$patch || { echo "rel$*-proofs: $$patch does not apply"; exit 1; }; done
	@cp -r build/rel$*/proof/base build/rel$*/proof/src
	@patch -s -p1 -d build/rel$*/proof/src < release$*/rtl.patch \
	  || { echo "rel$*-proofs: release$*/rtl.patch does not apply"; exit 1; }
	@cp release$*/proof/* $(MEND_PROOF_SUPPORT) build/rel$*/proof/

# A proof passes only when every task of its file ends in PASS. A missing
# log, a timeout or an undecided task counts as a failure.
$(MEND_PROOF_RELEASES:%=%-proofs): rel%-proofs: rel%-proof-copies
	@status=0; proof_dir=build/rel$*/proof; \
	for proof in $(MEND_PROOFS); do \
	  tasks=$$(sed -n '/^\[tasks\]/,/^$$/p' $$proof_dir/$$proof.sby | grep -c '^[a-z]'); \
	  start=$$(date +%s); \
	  (cd $$proof_dir && timeout $(MEND_PROOF_TIMEOUT) $(SBY) -j $(MEND_PROOF_JOBS) -f $$proof.sby > $$proof.log 2>&1); rc=$$?; \
	  passed=$$(cat $$proof_dir/$$proof.log 2>/dev/null | grep -c "DONE (PASS, rc=0)"); \
	  if [ $$rc -eq 0 ] && [ $$tasks -ge 1 ] && [ $$passed -eq $$tasks ]; then \
	    grep -h "DONE (PASS\|summary: Elapsed clock" $$proof_dir/$$proof.log | sed 's/^SBY *[0-9:]* //; s/^/  /'; \
	    echo "$$proof: PASS, $$passed of $$tasks tasks, $$(( $$(date +%s) - start )) s"; \
	  else \
	    grep -h "DONE (\|failed assertion\|unreached cover" $$proof_dir/$$proof.log 2>/dev/null \
	      | sed 's/^SBY *[0-9:]* //; s/^/  /'; \
	    [ $$rc -eq 124 ] && echo "  timed out after $(MEND_PROOF_TIMEOUT) s"; \
	    echo "$$proof: FAIL, $$passed of $$tasks tasks passed"; status=1; \
	  fi; \
	done; \
	$(PYTHON) release$*/proof/top_wiring.py --previous $$proof_dir/base/rtl/klt_tracker.sv \
	  --current $$proof_dir/src/rtl/klt_tracker.sv > $$proof_dir/top_wiring.log 2>&1 || status=1; \
	sed 's/^/top_wiring: /' $$proof_dir/top_wiring.log; \
	exit $$status

# Each proof task, and the check of the top, runs once on a copy of the
# mended release with the fault of release*/proof/plant_fault.py, which it
# must fail. The read word's fault is the base's request.
MEND_PROOF_FAULTS := register_port:prove register_port:cover read_word:prove read_word:cover jtag_tap:prove \
  jtag_tap:cover top_wiring:check

$(MEND_PROOF_RELEASES:%=%-proofs-faults): rel%-proofs-faults: rel%-proof-copies
	@status=0; \
	for fault in $(MEND_PROOF_FAULTS); do \
	  proof=$${fault%%:*}; task=$${fault##*:}; \
	  copy=build/rel$*/proof/faults/$$proof.$$task; \
	  mkdir -p $$copy; \
	  cp -r build/rel$*/proof/src $$copy/src; \
	  ln -s ../../base $$copy/base; \
	  cp release$*/proof/* $(MEND_PROOF_SUPPORT) $$copy/; \
	  $(PYTHON) release$*/proof/plant_fault.py --fault $$fault --copy $$copy/src || { status=1; continue; }; \
	  start=$$(date +%s); \
	  if [ $$proof = top_wiring ]; then \
	    $(PYTHON) release$*/proof/top_wiring.py --previous $$copy/base/rtl/klt_tracker.sv \
	      --current $$copy/src/rtl/klt_tracker.sv > $$copy/$$proof.log 2>&1; rc=$$?; \
	    failed=$$(cat $$copy/$$proof.log 2>/dev/null | grep -c "^FAIL"); \
	  else \
	    (cd $$copy && timeout $(MEND_PROOF_TIMEOUT) $(SBY) -j $(MEND_PROOF_JOBS) -f $$proof.sby $$task > $$proof.log 2>&1); \
	    rc=$$?; \
	    failed=$$(cat $$copy/$$proof.log 2>/dev/null | grep -c "DONE (FAIL"); \
	  fi; \
	  if [ $$rc -ne 0 ] && [ $$failed -ge 1 ]; then \
	    grep -h "Assert failed\|failed assertion\|unreached cover\|line" $$copy/$$proof.log | head -n 2 \
	      | sed 's/^SBY *[0-9:]* //; s/^/  /'; \
	    echo "$$fault: fails with its fault, as it must, $$(( $$(date +%s) - start )) s"; \
	  else \
	    [ $$rc -eq 124 ] && echo "  timed out after $(MEND_PROOF_TIMEOUT) s"; \
	    echo "$$fault: does not fail with its fault"; status=1; \
	  fi; \
	done; \
	exit $$status

# The releases run one after the other, so that under make -j only one
# solver run is active at a time.
mend-proofs mend-proofs-faults:
	@status=0; \
	for release in $(MEND_PROOF_RELEASES); do \
	  echo "$$release$(@:mend-proofs%=-proofs%):"; \
	  $(MAKE) --no-print-directory -f $(MEND_PROOFS_MAKEFILE) SBY="$(SBY)" PYTHON="$(PYTHON)" \
	    MEND_PROOF_JOBS=$(MEND_PROOF_JOBS) MEND_PROOF_TIMEOUT=$(MEND_PROOF_TIMEOUT) \
	    $$release$(@:mend-proofs%=-proofs%) || status=1; \
	done; \
	exit $$status
