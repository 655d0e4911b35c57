# Benches of the derivative rxa_top_b1k

B1K_DESIGN := designs/rxa_top_b1k.json
B1K_CHECKS_DIR ?= build/b1k-checks
COMPARE_DIR ?= build/compare-frame-store

# Sources, defines and runs from the derivative's design description
B1K_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(B1K_DESIGN))
B1K_DEFINES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(B1K_DESIGN))
B1K_SRAM = $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
B1K_CHECKS_FILES = $(SIM_TOP_CORES) $(SIM_CARRIER_MODELS) $(B1K_SRAM) $(B1K_SOURCES) \
  tb/rxa_tb_pkg.sv tb/rxa_tb.sv tb/rxa_tb_checks.sv tb/rxa_tb_b1k_checks.sv
B1K_CHECKS_RUNS := +test=workload:+seed=1 +test=scan:+seed=12

# Both frame stores of one carrier, paths below the RTL folder's parent
COMPARE_SOURCES := rtl/lib/rxa_clock_gate.sv rtl/lib/rxa_clock_mux.sv rtl/lib/rxa_sram_1p_256x64.sv \
  rtl/top/bank_writer.sv rtl/top/frame_bank.sv rtl/top/bank_reader.sv \
  rtl/top_b1k/rxa_sram_1p_1024x64.sv rtl/top_b1k/frame_store.sv
COMPARE_MODELS = $(SIM_PRIMITIVES) $(SIM_TOP_SRAM_CORE) $(SIM_CELLS) $(SIM_TOP_SRAM) $(B1K_SRAM)
COMPARE_RUNS := +seed=1 +seed=2:+scan_mode
COMPARE_FAULT_CASES := $(sort $(wildcard tests/cases/frame_store_*.patch))

.PHONY: b1k-checks b1k-checks-faults b1k-tools compare-frame-store compare-frame-store-faults

# Stop early where the simulator and its kit models are not set
b1k-tools:
	@test -n "$(SIM_RUN)" -a -n "$(SIM_KIT)" -a -n "$(SIM_TOP_CORES)" || \
	  { echo "b1k benches: SIM_RUN and the kit models are not set, see scripts/signoff/sim.mk"; exit 1; }
	@test -f $(B1K_SRAM) || { echo "b1k benches: no model $(B1K_SRAM)"; exit 1; }

# One run of the derivative's bench with the macro checks, which sets status to 1 where it
# fails: $(1) log, $(2) plusargs
define b1k_checks_run
start=$$(date +%s); \
$(SIM_RUN) --top rxa_tb $(addprefix --define ,$(B1K_DEFINES)) -- $(B1K_CHECKS_FILES) $(2) +period_ns=8.138 \
  > $(1) 2>&1; \
if test $$? -ne 0 || test "$$(grep '^BENCH ' $(1) | tail -n 1)" != "BENCH PASS"; then status=1; fi; \
seconds=$$(( $$(date +%s) - start ))
endef

# One check with a wrong expectation, which must fail on that check: $(1) plusarg, $(2) part of its error
define b1k_checks_fault
status=0; log=$(B1K_CHECKS_DIR)/$(1).log; \
echo "b1k checks: workload with +$(1), log $$log"; \
$(call b1k_checks_run,$$log,+test=workload +seed=1 +$(1)); \
grep -m 2 ERROR $$log | cut -c1-150; \
if test $$status -eq 0; then echo "b1k checks: +$(1) passed, but must fail"; failed=1; \
elif grep -qE '$(2)' $$log; then echo "b1k checks: +$(1) failed on its check, as it must ($$seconds s)"; \
else echo "b1k checks: +$(1) failed, but not on its check"; failed=1; fi
endef

# The workload run, and the scan run, which reads every quarter of each bank. The sign-off
# configuration runs the whole list in Verilator.
b1k-checks: b1k-tools
	@mkdir -p $(B1K_CHECKS_DIR)
	@failed=0; for plusargs in $(B1K_CHECKS_RUNS); do \
	  plusargs=$$(echo $$plusargs | tr ':' ' '); \
	  name=$$(echo "$$plusargs" | sed -E 's/.*\+test=([a-z0-9_]+).*/\1/'); log=$(B1K_CHECKS_DIR)/$$name.log; \
	  status=0; $(call b1k_checks_run,$$log,$$plusargs +accesses); \
	  grep -E '^bank c[0-3]: ' $$log; \
	  if test $$status -eq 0; then echo "b1k checks: $$name PASS ($$seconds s)"; \
	  else echo "b1k checks: $$name FAIL ($$seconds s), see $$log"; grep -m 4 ERROR $$log; failed=1; fi; \
	done; \
	test $$failed -eq 0 && echo "b1k checks: PASS" || { echo "b1k checks: FAIL"; exit 1; }

# Each check of the 1024x64 bank on a wrong expectation
b1k-checks-faults: b1k-tools
	@mkdir -p $(B1K_CHECKS_DIR)
	@failed=0; \
	$(call b1k_checks_fault,wrong_write_slot,bank c[0-3] written in slot 5); \
	$(call b1k_checks_fault,wrong_sample_half,bank c[0-3]: word [0-9]+ bits [0-9:]+ hold [0-9a-f]+. sample [0-9]+ was); \
	$(call b1k_checks_fault,wrong_read_word,bank c[0-3]: read of word [0-9]+ in slot [37]); \
	test $$failed -eq 0 && echo "b1k checks: every check failed on its wrong expectation" || \
	  { echo "b1k checks: FAIL"; exit 1; }

# One comparison run on the RTL below $$rtl, which sets status to 1 where it fails or where an
# assertion of the RTL fires: $(1) log, $(2) plusargs
define compare_run
start=$$(date +%s); \
$(SIM_RUN) --top frame_store_compare -- $(COMPARE_MODELS) $(addprefix $$rtl/,$(COMPARE_SOURCES)) \
  tests/benches/frame_store_compare.sv $(2) > $(1) 2>&1; \
if test $$? -ne 0 || test "$$(grep '^BENCH ' $(1) | tail -n 1)" != "BENCH PASS" || grep -qE 'ERROR|Error' $(1); then status=1; fi; \
seconds=$$(( $$(date +%s) - start ))
endef

# The frame store against release 1.5's banks, in function and in scan mode
compare-frame-store: b1k-tools
	@mkdir -p $(COMPARE_DIR)
	@failed=0; rtl=.; for run in $(COMPARE_RUNS); do \
	  plusargs=$$(echo $$run | tr ':' ' '); name=$$(echo $$run | tr -d '+' | tr ':=' '__'); log=$(COMPARE_DIR)/$$name.log; \
	  echo "compare: $$plusargs, log $$log"; \
	  status=0; $(call compare_run,$$log,$$plusargs); \
	  grep -E '^compare: [0-9]+ edges' $$log; \
	  if test $$status -eq 0; then echo "compare: $$plusargs PASS ($$seconds s)"; \
	  else echo "compare: $$plusargs FAIL ($$seconds s)"; grep -m 2 'ERROR edge' $$log | cut -c1-160; \
	    grep -v 'ERROR edge' $$log | grep -m 2 -E 'ERROR|Error' | cut -c1-160; failed=1; fi; \
	done; \
	test $$failed -eq 0 && echo "compare: the frame store matched release 1.5's banks" || { echo "compare: FAIL"; exit 1; }

# Each broken copy of the frame store must fail the comparison with the errors that its Expect lines give
compare-frame-store-faults: b1k-tools
	@test -n "$(COMPARE_FAULT_CASES)" || { echo "compare faults: no case in tests/cases"; exit 1; }
	@mkdir -p $(COMPARE_DIR)/faults
	@failed=0; for case in $(COMPARE_FAULT_CASES); do \
	  name=$$(basename $$case .patch); rtl=$(COMPARE_DIR)/faults/$$name; log=$$rtl.log; \
	  echo "compare faults: $$name, $$(head -n 1 $$case | sed 's/^Frame store compare fault: //')"; \
	  rm -rf $$rtl; mkdir -p $$rtl; cp -r rtl $$rtl/; \
	  if ! patch -d $$rtl -p1 --no-backup-if-mismatch --quiet < $$case; then \
	    echo "  $$case does not apply"; failed=1; continue; fi; \
	  status=0; $(call compare_run,$$log,+seed=1); \
	  if test $$status -eq 0; then echo "  passed on the broken copy, see $$log"; failed=1; continue; fi; \
	  grep '^Expect: ' $$case | cut -c9- | { missing=0; while read -r pattern; do \
	    if grep -qE "$$pattern" $$log; then grep -hE -m 1 "$$pattern" $$log | cut -c1-160 | sed 's/^/  /'; \
	    else echo "  no line of $$log matches '$$pattern'"; missing=1; fi; \
	  done; test $$missing -eq 0; } || failed=1; \
	done; \
	test $$failed -eq 0 && echo "compare faults: every broken copy failed the comparison" || \
	  { echo "compare faults: FAIL"; exit 1; }
