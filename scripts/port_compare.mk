# Port comparison against a release

PORT_COMPARE_REF ?= 26c9ad8
PORT_COMPARE_OUT ?= build/port-compare
PORT_COMPARE_FAULT_OUT ?= build/port-compare-fault
# Give PORT_COMPARE_FLAGS='--against COMMIT' to compare two commits instead of the working tree
PORT_COMPARE_FLAGS ?=
PORT_COMPARE_FAULTS := $(sort $(wildcard tests/cases/port_compare_*.patch))

.PHONY: port-compare port-compare-fault

# Every bench run of the sign-off on the reference's RTL and on this checkout's
port-compare:
	@bash tools/port_compare.sh --ref $(PORT_COMPARE_REF) $(PORT_COMPARE_FLAGS) --out $(PORT_COMPARE_OUT)

# Each fault patch on a copy of the reference must fail the comparison, at the records and ports
# that its Expect lines give
port-compare-fault:
	@test -n "$(PORT_COMPARE_FAULTS)" || { echo "port compare fault: no case in tests/cases"; exit 1; }
	@mkdir -p $(PORT_COMPARE_FAULT_OUT)
	@status=0; for case in $(PORT_COMPARE_FAULTS); do \
	  name=$$(basename $$case .patch); out=$(PORT_COMPARE_FAULT_OUT)/$$name; \
	  echo "port compare fault: $$name"; \
	  bash tools/port_compare.sh --ref $(PORT_COMPARE_REF) --against $(PORT_COMPARE_REF) --patch $$case \
	    --only workload --out $$out > $$out.log 2>&1; \
	  run_status=$$?; grep -E '^port compare: workload|^  (reference|candidate):' $$out.log; \
	  if test $$run_status -eq 0; then \
	    echo "port compare fault: $$name passed the comparison"; status=1; continue; \
	  fi; \
	  if ! test -s $$out/workload.compare.log; then \
	    echo "port compare fault: $$name failed before the comparison, see $$out.log"; status=1; continue; \
	  fi; \
	  python3 scripts/port_compare.py expect $$case $$out/ports.log $$out/workload.compare.log; missing=$$?; \
	  if test $$missing -eq 0; then \
	    grep -hE 'FAIL|^    cycle|^    only' $$out/ports.log $$out/workload.compare.log | head -6; \
	    echo "port compare fault: $$name failed the comparison where it must"; \
	  else \
	    echo "port compare fault: $$name failed, but not where it must, see $$out/workload.compare.log"; status=1; \
	  fi; \
	done; exit $$status

# The ECO's patched copy against release 1.2, each with its own bench. Only the data words of
# the STATUS and ID read responses of the top may differ, since the ECO changes both registers.
ECO_COMPARE_REF := b98e48c
ECO_COMPARE_OUT ?= build/port-compare-eco
ECO_COMPARE_FAULT_OUT ?= build/port-compare-eco-fault
ECO_COMPARE_FREE := --free-read 4:0x6 --free-read 4:0xA
ECO_COMPARE_FAULT := tests/cases/compare_eco_drops.patch

.PHONY: port-compare-eco port-compare-eco-fault

port-compare-eco: $(ECO_SRC)/applied
	@bash tools/port_compare.sh --ref $(ECO_COMPARE_REF) --candidate $(ECO_SRC) $(ECO_COMPARE_FREE) \
	  $(PORT_COMPARE_FLAGS) --out $(ECO_COMPARE_OUT)

# The patched copy with another read response changed must fail at the records and ports that
# the case's Expect lines give
port-compare-eco-fault: $(ECO_SRC)/applied
	@mkdir -p $(ECO_COMPARE_FAULT_OUT)
	@name=$$(basename $(ECO_COMPARE_FAULT) .patch); out=$(ECO_COMPARE_FAULT_OUT)/$$name; \
	  run=$$(sed -n 's/^Run: //p' $(ECO_COMPARE_FAULT)); \
	  echo "port compare fault: $$name on the $$run run"; \
	  bash tools/port_compare.sh --ref $(ECO_COMPARE_REF) --candidate $(ECO_SRC) $(ECO_COMPARE_FREE) \
	    --patch $(ECO_COMPARE_FAULT) --only $$run --out $$out > $$out.log 2>&1; \
	  run_status=$$?; grep -E "^port compare: $$run|^  (reference|candidate):|may differ" $$out.log; \
	  if test $$run_status -eq 0; then echo "port compare fault: $$name passed the comparison"; exit 1; fi; \
	  test -s $$out/$$run.compare.log || { echo "port compare fault: $$name failed before the comparison, see $$out.log"; exit 1; }; \
	  if python3 scripts/port_compare.py expect $(ECO_COMPARE_FAULT) $$out/ports.log $$out/$$run.compare.log; then \
	    grep -hE 'FAIL|^    cycle|^    only' $$out/ports.log $$out/$$run.compare.log | head -6; \
	    echo "port compare fault: $$name failed the comparison where it must"; \
	  else \
	    echo "port compare fault: $$name failed, but not where it must, see $$out/$$run.compare.log"; exit 1; \
	  fi
