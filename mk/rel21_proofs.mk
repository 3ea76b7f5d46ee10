# proofs that release 2.1's RTL patches keep release 2.0's behaviour at the
# ports of every module that they change: both copies side by side with the
# clock gates and tie cells modelled as cells, by k-induction, with a cover
# task so that neither is vacuous. Test mode is off in every proof (scan_en at
# 0), as the layout inserts the chains. The top is held to 2.0's but for the
# scan enable connections.
SBY ?= sby
REL21_PROOF := build/rel21/proof
REL21_PROOFS := patch_ram template_ram convergence_controller load_controller memory_bist register_port \
  warp_generator jtag_tap
REL21_PROOF_BASE_PATCHES := eco/rtl.patch $(sort $(wildcard release2/*.patch))
REL21_PROOF_PATCHES := $(sort $(wildcard release21/*.patch))
REL21_PROOF_JOBS ?= 2

.PHONY: rel21-proof-copies rel21-proofs rel21-proofs-faults

# 2.0's copy in base/, 2.1's in src/
rel21-proof-copies:
	@rm -rf $(REL21_PROOF)
	@mkdir -p $(REL21_PROOF)/base
	@cp -r rtl design.json $(REL21_PROOF)/base/
	@for patch in $(REL21_PROOF_BASE_PATCHES); do \
	  patch -s -p1 -d $(REL21_PROOF)/base < $$patch || { echo "rel21-proofs: $$patch does not apply"; exit 1; }; done
	@cp -r $(REL21_PROOF)/base $(REL21_PROOF)/src
	@for patch in $(REL21_PROOF_PATCHES); do \
	  patch -s -p1 -d $(REL21_PROOF)/src < $$patch || { echo "rel21-proofs: $$patch does not apply"; exit 1; }; done
	@cp release21/proof/* $(REL21_PROOF)/

# A proof passes when both of its tasks end in PASS.
rel21-proofs: rel21-proof-copies
	@status=0; \
	for proof in $(REL21_PROOFS); do \
	  (cd $(REL21_PROOF) && $(SBY) -j $(REL21_PROOF_JOBS) -f $$proof.sby > $$proof.log 2>&1); rc=$$?; \
	  passed=$$(grep -c "DONE (PASS, rc=0)" $(REL21_PROOF)/$$proof.log); \
	  if [ $$rc -eq 0 ] && [ $$passed -eq 2 ]; then \
	    grep -h "DONE (PASS\|summary: Elapsed clock" $(REL21_PROOF)/$$proof.log | sed 's/^SBY *[0-9:]* //; s/^/  /'; \
	    echo "$$proof: PASS"; \
	  else \
	    grep -h "DONE (\|failed assertion\|unreached cover" $(REL21_PROOF)/$$proof.log | sed 's/^SBY *[0-9:]* //; s/^/  /'; \
	    echo "$$proof: FAIL"; status=1; \
	  fi; \
	done; \
	$(PYTHON) release21/proof/top_wiring.py --original $(REL21_PROOF)/base/rtl/klt_tracker.sv \
	  --gated $(REL21_PROOF)/src/rtl/klt_tracker.sv --rtl $(REL21_PROOF)/src/rtl > $(REL21_PROOF)/top_wiring.log 2>&1 \
	  || status=1; \
	sed 's/^/top_wiring: /' $(REL21_PROOF)/top_wiring.log; \
	exit $$status

# Each proof, and the check of the top, once on a copy of 2.1 with a planted
# fault (release21/proof/plant_fault.py), which it must fail.
rel21-proofs-faults: rel21-proof-copies
	@status=0; \
	for proof in $(REL21_PROOFS) top_wiring; do \
	  copy=$(REL21_PROOF)/faults/$$proof; \
	  mkdir -p $$copy; \
	  cp -r $(REL21_PROOF)/src $$copy/src; \
	  ln -s ../../base $$copy/base; \
	  cp release21/proof/* $$copy/; \
	  $(PYTHON) release21/proof/plant_fault.py --proof $$proof --copy $$copy/src || { status=1; continue; }; \
	  if [ $$proof = top_wiring ]; then \
	    $(PYTHON) release21/proof/top_wiring.py --original $$copy/base/rtl/klt_tracker.sv \
	      --gated $$copy/src/rtl/klt_tracker.sv --rtl $$copy/src/rtl > $$copy/$$proof.log 2>&1; rc=$$?; \
	    failed=$$(grep -c "^FAIL" $$copy/$$proof.log); \
	  else \
	    (cd $$copy && $(SBY) -j $(REL21_PROOF_JOBS) -f $$proof.sby prove > $$proof.log 2>&1); rc=$$?; \
	    failed=$$(grep -c "DONE (FAIL" $$copy/$$proof.log); \
	  fi; \
	  if [ $$rc -ne 0 ] && [ $$failed -ge 1 ]; then \
	    grep -h "failed assertion\|line" $$copy/$$proof.log | head -n 2 | sed 's/^SBY *[0-9:]* //; s/^/  /'; \
	    echo "$$proof: fails with its fault, as it must"; \
	  else \
	    echo "$$proof: does not fail with its fault"; status=1; \
	  fi; \
	done; \
	exit $$status
