# Mutant proofs

# Survivors of the top's sign-off mutant run, by their number in its draw, and the cases that must
# end in a counterexample: the caught cfg_port mutant and one fault of our own for each other check.
# MUTANT_PROOF_RTL names the RTL folder that both copies of each proof are taken from.
MUTANT_PROOFS ?= m01 m02 m22
MUTANT_PROOF_FAULTS ?= m00 m90 m91 m92 m93
MUTANT_PROOF_OUT ?= build/mutant-proofs
MUTANT_PROOF_RTL ?= rtl

.PHONY: mutant-proofs mutant-proofs-fault mutant-proofs-scan mutant-proofs-scan-fault

# The scan targets run the same proofs with scan_mode 1 and scan_en 0 for the whole trace
mutant_proof_mode = $(if $(findstring -scan,$@),scan,function)

# Prove every survivor equal to the design under the environment that the specification allows
mutant-proofs mutant-proofs-scan:
	@status=0; for mutant in $(MUTANT_PROOFS); do \
	  python3 scripts/mutant_proof.py $$mutant --mode $(mutant_proof_mode) --rtl $(MUTANT_PROOF_RTL) \
	    --out $(MUTANT_PROOF_OUT) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "mutant proofs, $(mutant_proof_mode) mode: every survivor proved"; \
	else echo "mutant proofs, $(mutant_proof_mode) mode: FAIL"; fi; \
	exit $$status

# Find a counterexample for every fault case
mutant-proofs-fault:
	@status=0; for mutant in $(MUTANT_PROOF_FAULTS); do \
	  python3 scripts/mutant_proof.py $$mutant --expect-difference --rtl $(MUTANT_PROOF_RTL) \
	    --out $(MUTANT_PROOF_OUT) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "mutant proof faults, function mode: every fault found"; \
	else echo "mutant proof faults, function mode: FAIL"; fi; \
	exit $$status

# The same in scan capture, then two faults of the scan model itself, each on a patched copy of the
# RTL: a clk_div2 that stays divided in scan mode, which the clock reading must refuse, and a
# configuration port that selects the register bus four cycles apart, which the bus spacing proof
# must refuse
SCAN_FAULT_DIR = $(MUTANT_PROOF_OUT)/scan-faults
SCAN_MODEL_FAULTS := clock:m01:'not on clk_ref' bus:m22:'bus_check.sv on reset_gen, cfg_port: proof FAIL'

mutant-proofs-scan-fault:
	@status=0; for mutant in $(MUTANT_PROOF_FAULTS); do \
	  python3 scripts/mutant_proof.py $$mutant --mode scan --expect-difference --rtl $(MUTANT_PROOF_RTL) \
	    --out $(MUTANT_PROOF_OUT) || status=1; \
	done; \
	for fault in $(SCAN_MODEL_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; mutant=$${rest%%:*}; expected=$${rest#*:}; \
	  folder=$(SCAN_FAULT_DIR)/$$name; \
	  echo "mutant proof scan $$name fault: $$mutant on a copy with tests/mutants/scan_$${name}_fault.patch"; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(MUTANT_PROOF_RTL) $$folder/rtl && \
	  patch -p1 --fuzz=0 -s -d $$folder -i $(CURDIR)/tests/mutants/scan_$${name}_fault.patch || \
	    { echo "mutant proof scan $$name fault: FAIL, the patch does not apply"; status=1; continue; }; \
	  python3 scripts/mutant_proof.py $$mutant --mode scan --rtl $$folder/rtl --out $$folder/build \
	    > $$folder.log 2>&1; code=$$?; \
	  tail -1 $$folder.log; \
	  if [ $$code -ne 0 ] && grep -q "$$expected" $$folder.log; then \
	    echo "mutant proof scan $$name fault: PASS, refused as expected"; \
	  else echo "mutant proof scan $$name fault: FAIL, not refused (see $$folder.log)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "mutant proof faults, scan mode: every fault found or refused"; \
	else echo "mutant proof faults, scan mode: FAIL"; fi; \
	exit $$status
