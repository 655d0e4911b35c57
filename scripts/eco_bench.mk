# Bench runs of the ECO's patched copy outside the sign-off

ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_FAULT_CASES := $(sort $(wildcard tests/cases/eco_*.patch))
ECO_LOST_ARGS := +test=lost +seed=13
ECO_RECOVERY_ARGS := +test=recovery +seed=20

.PHONY: eco-recovery eco-bench-faults

# One run of a copy's RTL and bench, which sets status to 1 where the run fails, reading the
# copy from $$copy: $(1) log, $(2) plusargs. The recovery run adds the fault injector.
define eco_bench_run
files="$(SIM_TOP_CORES) $(SIM_TOP_MODELS)"; \
for source in $(TOP_SOURCES) tb/rxa_tb_pkg.sv tb/rxa_tb.sv; do files="$$files $$copy/$$source"; done; \
case "$(2)" in *test=recovery*) files="$$files $$copy/tb/rxa_fault.sv" ;; esac; \
$(SIM_RUN) --top rxa_tb -- $$files $(2) +period_ns=8.138 > $(1) 2>&1; \
if test $$? -ne 0 || test "$$(tail -n 1 $(1))" != "BENCH PASS"; then status=1; fi
endef

# Recovery from illegal codes on the patched copy, lost bits included
eco-recovery: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_DIR)
	@echo "eco bench: recovery run on $(ECO_SRC), log $(ECO_BENCH_DIR)/recovery.log"
	@status=0; copy=$(ECO_SRC); $(call eco_bench_run,$(ECO_BENCH_DIR)/recovery.log,$(ECO_RECOVERY_ARGS)); \
	  grep -E 'ERROR|^BENCH ' $(ECO_BENCH_DIR)/recovery.log | head -8; \
	  test $$status -eq 0 && echo "eco bench: recovery PASS" || { echo "eco bench: recovery FAIL"; exit 1; }

# Each broken copy must fail the runs that its Run lines name, on the errors that its Expect
# lines give, and the unbroken copy must show none of those errors
eco-bench-faults: $(ECO_SRC)/applied
	@test -n "$(ECO_FAULT_CASES)" || { echo "eco bench faults: no case in tests/cases"; exit 1; }
	@mkdir -p $(ECO_BENCH_DIR)/faults
	@echo "eco bench faults: lost and recovery runs of the unbroken copy"
	@copy=$(ECO_SRC); \
	  $(call eco_bench_run,$(ECO_BENCH_DIR)/faults/unbroken_lost.log,$(ECO_LOST_ARGS)); \
	  $(call eco_bench_run,$(ECO_BENCH_DIR)/faults/unbroken_recovery.log,$(ECO_RECOVERY_ARGS)); \
	  for run in lost recovery; do echo "  $$run: $$(grep -E '^BENCH ' $(ECO_BENCH_DIR)/faults/unbroken_$$run.log)"; done; \
	  status=0; \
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
	      runs=$$((runs + 1)); log=$$copy/run$$runs.log; status=0; \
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
