# proofs that release 2.2's RTL patch keeps release 2.1's behaviour at the
# ports of the modules that it changes, but for the clear of STALL_MAX, the
# CTRL read value and IDCODE's version: both copies side by side with the
# clock gates and tie cells modelled as cells, by k-induction, with cover
# tasks so that none is vacuous. Test mode is off in every proof (scan_en at
# 0). The top is held to 2.1's but for the wire of the clear.
SBY ?= sby
REL22_PROOF := build/rel22/proof
REL22_PROOFS := register_port convergence_controller jtag_tap
REL22_PROOF_BASE_PATCHES := eco/rtl.patch $(sort $(wildcard release2/*.patch)) $(sort $(wildcard release21/*.patch))
REL22_PROOF_PATCHES := release22/rtl.patch
REL22_PROOF_CELLS := release21/proof/clock_source.v release21/proof/icg_cell.sv release21/proof/tie_high_cell.sv \
  release21/proof/tie_low_cell.sv
REL22_PROOF_JOBS ?= 2

.PHONY: rel22-proof-copies rel22-proofs rel22-proofs-faults

# 2.1's copy in base/, 2.2's in src/
rel22-proof-copies:
	@rm -rf $(REL22_PROOF)
	@mkdir -p $(REL22_PROOF)/base
	@cp -r rtl design.json $(REL22_PROOF)/base/
	@for patch in $(REL22_PROOF_BASE_PATCHES); do \
	  patch -s -p1 -d $(REL22_PROOF)/base < $$patch || { echo "rel22-proofs: $$patch does not apply"; exit 1; }; done
	@cp -r $(REL22_PROOF)/base $(REL22_PROOF)/src
	@for patch in $(REL22_PROOF_PATCHES); do \
	  patch -s -p1 -d $(REL22_PROOF)/src < $$patch || { echo "rel22-proofs: $$patch does not apply"; exit 1; }; done
	@cp release22/proof/* $(REL22_PROOF_CELLS) $(REL22_PROOF)/

# A proof passes when every task of its file ends in PASS.
rel22-proofs: rel22-proof-copies
	@status=0; \
	for proof in $(REL22_PROOFS); do \
	  tasks=$$(sed -n '/^\[tasks\]/,/^$$/p' $(REL22_PROOF)/$$proof.sby | grep -c '^[a-z]'); \
	  start=$$(date +%s); \
	  (cd $(REL22_PROOF) && $(SBY) -j $(REL22_PROOF_JOBS) -f $$proof.sby > $$proof.log 2>&1); rc=$$?; \
	  passed=$$(grep -c "DONE (PASS, rc=0)" $(REL22_PROOF)/$$proof.log); \
	  if [ $$rc -eq 0 ] && [ $$passed -eq $$tasks ]; then \
	    grep -h "DONE (PASS\|summary: Elapsed clock" $(REL22_PROOF)/$$proof.log | sed 's/^SBY *[0-9:]* //; s/^/  /'; \
	    echo "$$proof: PASS, $$passed of $$tasks tasks, $$(( $$(date +%s) - start )) s"; \
	  else \
	    grep -h "DONE (\|failed assertion\|unreached cover" $(REL22_PROOF)/$$proof.log | sed 's/^SBY *[0-9:]* //; s/^/  /'; \
	    echo "$$proof: FAIL, $$passed of $$tasks tasks passed"; status=1; \
	  fi; \
	done; \
	$(PYTHON) release22/proof/top_wiring.py --previous $(REL22_PROOF)/base/rtl/klt_tracker.sv \
	  --current $(REL22_PROOF)/src/rtl/klt_tracker.sv > $(REL22_PROOF)/top_wiring.log 2>&1 || status=1; \
	sed 's/^/top_wiring: /' $(REL22_PROOF)/top_wiring.log; \
	exit $$status

# Each proof task, and the check of the top, once on a copy of 2.2 with a
# planted fault (release22/proof/plant_fault.py), which it must fail.
REL22_PROOF_FAULTS := register_port:noclear register_port:clear convergence_controller:noclear \
  convergence_controller:clear jtag_tap:prove top_wiring:check

rel22-proofs-faults: rel22-proof-copies
	@status=0; \
	for fault in $(REL22_PROOF_FAULTS); do \
	  proof=$${fault%%:*}; task=$${fault##*:}; \
	  copy=$(REL22_PROOF)/faults/$$proof.$$task; \
	  mkdir -p $$copy; \
	  cp -r $(REL22_PROOF)/src $$copy/src; \
	  ln -s ../../base $$copy/base; \
	  cp release22/proof/* $(REL22_PROOF_CELLS) $$copy/; \
	  $(PYTHON) release22/proof/plant_fault.py --fault $$fault --copy $$copy/src || { status=1; continue; }; \
	  start=$$(date +%s); \
	  if [ $$proof = top_wiring ]; then \
	    $(PYTHON) release22/proof/top_wiring.py --previous $$copy/base/rtl/klt_tracker.sv \
	      --current $$copy/src/rtl/klt_tracker.sv > $$copy/$$proof.log 2>&1; rc=$$?; \
	    failed=$$(grep -c "^FAIL" $$copy/$$proof.log); \
	  else \
	    (cd $$copy && $(SBY) -j $(REL22_PROOF_JOBS) -f $$proof.sby $$task > $$proof.log 2>&1); rc=$$?; \
	    failed=$$(grep -c "DONE (FAIL" $$copy/$$proof.log); \
	  fi; \
	  if [ $$rc -ne 0 ] && [ $$failed -ge 1 ]; then \
	    grep -h "Assert failed\|failed assertion\|line" $$copy/$$proof.log | head -n 2 | sed 's/^SBY *[0-9:]* //; s/^/  /'; \
	    echo "$$fault: fails with its fault, as it must, $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "$$fault: does not fail with its fault"; status=1; \
	  fi; \
	done; \
	exit $$status
