# Bench runs of ECO 2's patched copy outside the sign-off

ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_FAULT_CASES := $(sort $(wildcard tests/cases/eco2_*.patch))
ECO_LOST_ARGS := +test=lost +seed=13
ECO_RECOVERY_ARGS := +test=recovery +seed=20

# The line of the patched bench that release 1.4's RTL must fail on, and the others it may show:
# ID, and the RTL's assertion on bit 2, which the old rule clears at the clk_div4 edge W + 4
# after a code at W + 3
ECO_NEW_CHECK := STATUS bit 2 reads 0, expected 1
ECO_OLD_RULE := ID( after [^:]*)? reads 52584102, expected 52584103|recovery flag changed at a clk_div4 edge

.PHONY: eco-bench eco-recovery eco-bench-unpatched eco-bench-faults

# One bench run of RTL and a bench from two folders, which sets status to 1 where the run fails:
# the RTL from $$rtl and the bench from $$bench, $(1) log, $(2) plusargs. The recovery run adds
# the fault injector.
define eco_bench_run
files="$(SIM_TOP_CORES) $(SIM_TOP_MODELS)"; \
for source in $(TOP_SOURCES); do files="$$files $$rtl/$$source"; done; \
files="$$files $$bench/tb/rxa_tb_pkg.sv $$bench/tb/rxa_tb.sv"; \
case "$(2)" in *test=recovery*) files="$$files $$bench/tb/rxa_fault.sv" ;; esac; \
start=$$(date +%s); \
$(SIM_RUN) --top rxa_tb -- $$files $(2) +period_ns=8.138 > $(1) 2>&1; \
if test $$? -ne 0 || test "$$(tail -n 1 $(1))" != "BENCH PASS"; then status=1; fi; \
seconds=$$(( $$(date +%s) - start ))
endef

# Every run of the copy's design description and the lost run, on the copy's RTL and bench
eco-bench: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_DIR)/runs
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ECO_SRC)/design.json > $(ECO_BENCH_DIR)/runs.txt
	@echo "$(ECO_LOST_ARGS)" >> $(ECO_BENCH_DIR)/runs.txt
	@failed=0; rtl=$(ECO_SRC); bench=$(ECO_SRC); \
	  while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -E 's/.*\+test=([a-z0-9_]+).*/\1/'); log=$(ECO_BENCH_DIR)/runs/$$name.log; \
	    status=0; $(call eco_bench_run,$$log,$$plusargs); \
	    if test $$status -eq 0; then echo "eco bench: $$name PASS ($$seconds s)"; \
	    else echo "eco bench: $$name FAIL ($$seconds s), see $$log"; grep -m 4 ERROR $$log; failed=1; fi; \
	  done < $(ECO_BENCH_DIR)/runs.txt; \
	  test $$failed -eq 0 && echo "eco bench: every run passed" || { echo "eco bench: FAIL"; exit 1; }

# Recovery from illegal codes on the patched copy, bit 2 and the lost bits at a write's edges included
eco-recovery: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_DIR)
	@echo "eco bench: recovery run on $(ECO_SRC), log $(ECO_BENCH_DIR)/recovery.log"
	@status=0; rtl=$(ECO_SRC); bench=$(ECO_SRC); $(call eco_bench_run,$(ECO_BENCH_DIR)/recovery.log,$(ECO_RECOVERY_ARGS)); \
	  grep -E 'ERROR|^BENCH ' $(ECO_BENCH_DIR)/recovery.log | head -8; \
	  test $$status -eq 0 && echo "eco bench: recovery PASS ($$seconds s)" || { echo "eco bench: recovery FAIL"; exit 1; }

# The patched bench on release 1.4's RTL, which clears bit 2 at every edge of the write's
# clk_div4 cycle and reads revision 0x02, must fail on the new check of bit 2
eco-bench-unpatched: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_DIR)
	@echo "eco bench: recovery run of the patched bench on the checkout's RTL, log $(ECO_BENCH_DIR)/unpatched.log"
	@status=0; rtl=.; bench=$(ECO_SRC); $(call eco_bench_run,$(ECO_BENCH_DIR)/unpatched.log,$(ECO_RECOVERY_ARGS)); \
	  grep -E 'ERROR|^BENCH ' $(ECO_BENCH_DIR)/unpatched.log | cut -c1-160 | head -12; \
	  if test $$status -eq 0; then echo "eco bench: the patched bench passed on the unpatched RTL"; exit 1; fi; \
	  grep -qF '$(ECO_NEW_CHECK)' $(ECO_BENCH_DIR)/unpatched.log \
	    || { echo "eco bench: failed, but not on the check of bit 2"; exit 1; }; \
	  other=$$(grep ERROR $(ECO_BENCH_DIR)/unpatched.log | grep -vF '$(ECO_NEW_CHECK)' | grep -vE '$(ECO_OLD_RULE)' | wc -l); \
	  test $$other -eq 0 || { echo "eco bench: $$other error lines other than those of bit 2 and ID"; exit 1; }; \
	  echo "eco bench: the unpatched RTL failed on the check of bit 2 ($$(grep -cF '$(ECO_NEW_CHECK)' $(ECO_BENCH_DIR)/unpatched.log) lines), as it must"

# Each broken copy must fail the runs that its Run lines name, on the errors that its Expect
# lines give, and the unbroken copy must show none of those errors
eco-bench-faults: $(ECO_SRC)/applied
	@test -n "$(ECO_FAULT_CASES)" || { echo "eco bench faults: no case in tests/cases"; exit 1; }
	@mkdir -p $(ECO_BENCH_DIR)/faults
	@echo "eco bench faults: lost and recovery runs of the unbroken copy"
	@status=0; rtl=$(ECO_SRC); bench=$(ECO_SRC); \
	  $(call eco_bench_run,$(ECO_BENCH_DIR)/faults/unbroken_lost.log,$(ECO_LOST_ARGS)); \
	  $(call eco_bench_run,$(ECO_BENCH_DIR)/faults/unbroken_recovery.log,$(ECO_RECOVERY_ARGS)); \
	  for run in lost recovery; do echo "  $$run: $$(grep -E '^BENCH ' $(ECO_BENCH_DIR)/faults/unbroken_$$run.log)"; done; \
	  test $$status -eq 0 || echo "  the unbroken copy fails, see $(ECO_BENCH_DIR)/faults/unbroken_*.log"; \
	  for case in $(ECO_FAULT_CASES); do \
	    grep '^Expect: ' $$case | cut -c9- | { found=0; while read -r pattern; do \
	      if grep -qE "$$pattern" $(ECO_BENCH_DIR)/faults/unbroken_*.log; then \
	        echo "  $$case expects '$$pattern', which the unbroken copy shows already"; found=1; fi; \
	    done; test $$found -eq 0; } || status=1; \
	  done; \
	  for case in $(ECO_FAULT_CASES); do \
	    name=$$(basename $$case .patch); copy=$(ECO_BENCH_DIR)/faults/$$name; \
	    echo "eco bench faults: $$name, $$(head -n 1 $$case | sed 's/^ECO bench fault: //')"; \
	    rm -rf $$copy; cp -r $(ECO_SRC) $$copy; \
	    if ! patch -d $$copy -p1 --no-backup-if-mismatch --quiet < $$case; then \
	      echo "  $$case does not apply"; status=1; continue; fi; \
	    grep '^Run: ' $$case | cut -c6- | { runs=0; passed=0; while read -r plusargs; do \
	      runs=$$((runs + 1)); log=$$copy/run$$runs.log; status=0; rtl=$$copy; bench=$$copy; \
	      $(call eco_bench_run,$$log,$$plusargs); \
	      if test $$status -eq 0; then echo "  $$plusargs: passed on the broken copy, see $$log"; passed=1; \
	      else echo "  $$plusargs: failed, see $$log"; fi; \
	    done; test $$runs -gt 0 && test $$passed -eq 0; } || { echo "  a run passed, or the case has no Run line"; status=1; continue; }; \
	    grep '^Expect: ' $$case | cut -c9- | { missing=0; while read -r pattern; do \
	      if grep -qE "$$pattern" $$copy/run*.log; then grep -hE -m1 "$$pattern" $$copy/run*.log | cut -c1-150 | sed 's/^/  /'; \
	      else echo "  no line of $$copy/run*.log matches '$$pattern'"; missing=1; fi; \
	    done; test $$missing -eq 0; } || status=1; \
	  done; \
	  test $$status -eq 0 && echo "eco bench faults: every broken copy failed where it must" \
	    || { echo "eco bench faults: FAIL"; exit 1; }
