# Launch gate of the frame-bank wrappers against release 1.7

BANK_GATE_PROOF_OUT ?= build/bank-gate-proof

# Fault cases and the mode in which each must end in a counterexample
BANK_GATE_FAULTS := bank_gate_no_current:function bank_gate_scan_closed:scan

.PHONY: bank-gate-proof bank-gate-proof-fault

# Prove each column equal at the macro pins, in function and scan mode
bank-gate-proof:
	@python3 scripts/bank_gate_proof.py --out $(BANK_GATE_PROOF_OUT)

# Find a counterexample on each patched copy of the RTL
bank-gate-proof-fault:
	@status=0; for fault in $(BANK_GATE_FAULTS); do \
	  name=$${fault%%:*}; mode=$${fault#*:}; folder=$(BANK_GATE_PROOF_OUT)/cases/$$name; \
	  echo "bank gate proof fault: $$name, $$mode mode, on a copy with tests/cases/$$name.patch"; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl && \
	  patch -p1 --fuzz=0 -s -d $$folder -i $(CURDIR)/tests/cases/$$name.patch || \
	    { echo "bank gate proof fault: $$name: FAIL, the patch does not apply"; status=1; continue; }; \
	  python3 scripts/bank_gate_proof.py --rtl $$folder/rtl --out $$folder/build --modes $$mode \
	    --expect-difference || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "bank gate proof faults: every fault found"; \
	else echo "bank gate proof faults: FAIL"; fi; \
	exit $$status
