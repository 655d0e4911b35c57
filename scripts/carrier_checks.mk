# Partition checks of the carrier's second bench

CARRIER_CHECKS_DIR ?= build/carrier-checks
CARRIER_CHECKS_FILES = $(SIM_TOP_CORES) $(SIM_TOP_MODELS) $(TOP_SOURCES) tb/rxa_tb_pkg.sv tb/rxa_tb.sv \
  tests/benches/carrier_checks.sv

.PHONY: carrier-checks carrier-checks-faults carrier-checks-tools

# Stop early where the simulator and source variables of the Makefile are missing
carrier-checks-tools:
	@test -n "$(SIM_RUN)" -a -n "$(SIM_TOP_MODELS)" -a -n "$(TOP_SOURCES)" || \
	  { echo "carrier checks: run as make -f Makefile -f scripts/carrier_checks.mk, or include this file after the Makefile's own"; exit 1; }

# One run, which sets status to 1 where it fails: $(1) name, $(2) plusargs
define carrier_checks_run
mkdir -p $(CARRIER_CHECKS_DIR); echo "carrier checks: $(1), log $(CARRIER_CHECKS_DIR)/$(1).log"; \
start=$$(date +%s); $(SIM_RUN) --top rxa_tb -- $(CARRIER_CHECKS_FILES) $(2) +period_ns=8.138 \
  > $(CARRIER_CHECKS_DIR)/$(1).log 2>&1; \
run_status=$$?; grep -E 'ERROR|^BENCH ' $(CARRIER_CHECKS_DIR)/$(1).log | head -4; \
echo "carrier checks: $(1) took $$(( $$(date +%s) - start )) s"; \
if test $$run_status -ne 0 || test "$$(grep '^BENCH ' $(CARRIER_CHECKS_DIR)/$(1).log | tail -n 1)" != "BENCH PASS"; then status=1; fi
endef

# One check with a wrong expectation, which must fail on that check: $(1) plusarg, $(2) test, $(3) seed,
# $(4) part of the error it must print
define carrier_checks_fault
status=0; $(call carrier_checks_run,$(1),+test=$(2) +seed=$(3) +$(1)); \
if test $$status -eq 0; then echo "carrier checks: $(1) passed, but must fail"; failed=1; \
elif grep -qF '$(4)' $(CARRIER_CHECKS_DIR)/$(1).log; then echo "carrier checks: $(1) failed on its check, as it must"; \
else echo "carrier checks: $(1) failed, but not on its check"; failed=1; fi
endef

# Workload run with every partition check
carrier-checks: carrier-checks-tools
	@status=0; $(call carrier_checks_run,workload,+test=workload +seed=1); \
	  test $$status -eq 0 && echo "carrier checks: PASS" || { echo "carrier checks: FAIL"; exit 1; }

# Each check on a wrong expectation
carrier-checks-faults: carrier-checks-tools
	@failed=0; \
	$(call carrier_checks_fault,wrong_buffer_depth,workload,1,which was never read); \
	$(call carrier_checks_fault,wrong_launch_edge,workload,1,inputs changed away from a rising edge); \
	$(call carrier_checks_fault,wrong_feeder_word,workload,1,the feeder took a Q word); \
	$(call carrier_checks_fault,wrong_reset_value,cfg,9,expected its reset value 04000400); \
	$(call carrier_checks_fault,wrong_output_phase,workload,1,expected the other); \
	test $$failed -eq 0 && echo "carrier checks: every check failed on its wrong expectation" || \
	  { echo "carrier checks: FAIL"; exit 1; }
