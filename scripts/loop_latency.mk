# Loop latency check on a copy of the RTL with four more detector stages

LOOP_LATENCY_DIR ?= build/loop-latency-fault
LOOP_LATENCY_CASE := tests/cases/loop_latency_stages.patch
LOOP_LATENCY_ARGS := +test=workload +seed=1

.PHONY: loop-latency-fault

# Run the bench once on the patched copy, which must stop on the latency check
loop-latency-fault:
	@test -n "$(SIM_RUN)" -a -n "$(SIM_TOP_MODELS)" -a -n "$(TOP_SOURCES)" || \
	  { echo "loop latency fault: the simulator and source variables of the Makefile are missing"; exit 1; }
	@echo "loop latency fault: bench run on a copy with $(LOOP_LATENCY_CASE), log $(LOOP_LATENCY_DIR)/run.log"; \
	rm -rf $(LOOP_LATENCY_DIR) && mkdir -p $(LOOP_LATENCY_DIR) && cp -r rtl tb $(LOOP_LATENCY_DIR)/ && \
	patch -p1 --fuzz=0 -s -d $(LOOP_LATENCY_DIR) -i $(CURDIR)/$(LOOP_LATENCY_CASE) || \
	  { echo "loop latency fault: FAIL, the patch does not apply"; exit 1; }; \
	files="$(SIM_TOP_CORES) $(SIM_TOP_MODELS)"; \
	for source in $(TOP_SOURCES) tb/rxa_tb_pkg.sv tb/rxa_tb.sv; do files="$$files $(LOOP_LATENCY_DIR)/$$source"; done; \
	start=$$(date +%s); $(SIM_RUN) --top rxa_tb -- $$files $(LOOP_LATENCY_ARGS) +period_ns=8.138 \
	  > $(LOOP_LATENCY_DIR)/run.log 2>&1; \
	run_status=$$?; echo "loop latency fault: run took $$(( $$(date +%s) - start )) s, status $$run_status"; \
	if test $$run_status -ne 0 && grep -qE 'loop latency of [0-9]+ clk_div2 edges' $(LOOP_LATENCY_DIR)/run.log; then \
	  grep -m1 -E 'loop latency of [0-9]+ clk_div2 edges' $(LOOP_LATENCY_DIR)/run.log | cut -c1-150; \
	  echo "loop latency fault: the latency check fired, as it must"; \
	else echo "loop latency fault: FAIL, the run ended without the latency check firing"; exit 1; fi
