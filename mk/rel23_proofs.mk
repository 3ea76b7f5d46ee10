# proofs that release 2.3's RTL patch keeps release 2.2's behaviour at the
# ports of the modules that it changes while the core is out of reset, that
# the read word of a core register stays as it was loaded through a core
# reset, and that IDCODE changes only in its version field. The top is held
# to 2.2's line for line. Test mode is off in every proof (scan_en at 0).
SBY ?= sby
PYTHON ?= python3
REL23_PROOF := build/rel23/proof
REL23_PROOFS := register_port read_word jtag_tap
REL23_PROOF_BASE_PATCHES := eco/rtl.patch $(sort $(wildcard release2/*.patch)) $(sort $(wildcard release21/*.patch)) \
  release22/rtl.patch
REL23_PROOF_PATCHES := release23/rtl.patch
REL23_PROOF_CELLS := release21/proof/clock_source.v release21/proof/icg_cell.sv release21/proof/tie_high_cell.sv \
  release21/proof/tie_low_cell.sv
REL23_PROOF_JOBS ?= 2

.PHONY: rel23-proof-copies rel23-proofs rel23-proofs-faults

# 2.2's copy in base/, 2.3's in src/
rel23-proof-copies:
	@rm -rf $(REL23_PROOF)
	@mkdir -p $(REL23_PROOF)/base
	@cp -r rtl design.json $(REL23_PROOF)/base/
	@for patch in $(REL23_PROOF_BASE_PATCHES); do \
	  patch -s -p1 -d $(REL23_PROOF)/base < $$patch || { echo "rel23-proofs: $$patch does not apply"; exit 1; }; done
	@cp -r $(REL23_PROOF)/base $(REL23_PROOF)/src
	@for patch in $(REL23_PROOF_PATCHES); do \
	  patch -s -p1 -d $(REL23_PROOF)/src < $$patch || { echo "rel23-proofs: $$patch does not apply"; exit 1; }; done
	@cp release23/proof/* $(REL23_PROOF_CELLS) $(REL23_PROOF)/

# A proof passes when every task of its file ends in PASS.
rel23-proofs: rel23-proof-copies
	@status=0; \
	for proof in $(REL23_PROOFS); do \
	  tasks=$$(sed -n '/^\[tasks\]/,/^$$/p' $(REL23_PROOF)/$$proof.sby | grep -c '^[a-z]'); \
	  start=$$(date +%s); \
	  (cd $(REL23_PROOF) && $(SBY) -j $(REL23_PROOF_JOBS) -f $$proof.sby > $$proof.log 2>&1); rc=$$?; \
	  passed=$$(grep -c "DONE (PASS, rc=0)" $(REL23_PROOF)/$$proof.log); \
	  if [ $$rc -eq 0 ] && [ $$passed -eq $$tasks ]; then \
	    grep -h "DONE (PASS\|summary: Elapsed clock" $(REL23_PROOF)/$$proof.log | sed 's/^SBY *[0-9:]* //; s/^/  /'; \
	    echo "$$proof: PASS, $$passed of $$tasks tasks, $$(( $$(date +%s) - start )) s"; \
	  else \
	    grep -h "DONE (\|failed assertion\|unreached cover" $(REL23_PROOF)/$$proof.log | sed 's/^SBY *[0-9:]* //; s/^/  /'; \
	    echo "$$proof: FAIL, $$passed of $$tasks tasks passed"; status=1; \
	  fi; \
	done; \
	$(PYTHON) release23/proof/top_wiring.py --previous $(REL23_PROOF)/base/rtl/klt_tracker.sv \
	  --current $(REL23_PROOF)/src/rtl/klt_tracker.sv > $(REL23_PROOF)/top_wiring.log 2>&1 || status=1; \
	sed 's/^/top_wiring: /' $(REL23_PROOF)/top_wiring.log; \
	exit $$status

# Each proof task, and the check of the top, once on a copy of 2.3 with a
# planted fault (release23/proof/plant_fault.py), which it must fail. The
# read word's fault is 2.2's request.
REL23_PROOF_FAULTS := register_port:prove register_port:cover read_word:prove read_word:cover jtag_tap:prove \
  jtag_tap:cover top_wiring:check

rel23-proofs-faults: rel23-proof-copies
	@status=0; \
	for fault in $(REL23_PROOF_FAULTS); do \
	  proof=$${fault%%:*}; task=$${fault##*:}; \
	  copy=$(REL23_PROOF)/faults/$$proof.$$task; \
	  mkdir -p $$copy; \
	  cp -r $(REL23_PROOF)/src $$copy/src; \
	  ln -s ../../base $$copy/base; \
	  cp release23/proof/* $(REL23_PROOF_CELLS) $$copy/; \
	  $(PYTHON) release23/proof/plant_fault.py --fault $$fault --copy $$copy/src || { status=1; continue; }; \
	  start=$$(date +%s); \
	  if [ $$proof = top_wiring ]; then \
	    $(PYTHON) release23/proof/top_wiring.py --previous $$copy/base/rtl/klt_tracker.sv \
	      --current $$copy/src/rtl/klt_tracker.sv > $$copy/$$proof.log 2>&1; rc=$$?; \
	    failed=$$(grep -c "^FAIL" $$copy/$$proof.log); \
	  else \
	    (cd $$copy && $(SBY) -j $(REL23_PROOF_JOBS) -f $$proof.sby $$task > $$proof.log 2>&1); rc=$$?; \
	    failed=$$(grep -c "DONE (FAIL" $$copy/$$proof.log); \
	  fi; \
	  if [ $$rc -ne 0 ] && [ $$failed -ge 1 ]; then \
	    grep -h "Assert failed\|failed assertion\|unreached cover\|line" $$copy/$$proof.log | head -n 2 \
	      | sed 's/^SBY *[0-9:]* //; s/^/  /'; \
	    echo "$$fault: fails with its fault, as it must, $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "$$fault: does not fail with its fault"; status=1; \
	  fi; \
	done; \
	exit $$status
