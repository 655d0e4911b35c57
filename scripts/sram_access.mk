# SRAM access power at the workload

SRAM_ACCESS_DIR ?= build/sram-access
SRAM_ACCESS_SIGNOFF ?= build/signoff
SRAM_ACCESS_BENCH := tests/benches/sram_access_count.sv
SRAM_ACCESS_RUN := +test=workload +seed=1 +period_ns=8.138

.PHONY: sram-access sram-access-runs sram-access-tools sram-access-faults

# Stop early where the simulator and source variables of the Makefile are missing
sram-access-tools:
	@test -n "$(SIM_RUN)" -a -n "$(SIM_TOP_MODELS)" -a -n "$(TOP_SOURCES)" -a -n "$(B1K_SOURCES)" || \
	  { echo "sram access: run from the Makefile, which sets the simulator and the sources"; exit 1; }

# Count the accesses of every SRAM port in the workload run of both tops
sram-access-runs: sram-access-tools
	@mkdir -p $(SRAM_ACCESS_DIR)
	@echo "sram access: rxa_top workload, log $(SRAM_ACCESS_DIR)/rxa_top.log"
	@$(SIM_RUN) --top rxa_tb -- $(SIM_TOP_CORES) $(SIM_TOP_MODELS) $(TOP_SOURCES) tb/rxa_tb_pkg.sv tb/rxa_tb.sv \
	  $(SRAM_ACCESS_BENCH) $(SRAM_ACCESS_RUN) > $(SRAM_ACCESS_DIR)/rxa_top.log 2>&1 \
	  && test "$$(grep '^BENCH ' $(SRAM_ACCESS_DIR)/rxa_top.log | tail -n 1)" = "BENCH PASS" \
	  || { tail -20 $(SRAM_ACCESS_DIR)/rxa_top.log; echo "sram access: rxa_top run failed"; exit 1; }
	@echo "sram access: rxa_top_b1k workload, log $(SRAM_ACCESS_DIR)/rxa_top_b1k.log"
	@$(SIM_RUN) --top rxa_tb $(addprefix --define ,$(B1K_DEFINES)) -- $(SIM_TOP_CORES) $(SIM_CARRIER_MODELS) $(B1K_SRAM) \
	  $(B1K_SOURCES) tb/rxa_tb_pkg.sv tb/rxa_tb.sv $(SRAM_ACCESS_BENCH) $(SRAM_ACCESS_RUN) \
	  > $(SRAM_ACCESS_DIR)/rxa_top_b1k.log 2>&1 \
	  && test "$$(grep '^BENCH ' $(SRAM_ACCESS_DIR)/rxa_top_b1k.log | tail -n 1)" = "BENCH PASS" \
	  || { tail -20 $(SRAM_ACCESS_DIR)/rxa_top_b1k.log; echo "sram access: rxa_top_b1k run failed"; exit 1; }

# Derive each SRAM's access power and the table of the plan from the counts and the last sign-off runs
sram-access: sram-access-runs
	@python3 scripts/sram_access_power.py --counts $(SRAM_ACCESS_DIR) --signoff $(SRAM_ACCESS_SIGNOFF) \
	  --out doc/sram_access_power.rst

# Run the derivation on broken counts, runs and configurations, each of which must fail
sram-access-faults:
	@python3 tests/cases/sram_access_faults.py $(SRAM_ACCESS_DIR)/faults $(SRAM_ACCESS_DIR) $(SRAM_ACCESS_SIGNOFF)
